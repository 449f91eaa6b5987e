// Peterhead-L2P top-level testbench

module l2p_tb;

  import l2p_ref_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_SNAPSHOT = 12'h00C;
  localparam bit [11:0] REG_LOOKUPS = 12'h010;
  localparam bit [11:0] REG_PAGE_HITS = 12'h014;
  localparam bit [11:0] REG_EXTENT_HITS = 12'h018;
  localparam bit [11:0] REG_MISSES = 12'h01C;
  localparam bit [11:0] REG_UPDATES = 12'h020;
  localparam bit [11:0] REG_FILLS = 12'h024;
  localparam bit [11:0] REG_PROMOTIONS = 12'h028;
  localparam bit [11:0] REG_DEMOTIONS = 12'h02C;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h030;
  localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h034;
  localparam bit [11:0] REG_ECC_LAST = 12'h038;

  localparam bit [31:0] ID_VALUE = 32'h4C32_5031;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0001;
  localparam bit [31:0] IDCODE_VALUE = 32'h14C3_214B;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SCAN_MODE = 4'b0010;
  localparam bit [3:0] IR_MBIST_RUN = 4'b0011;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam int STATUS_BITS = 262;

  // Limits from the specification
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_BOUND = 300;
  localparam int LATENCY_CYCLES = 8;
  localparam int LATENCY_LIMIT = 10;
  localparam int MBIST_LIMIT = 3500;
  localparam int MARCH_OPERATIONS = 2560;

  // March C- operations plus two registers to the slice engines, two cycles
  // from the last read to its compare, two registers back for done and one
  // in the sequencer, as the implementation plan counts them
  localparam int MBIST_CYCLES = MARCH_OPERATIONS + 7;
  localparam int CTRL_SETTLE = 12;

  // A page fill accepted at edge 0 on an idle engine reads at edge 3 and
  // decides its drop in S4 by edge 6, so a lookup accepted this many cycles
  // after it reaches the slice once the drop is decided
  localparam int DROP_DECIDED = 8;
  localparam int QUIET = 80;

  // Deepest in-flight buffer that the implementation plan allows, so that
  // this many read-modify-writes in a row pass through every entry
  localparam int INFLIGHT_MAX = 12;

  // Request kinds
  localparam bit [1:0] KIND_LOOKUP = 2'd0;
  localparam bit [1:0] KIND_UPDATE = 2'd1;
  localparam bit [1:0] KIND_PAGE_FILL = 2'd2;
  localparam bit [1:0] KIND_EXTENT_FILL = 2'd3;

  // Traffic generators
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;

  // Latency checks
  localparam int LATENCY_ANY = 0;
  localparam int LATENCY_IDLE = 1;
  localparam int LATENCY_BUSY = 2;
  localparam int LATENCY_AHEAD = 3;

  // Return ports whose slice turns are checked
  localparam int RETURN_RESPONSE = 0;
  localparam int RETURN_EVENT = 1;

  // Lookups sent one a cycle right after a read-modify-write take the slice
  // port ahead of its write-back, which the implementation plan forces only
  // once the entry has been in the buffer 16 cycles. The first 12 leave a
  // margin for the pipeline and must not wait at all.
  localparam int UNFORCED_LOOKUPS = 12;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         lookup_req_valid = 1'b0;
  logic         lookup_req_ready;
  logic [63:0]  lookup_req_data = '0;
  logic         lookup_rsp_valid;
  logic         lookup_rsp_ready = 1'b1;
  logic [63:0]  lookup_rsp_data;
  logic         update_valid = 1'b0;
  logic         update_ready;
  logic [95:0]  update_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic         promo_valid;
  logic         promo_ready = 1'b1;
  logic [63:0]  promo_data;
  logic         demo_valid;
  logic         demo_ready = 1'b1;
  logic [63:0]  demo_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  // Inputs to the design, copied from module scope. Verilator does not
  // evaluate combinational logic again after a write made in a class
  // method, so the class writes the plain names and this process drives the
  // ports from them.
  logic  pin_rst_n = 1'b1;
  logic  pin_lookup_req_valid = 1'b0;
  logic [63:0] pin_lookup_req_data = '0;
  logic  pin_lookup_rsp_ready = 1'b1;
  logic  pin_update_valid = 1'b0;
  logic [95:0] pin_update_data = '0;
  logic  pin_fill_valid = 1'b0;
  logic [127:0] pin_fill_data = '0;
  logic  pin_promo_ready = 1'b1;
  logic  pin_demo_ready = 1'b1;
  logic  pin_presetn = 1'b1;
  logic  pin_apb_psel = 1'b0;
  logic  pin_apb_penable = 1'b0;
  logic  pin_apb_pwrite = 1'b0;
  logic [11:0] pin_apb_paddr = '0;
  logic [31:0] pin_apb_pwdata = '0;
  logic  pin_trst_n = 1'b1;
  logic  pin_tms = 1'b1;
  logic  pin_tdi = 1'b0;
  logic  pin_scan_en = 1'b0;
  logic [3:0] pin_scan_in = '0;
  // Copy one picosecond after every edge of a clock or a reset, where the
  // class methods write
  always @(posedge clk or negedge clk or posedge pclk or negedge pclk or posedge tck or negedge tck or
           posedge rst_n or negedge rst_n or posedge presetn or negedge presetn or posedge trst_n or negedge trst_n) begin
    #(1ps);
    pin_rst_n = rst_n;
    pin_lookup_req_valid = lookup_req_valid;
    pin_lookup_req_data = lookup_req_data;
    pin_lookup_rsp_ready = lookup_rsp_ready;
    pin_update_valid = update_valid;
    pin_update_data = update_data;
    pin_fill_valid = fill_valid;
    pin_fill_data = fill_data;
    pin_promo_ready = promo_ready;
    pin_demo_ready = demo_ready;
    pin_presetn = presetn;
    pin_apb_psel = apb_psel;
    pin_apb_penable = apb_penable;
    pin_apb_pwrite = apb_pwrite;
    pin_apb_paddr = apb_paddr;
    pin_apb_pwdata = apb_pwdata;
    pin_trst_n = trst_n;
    pin_tms = tms;
    pin_tdi = tdi;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
  end

  l2p_top dut (
    .clk              (clk),
    .rst_n            (pin_rst_n),
    .lookup_req_valid (pin_lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  (pin_lookup_req_data),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_ready (pin_lookup_rsp_ready),
    .lookup_rsp_data  (lookup_rsp_data),
    .update_valid     (pin_update_valid),
    .update_ready     (update_ready),
    .update_data      (pin_update_data),
    .fill_valid       (pin_fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (pin_fill_data),
    .promo_valid      (promo_valid),
    .promo_ready      (pin_promo_ready),
    .promo_data       (promo_data),
    .demo_valid       (demo_valid),
    .demo_ready       (pin_demo_ready),
    .demo_data        (demo_data),
    .pclk             (pclk),
    .presetn          (pin_presetn),
    .apb_psel         (pin_apb_psel),
    .apb_penable      (pin_apb_penable),
    .apb_pwrite       (pin_apb_pwrite),
    .apb_paddr        (pin_apb_paddr),
    .apb_pwdata       (pin_apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .tck              (tck),
    .trst_n           (pin_trst_n),
    .tms              (pin_tms),
    .tdi              (pin_tdi),
    .tdo              (tdo),
    .scan_en          (pin_scan_en),
    .scan_in          (pin_scan_in),
    .scan_out         (scan_out)
  );

  // Run settings
  string  test_name = "";
  int     seed = 1;
  real    period_ns = 1.0;
  real    tck_half_ns = 10.0;
  longint watchdog_ns = 200000;
  bit     trace = 1'b0;

  // Errors and progress
  int errors = 0;
  int error_limit = 20;
  longint cycle = 0;

  // Pseudo-random numbers, independent of the simulator's own generator
  bit [63:0] prng_state = 64'h9E37_79B9_7F4A_7C15;

  // Reference model and the map as the sender knows it
  l2p_model model;
  ppa_t truth [lpn_t];
  bit   exempt [lpn_t];

  // Requests
  typedef struct {
    bit [1:0]  kind;
    lpn_t      lpn;
    ppa_t      ppa;
    bit [63:0] mask;
    bit        from_map;
    bit        stale;
    bit        decided;
    bit        disturbed;
    int        latency;
    longint    not_before;
  } request_t;

  request_t lookup_queue [$];
  request_t update_queue [$];
  request_t fill_queue [$];
  request_t lookup_offer;
  request_t update_offer;
  request_t fill_offer;
  bit [15:0] lookup_offer_tag = '0;
  bit [15:0] next_tag = '0;

  // Responses awaited, a queue per slice
  typedef struct {
    bit [15:0]   tag;
    lpn_t        lpn;
    longint      accepted_at;
    prediction_t prediction;
    bit          known;
    ppa_t        truth;
    bit          exempt;
    bit          disturbed;
    int          latency;
  } expected_t;

  expected_t expected [SLICES][$];

  // Edge bookkeeping
  longint stamp = 0;
  event   step_done;
  bit     x_lookup = 1'b0;
  bit     x_update = 1'b0;
  bit     x_fill = 1'b0;
  bit     x_rsp = 1'b0;
  bit     x_promo = 1'b0;
  bit     x_demo = 1'b0;
  bit     x_counted = 1'b0;
  bit     o_lookup = 1'b0;
  bit     o_update = 1'b0;
  bit     s_rsp_valid = 1'b0;
  bit     s_promo_valid = 1'b0;
  bit     s_demo_valid = 1'b0;
  bit [63:0] s_rsp_data = '0;
  bit [63:0] s_promo_data = '0;
  bit [63:0] s_demo_data = '0;
  longint rsp_first_edge = 0;

  // Stuck-at bits of one macro: unit 3s + m of an SRAM (m 0 fine0, 1
  // fine1, 2 coarse) or t of a tracker register file
  typedef struct {
    bit tracker;
    int unit;
    int address;
    int position;
    bit value;
  } stuck_t;

  // Engine reset and MBIST tracking
  bit     checks_armed = 1'b0;
  bit     in_reset = 1'b0;
  longint release_edge = 0;
  bit     awaiting_ready = 1'b0;
  bit     ready_seen [3];
  longint ready_edge [3];
  bit     mbist_lock = 1'b0;
  longint mbist_lock_from = 0;
  bit     first_access_check = 1'b0;
  bit     first_access_done [3];

  // Controls
  int  generator = GEN_NONE;
  bit  gen_lookups = 1'b0;
  bit  gen_updates = 1'b0;
  bit  gen_fills = 1'b0;
  bit  neutral_updates = 1'b0;
  int  lookup_percent = 100;
  int  update_percent = 100;
  int  fill_percent = 6;
  int  rsp_ready_percent = 100;
  int  promo_ready_percent = 100;
  int  demo_ready_percent = 100;
  bit  hold_rsp_low = 1'b0;
  bit  hold_promo_low = 1'b0;
  bit  hold_demo_low = 1'b0;
  bit  ecc_mode = 1'b0;
  bit  flips_used = 1'b0;

  // APB state that the clk-edge checks read
  bit        apb_armed = 1'b0;
  bit        apb_watch = 1'b0;
  bit [11:0] apb_watch_address = '0;
  bit [31:0] apb_watch_value = '0;
  bit        apb_allow_wait = 1'b0;
  int        pclk_since_release = 0;

  // Measured windows
  bit     measure = 1'b0;
  longint measure_edges = 0;
  longint lookup_offered = 0;
  longint lookup_taken = 0;
  longint update_offered = 0;
  longint update_taken = 0;
  longint update_edges [$];

  // Engine counters as the bench sees them, cleared by rst_n
  bit [31:0] count_lookups = '0;
  bit [31:0] count_page_hits = '0;
  bit [31:0] count_extent_hits = '0;
  bit [31:0] count_misses = '0;
  bit [31:0] count_updates = '0;
  bit [31:0] count_fills = '0;
  bit [31:0] count_promotions = '0;
  bit [31:0] count_demotions = '0;
  bit [31:0] count_corrected = '0;
  bit [31:0] count_uncorrectable = '0;
  bit [31:0] ecc_last = '0;

  // Run totals
  longint total_lookups = 0;
  longint total_responses = 0;
  longint total_alternatives = 0;
  longint total_updates = 0;
  longint total_fills = 0;
  longint total_dropped = 0;
  longint total_promotions = 0;
  longint total_demotions = 0;
  int     worst_latency = 0;
  longint result_seen [3];

  // Workload: lookup i to slice i mod 4, update i to slice (i + 2) mod 4.
  // Each slice writes one span after another in order, so promotions
  // follow, with overrides into older extents in between.
  span_t  stream_span [SLICES];
  int     stream_page [SLICES];
  ppa_t   stream_base [SLICES];
  span_t  promoted [SLICES][$];
  span_t  extents [SLICES][$];
  lpn_t   recent [SLICES][$];
  longint lookup_index = 0;
  longint update_index = 0;

  // Random traffic: a small pool of spans a slice that share fine sets,
  // coarse sets and tracker rows, so requests collide
  span_t  pool [SLICES][6];
  int     run_kind [SLICES];
  span_t  run_span [SLICES];
  int     run_step [SLICES];
  ppa_t   run_base [SLICES];
  int     run_order [SLICES][64];
  int     hot_pages [6] = '{0, 1, 2, 31, 62, 63};

  // Slice turns on the return ports: responses or events of each slice known
  // to wait in the top, the other slices that have sent since the slice's
  // last transfer, and the most of them seen ahead of a waiting slice
  int       turn_known [2][SLICES] = '{default: '{default: 0}};
  bit [3:0] turn_ahead [2][SLICES] = '{default: '{default: '0}};
  int       turn_worst [2] = '{default: 0};

  // Background loops and event marks of the runs
  bit     background = 1'b0;
  bit     apb_done = 1'b0;
  bit     tap_done = 1'b0;
  longint promotions_mark = 0;
  longint demotions_mark = 0;

  // One lookup whose answer a directed case checks by value
  bit      watch_armed = 1'b0;
  lpn_t    watch_lpn = '0;
  bit      watch_seen = 1'b0;
  answer_t watch_answer = '0;

  // Clocks, from module scope for the same reason as the input copies
  event clocks_go;

  initial begin
    @(clocks_go);
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    @(clocks_go);
    #(3.3ns);
    forever begin
      #(5ns);
      pclk = ~pclk;
    end
  end

  initial begin
    @(clocks_go);
    #(7.1ns);
    forever begin
      #(tck_half_ns * 1ns);
      tck = ~tck;
    end
  end

  // Keep the procedures in a class. Verilator would otherwise inline every
  // task into the main process and build one function too large to compile.
  class testbench;

    static function void fail(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
      if (errors >= error_limit) begin
        $display("BENCH FAIL test=%s: stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    static function void phase(string text);
      $display("PHASE cycle %0d: %s", cycle, text);
    endfunction

    static function void note(string text);
      $display("NOTE cycle %0d: %s", cycle, text);
    endfunction

    static function bit [63:0] random64();
      prng_state ^= prng_state << 13;
      prng_state ^= prng_state >> 7;
      prng_state ^= prng_state << 17;
      return prng_state;
    endfunction

    static function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    static function bit chance(int percent);
      if (percent >= 100) begin
        return 1'b1;
      end
      return random_below(100) < percent;
    endfunction

    static function ppa_t fresh_ppa();
      return ppa_t'(random64() % 64'(34'h3_FFFF_FF00));
    endfunction

    static function lpn_t lpn_at(int s, int set, bit [21:0] tag);
      return {tag, 2'(set >> 6), 2'(s), 6'(set)};
    endfunction

    static function span_t span_at(int s, int set, bit [15:0] tag);
      return {tag, 8'(set), 2'(s)};
    endfunction

    // Clocks
    static task run_clocks();
      -> clocks_go;
    endtask

    static function void step();
      cycle++;
      if (x_counted) begin
        stamp++;
      end

      if (trace) begin
        trace_edge();
      end

      // Apply the edge in the order fill, update, lookup
      if (x_fill) begin
        commit_fill();
      end
      if (x_update) begin
        commit_update();
      end
      if (x_lookup) begin
        commit_lookup();
      end
      if (x_rsp) begin
        take_response(s_rsp_data);
      end
      if (x_promo) begin
        take_event(1'b0, s_promo_data);
      end
      if (x_demo) begin
        take_event(1'b1, s_demo_data);
      end
      if (measure && x_update) begin
        update_edges.push_back(cycle);
      end
      if (measure) begin
        measure_edges++;
        lookup_offered += longint'(o_lookup);
        lookup_taken += longint'(x_lookup);
        update_offered += longint'(o_update);
        update_taken += longint'(x_update);
      end

      // Follow rst_n
      if (!rst_n && !in_reset) begin
        engine_reset();
      end
      if (rst_n && in_reset) begin
        in_reset = 1'b0;
        release_edge = cycle;
        awaiting_ready = 1'b1;
        for (int i = 0; i < 3; i++) begin
          ready_seen[i] = 1'b0;
        end
      end

      check_outputs();
      drive_requests();
      drive_readies();

      // Decide the transfers of the next edge
      o_lookup = lookup_req_valid;
      o_update = update_valid;
      x_lookup = lookup_req_valid && lookup_req_ready;
      x_update = update_valid && update_ready;
      x_fill = fill_valid && fill_ready;
      s_rsp_valid = lookup_rsp_valid;
      s_rsp_data = lookup_rsp_data;
      s_promo_valid = promo_valid;
      s_promo_data = promo_data;
      s_demo_valid = demo_valid;
      s_demo_data = demo_data;
      x_rsp = lookup_rsp_valid && lookup_rsp_ready;
      x_promo = promo_valid && promo_ready;
      x_demo = demo_valid && demo_ready;
      x_counted = lookup_rsp_ready && promo_ready && demo_ready;
    endfunction

    // Print the transfers of the edge just passed
    static function void trace_edge();
      if (x_fill) begin
        $display("TRACE %0d fill %032h", cycle, fill_data);
      end
      if (x_update) begin
        $display("TRACE %0d update lpn %08h ppa %09h", cycle, update_offer.lpn, update_offer.ppa);
      end
      if (x_lookup) begin
        $display("TRACE %0d lookup lpn %08h tag %04h", cycle, lookup_offer.lpn, lookup_offer_tag);
      end
      if (x_rsp) begin
        $display("TRACE %0d response %016h", cycle, s_rsp_data);
      end
      if (x_promo) begin
        $display("TRACE %0d promotion %016h", cycle, s_promo_data);
      end
      if (x_demo) begin
        $display("TRACE %0d demotion %016h", cycle, s_demo_data);
      end
    endfunction

    static function void engine_reset();
      in_reset = 1'b1;
      awaiting_ready = 1'b0;
      model.reset();
      for (int s = 0; s < SLICES; s++) begin
        expected[s].delete();
        turn_known[RETURN_RESPONSE][s] = 0;
        turn_known[RETURN_EVENT][s] = 0;
      end
      count_lookups = '0;
      count_page_hits = '0;
      count_extent_hits = '0;
      count_misses = '0;
      count_updates = '0;
      count_fills = '0;
      count_promotions = '0;
      count_demotions = '0;
      count_corrected = '0;
      count_uncorrectable = '0;
      ecc_last = '0;
      mbist_lock = 1'b0;
    endfunction

    static function void check_outputs();
      bit [2:0] readies;
      readies = {fill_ready, update_ready, lookup_req_ready};
      if (checks_armed && !rst_n) begin
        if (readies != 3'b000 || lookup_rsp_valid || promo_valid || demo_valid) begin
          fail($sformatf("rst_n is asserted but readies %b, lookup_rsp_valid %b, promo_valid %b, demo_valid %b",
                         readies, lookup_rsp_valid, promo_valid, demo_valid));
        end
      end
      if (checks_armed && rst_n) begin

        // Hold an offered output until it is taken
        if (s_rsp_valid && !x_rsp && !(lookup_rsp_valid && lookup_rsp_data == s_rsp_data)) begin
          fail("lookup response changed or dropped before it was taken");
        end
        if (s_promo_valid && !x_promo && !(promo_valid && promo_data == s_promo_data)) begin
          fail("promotion event changed or dropped before it was taken");
        end
        if (s_demo_valid && !x_demo && !(demo_valid && demo_data == s_demo_data)) begin
          fail("demotion event changed or dropped before it was taken");
        end
        if (promo_valid && demo_valid) begin
          fail("promotion and demotion offered at once from one event queue");
        end

        // Keep the request ports closed through the sweep and after MBIST
        if (awaiting_ready) begin
          for (int i = 0; i < 3; i++) begin
            if (readies[i] && !ready_seen[i]) begin
              ready_seen[i] = 1'b1;
              ready_edge[i] = cycle;
              if (cycle - release_edge < SWEEP_CYCLES) begin
                fail($sformatf("%s ready %0d cycles after rst_n release, before the %0d-cycle sweep",
                               port_name(i), cycle - release_edge, SWEEP_CYCLES));
              end
              if (cycle - release_edge > READY_BOUND) begin
                fail($sformatf("%s ready %0d cycles after rst_n release, over %0d",
                               port_name(i), cycle - release_edge, READY_BOUND));
              end
            end
          end
          if (ready_seen[0] && ready_seen[1] && ready_seen[2]) begin
            awaiting_ready = 1'b0;
          end else if (cycle - release_edge > READY_BOUND + 1) begin
            fail($sformatf("request readies %b still low %0d cycles after rst_n release", readies, cycle - release_edge));
            awaiting_ready = 1'b0;
          end
        end
        if (mbist_lock && cycle >= mbist_lock_from && readies != 3'b000) begin
          fail($sformatf("request readies %b high after MBIST started and before rst_n", readies));
        end
      end

      // Note the edge at which each response is first offered
      if (lookup_rsp_valid && (!s_rsp_valid || x_rsp)) begin
        rsp_first_edge = cycle;
      end

      // Hold the counter snapshot still while APB reads it
      if (apb_watch && apb_prdata != apb_watch_value) begin
        fail($sformatf("counter snapshot at %03h changed from %08h to %08h while APB reads it",
                       apb_watch_address, apb_watch_value, apb_prdata));
      end
    endfunction

    static function string port_name(int index);
      case (index)
        0: return "lookup_req_ready";
        1: return "update_ready";
        default: return "fill_ready";
      endcase
    endfunction

    // Commits

    static function void commit_fill();
      bit dropped;
      span_t span;
      fill_valid = 1'b0;
      count_fills++;
      total_fills++;
      note_first_access(2);
      if (fill_offer.kind == KIND_PAGE_FILL) begin
        if (model.fill_ambiguous(fill_offer.lpn, stamp)) begin
          fail($sformatf("bench sent a page fill of %08h whose drop depends on the in-flight buffer", fill_offer.lpn));
        end
        dropped = model.apply_page_fill(fill_offer.lpn, fill_offer.ppa, stamp);
        total_dropped += longint'(dropped);
        if (fill_offer.stale) begin
          exempt[fill_offer.lpn] = 1'b1;
          if (!dropped) begin
            fail($sformatf("bench sent a stale page fill of %08h that is not dropped", fill_offer.lpn));
          end
        end else if (!truth.exists(fill_offer.lpn)) begin
          truth[fill_offer.lpn] = fill_offer.ppa;
        end else if (truth[fill_offer.lpn] != fill_offer.ppa) begin
          fail($sformatf("bench sent a page fill of %08h that misses an earlier update", fill_offer.lpn));
        end
      end else begin
        span = fill_offer.lpn[31:6];
        model.apply_extent_fill(span, fill_offer.ppa, fill_offer.mask, stamp);
        for (int k = 0; k < 64; k++) begin
          if (!fill_offer.mask[k]) begin
            truth[lpn_of(span, k)] = fill_offer.ppa + 34'(k);
          end
        end
      end
    endfunction

    static function void commit_update();
      update_valid = 1'b0;
      count_updates++;
      total_updates++;
      note_first_access(1);
      void'(model.apply_update(update_offer.lpn, update_offer.ppa, stamp));
      truth[update_offer.lpn] = update_offer.ppa;
      note_update(update_offer.lpn);
    endfunction

    static function void commit_lookup();
      expected_t item;
      lookup_req_valid = 1'b0;
      count_lookups++;
      total_lookups++;
      note_first_access(0);
      item.tag = lookup_offer_tag;
      item.lpn = lookup_offer.lpn;
      item.accepted_at = cycle;
      item.prediction = model.predict(lookup_offer.lpn, stamp);
      item.known = truth.exists(lookup_offer.lpn);
      item.truth = item.known ? truth[lookup_offer.lpn] : '0;
      item.exempt = exempt.exists(lookup_offer.lpn) && !lookup_offer.decided;
      item.latency = lookup_offer.latency;
      item.disturbed = lookup_offer.disturbed;
      expected[slice_of(lookup_offer.lpn)].push_back(item);
    endfunction

    static function void note_first_access(int index);
      if (first_access_check && ready_seen[index] && cycle == ready_edge[index] + 1) begin
        first_access_done[index] = 1'b1;
      end
    endfunction

    static function void take_response(bit [63:0] data);
      expected_t item;
      answer_t   answer;
      bit [1:0]  slice;
      bit [15:0] tag;
      bit        matched;
      int        latency;
      string     allowed_text;
      slice = data[55:54];
      tag = data[53:38];
      answer.result = data[35:34];
      answer.ppa = data[33:0];
      total_responses++;
      take_turn(RETURN_RESPONSE, int'(slice));

      // Count as the engine does
      case (answer.result)
        RESULT_MISS: count_misses++;
        RESULT_PAGE: count_page_hits++;
        RESULT_EXTENT: count_extent_hits++;
        default: ;
      endcase
      if (data[36]) begin
        count_corrected++;
      end
      if (data[37]) begin
        count_uncorrectable++;
        ecc_last = {1'b1, 13'd0, slice, tag};
      end

      if (data[63:56] != 8'd0) begin
        fail($sformatf("lookup response bits 63:56 are %02h", data[63:56]));
      end
      if (answer.result == 2'd3) begin
        fail($sformatf("lookup response with result 3 (tag %04h)", tag));
      end
      if (expected[slice].size() == 0) begin
        fail($sformatf("response on slice %0d with tag %04h but no lookup outstanding there", slice, tag));
        return;
      end
      item = expected[slice].pop_front();
      if (tag != item.tag) begin
        fail($sformatf("slice %0d answered tag %04h, expected tag %04h (lpn %08h) first", slice, tag, item.tag, item.lpn));
        return;
      end
      if (answer.result < 2'd3) begin
        result_seen[answer.result]++;
      end
      if (watch_armed && item.lpn == watch_lpn) begin
        watch_seen = 1'b1;
        watch_answer = answer;
      end

      // Compare with the model
      matched = 1'b0;
      allowed_text = "";
      for (int i = 0; i < item.prediction.allowed_count; i++) begin
        if (item.prediction.allowed[i] == answer) begin
          matched = 1'b1;
        end
        allowed_text = {allowed_text, (i == 0) ? "" : " or ", answer_text(item.prediction.allowed[i])};
      end
      if (!matched) begin
        fail($sformatf("lookup %08h (tag %04h, accepted at %0d) returned %s, expected %s",
                       item.lpn, tag, item.accepted_at, answer_text(answer), allowed_text));
      end else if (answer != item.prediction.exact) begin
        total_alternatives++;
      end
      if (answer.result != RESULT_MISS && !item.exempt && (!item.known || answer.ppa != item.truth)) begin
        fail($sformatf("lookup %08h returned %s, but the last update or fill of the page gave %s",
                       item.lpn, answer_text(answer), item.known ? $sformatf("%09h", item.truth) : "nothing"));
      end

      // ECC flags
      if (item.disturbed) begin
        if (!data[36] || data[37]) begin
          fail($sformatf("lookup %08h with one bit error injected reported corrected %b uncorrectable %b, expected 1 0",
                         item.lpn, data[36], data[37]));
        end
      end else if (ecc_mode) begin
        if (data[36] != item.prediction.corrected || data[37] != item.prediction.uncorrectable) begin
          fail($sformatf("lookup %08h reported corrected %b uncorrectable %b, expected %b %b",
                         item.lpn, data[36], data[37], item.prediction.corrected, item.prediction.uncorrectable));
        end
      end else if (!flips_used && (data[36] || data[37])) begin
        fail($sformatf("lookup %08h reported an ECC error with no error injected", item.lpn));
      end

      // Latency from the accepting edge to the edge that presents the response
      latency = int'(rsp_first_edge - item.accepted_at);
      if (item.latency != LATENCY_ANY) begin
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("lookup %08h answered %0d cycles after acceptance, over %0d", item.lpn, latency, LATENCY_LIMIT));
        end
        if (item.latency == LATENCY_IDLE && latency != LATENCY_CYCLES) begin
          fail($sformatf("lookup %08h on an idle engine answered after %0d cycles, not %0d",
                         item.lpn, latency, LATENCY_CYCLES));
        end
        if (item.latency == LATENCY_AHEAD && latency != LATENCY_CYCLES) begin
          fail($sformatf("lookup %08h answered after %0d cycles, not %0d, behind a write-back that its age did not force",
                         item.lpn, latency, LATENCY_CYCLES));
        end
      end
    endfunction

    static function void take_event(bit demotion, bit [63:0] data);
      event_t got;
      event_t want;
      int s;
      got.demotion = demotion;
      got.span = data[25:0];
      got.base = data[59:26];
      got.reason = data[60];
      s = int'(got.span[1:0]);
      take_turn(RETURN_EVENT, s);
      if (demotion) begin
        count_demotions++;
        total_demotions++;
      end else begin
        count_promotions++;
        total_promotions++;
      end
      if (data[63:61] != 3'd0 || (!demotion && data[60])) begin
        fail($sformatf("%s event has reserved bits set: %016h", demotion ? "demotion" : "promotion", data));
      end
      if (model.events[s].size() == 0) begin
        fail($sformatf("unexpected %s", event_text(got)));
        return;
      end
      want = model.events[s].pop_front();
      if (got != want) begin
        fail($sformatf("slice %0d event %s, expected %s", s, event_text(got), event_text(want)));
      end
    endfunction

    // Slice turns

    // Take every response or event that the engine holds now as waiting in
    // the top. Call it only once every request has been accepted and has
    // had time to reach the top.
    static function void arm_turns(int port);
      for (int s = 0; s < SLICES; s++) begin
        turn_known[port][s] = (port == RETURN_EVENT) ? model.events[s].size() : expected[s].size();
        turn_ahead[port][s] = '0;
      end
      turn_worst[port] = 0;
    endfunction

    // While a slice has a response or event waiting, each other slice
    // sends at most one before it
    static function void take_turn(int port, int taken);
      string name;
      name = (port == RETURN_EVENT) ? "event" : "response";
      for (int s = 0; s < SLICES; s++) begin
        if (s == taken || turn_known[port][s] == 0) begin
          continue;
        end
        if (turn_ahead[port][s][taken]) begin
          fail($sformatf("slice %0d sent a second %s while slice %0d had one waiting", taken, name, s));
        end
        turn_ahead[port][s][taken] = 1'b1;
        if ($countones(turn_ahead[port][s]) > turn_worst[port]) begin
          turn_worst[port] = $countones(turn_ahead[port][s]);
        end
      end
      turn_ahead[port][taken] = '0;
      if (turn_known[port][taken] > 0) begin
        turn_known[port][taken]--;
      end
    endfunction

    // Offers

    static function void drive_requests();
      if (!lookup_req_valid) begin
        next_lookup();
      end
      if (!update_valid) begin
        next_update();
      end
      if (!fill_valid) begin
        next_fill();
      end
    endfunction

    static function void next_lookup();
      request_t item;
      if (lookup_queue.size() > 0) begin
        if (lookup_queue[0].not_before > cycle + 1) begin
          return;
        end
        item = lookup_queue.pop_front();
      end else if (!(gen_lookups && chance(lookup_percent) && generate_lookup(item))) begin
        return;
      end
      lookup_offer = item;
      lookup_offer_tag = next_tag;
      next_tag++;
      lookup_req_data = {16'(random64()), lookup_offer_tag, item.lpn};
      lookup_req_valid = 1'b1;
    endfunction

    static function void next_update();
      request_t item;
      if (update_queue.size() > 0) begin
        if (update_queue[0].not_before > cycle + 1) begin
          return;
        end
        item = update_queue.pop_front();
      end else if (!(gen_updates && chance(update_percent) && generate_update(item))) begin
        return;
      end
      update_offer = item;
      update_data = {30'(random64()), item.ppa, item.lpn};
      update_valid = 1'b1;
    endfunction

    static function void next_fill();
      request_t item;
      if (fill_queue.size() > 0) begin
        if (fill_queue[0].not_before > cycle + 1) begin
          return;
        end
        item = fill_queue[0];
        if (item.from_map && !fill_from_map(item)) begin
          fail($sformatf("bench cannot build an extent fill of span %07h from the map", item.lpn[31:6]));
        end
        void'(fill_queue.pop_front());
      end else if (!(gen_fills && chance(fill_percent) && generate_fill(item))) begin
        return;
      end
      fill_offer = item;
      if (item.kind == KIND_PAGE_FILL) begin
        fill_data = {1'b0, 3'(random64()), 58'(random64()), item.ppa, item.lpn};
      end else begin
        fill_data = {1'b1, 3'(random64()), item.mask, item.ppa, item.lpn[31:6]};
      end
      fill_valid = 1'b1;
    endfunction

    // Take a fill's contents from the map, as a sender that keeps the rule must
    static function bit fill_from_map(ref request_t item);
      span_t span;
      bit found;
      lpn_t lpn;
      if (item.kind == KIND_PAGE_FILL) begin
        item.ppa = truth.exists(item.lpn) ? truth[item.lpn] : fresh_ppa();
        return 1'b1;
      end
      span = item.lpn[31:6];
      found = 1'b0;
      item.mask = '0;
      for (int k = 0; k < 64; k++) begin
        lpn = lpn_of(span, k);
        if (truth.exists(lpn)) begin
          if (!found) begin
            found = 1'b1;
            item.ppa = truth[lpn] - 34'(k);
          end else if (truth[lpn] != item.ppa + 34'(k)) begin
            item.mask[k] = 1'b1;
          end
        end
      end
      if (!found) begin
        item.ppa = fresh_ppa();
      end
      return !(&item.mask);
    endfunction

    static function void drive_readies();
      lookup_rsp_ready = !hold_rsp_low && chance(rsp_ready_percent);
      promo_ready = !hold_promo_low && chance(promo_ready_percent);
      demo_ready = !hold_demo_low && chance(demo_ready_percent);
    endfunction

    // Conflicts that would break the sender's rule or leave a drop undecided
    static function bit update_blocked(lpn_t lpn);
      if (!fill_valid) begin
        return 1'b0;
      end
      if (fill_offer.kind == KIND_PAGE_FILL) begin
        return slice_of(lpn) == slice_of(fill_offer.lpn) && fine_set_of(lpn) == fine_set_of(fill_offer.lpn);
      end
      return lpn[31:6] == fill_offer.lpn[31:6];
    endfunction

    static function bit fill_blocked(bit [1:0] kind, lpn_t lpn);
      if (!update_valid) begin
        return 1'b0;
      end
      if (kind == KIND_PAGE_FILL) begin
        return slice_of(lpn) == slice_of(update_offer.lpn) && fine_set_of(lpn) == fine_set_of(update_offer.lpn);
      end
      return lpn[31:6] == update_offer.lpn[31:6];
    endfunction

    static function void new_stream(int s);
      int set;
      set = (random_below(64) << 2) | random_below(2);
      stream_span[s] = span_at(s, set, 16'h0100 + 16'(random_below(4)));
      stream_page[s] = 0;
      stream_base[s] = fresh_ppa();
    endfunction

    static function void setup_workload();
      for (int s = 0; s < SLICES; s++) begin
        new_stream(s);
        promoted[s].delete();
        extents[s].delete();
        recent[s].delete();
      end
    endfunction

    static function void setup_pool();
      int set;
      bit [15:0] tags [3];
      for (int i = 0; i < 3; i++) begin
        tags[i] = 16'h0400 + 16'(i * 16'h0111) + 16'(random_below(16) << 12);
      end
      for (int s = 0; s < SLICES; s++) begin
        set = random_below(256);
        pool[s][0] = span_at(s, set, tags[0]);
        pool[s][1] = span_at(s, set, tags[1]);
        pool[s][2] = span_at(s, set ^ 8'h80, tags[0]);
        pool[s][3] = span_at(s, set ^ 8'h04, tags[0]);
        pool[s][4] = span_at(s, set ^ 8'h40, tags[2]);
        pool[s][5] = span_at(s, random_below(256), tags[2]);
        run_kind[s] = 0;
      end
    endfunction

    static function void note_update(lpn_t lpn);
      int s;
      s = slice_of(lpn);
      recent[s].push_back(lpn);
      if (recent[s].size() > 32) begin
        void'(recent[s].pop_front());
      end
    endfunction

    static function void remember_extent(span_t span, bit promotion);
      int s;
      s = int'(span[1:0]);
      if (promotion) begin
        promoted[s].push_back(span);
        if (promoted[s].size() > 16) begin
          void'(promoted[s].pop_front());
        end
      end
      extents[s].push_back(span);
      if (extents[s].size() > 24) begin
        void'(extents[s].pop_front());
      end
    endfunction

    static function lpn_t pool_lpn(int s);
      span_t span;
      int page;
      span = pool[s][random_below(6)];
      page = chance(50) ? hot_pages[random_below(6)] : random_below(64);
      return lpn_of(span, page);
    endfunction

    static function bit generate_lookup(output request_t item);
      int s;
      int pick;
      item = '{default: 0};
      item.kind = KIND_LOOKUP;
      if (generator == GEN_WORKLOAD) begin
        s = int'(lookup_index % 4);
        lookup_index++;
        pick = random_below(100);
        if (pick < 35 && recent[s].size() > 0) begin
          item.lpn = recent[s][random_below(recent[s].size())];
        end else if (pick < 75 && extents[s].size() > 0) begin
          item.lpn = lpn_of(extents[s][random_below(extents[s].size())], random_below(64));
        end else begin
          item.lpn = lpn_t'(random64());
          item.lpn[7:6] = 2'(s);
        end
        return 1'b1;
      end
      s = random_below(SLICES);
      if (chance(90)) begin
        item.lpn = pool_lpn(s);
      end else begin
        item.lpn = lpn_t'(random64());
      end
      return 1'b1;
    endfunction

    static function bit generate_update(output request_t item);
      int s;
      int page;
      span_t span;
      item = '{default: 0};
      item.kind = KIND_UPDATE;
      if (generator == GEN_WORKLOAD) begin
        s = int'((update_index + 2) % 4);
        if (chance(85) || promoted[s].size() == 0) begin
          item.lpn = lpn_of(stream_span[s], stream_page[s]);
          item.ppa = stream_base[s] + 34'(stream_page[s]);
          if (update_blocked(item.lpn)) begin
            return 1'b0;
          end
          stream_page[s]++;
          if (stream_page[s] == 64) begin
            remember_extent(stream_span[s], 1'b1);
            new_stream(s);
          end
        end else begin
          span = promoted[s][random_below(promoted[s].size())];
          if (span == stream_span[s]) begin
            span = {span[25:10] ^ 16'h0008, span[9:0]};
          end
          item.lpn = lpn_of(span, 1 + random_below(63));
          item.ppa = fresh_ppa();
          if (update_blocked(item.lpn)) begin
            return 1'b0;
          end
        end
        update_index++;
        return 1'b1;
      end

      s = random_below(SLICES);

      // Updates that leave the tracker alone whatever promote_en is
      if (neutral_updates) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          item.lpn = pool_lpn(s);
          if (model.tracker_neutral(item.lpn) && !update_blocked(item.lpn)) begin
            item.ppa = fresh_ppa();
            return 1'b1;
          end
        end
        return 1'b0;
      end

      // Runs over one span: in order with contiguous addresses, or scattered
      if (run_kind[s] == 0 && chance(3)) begin
        run_kind[s] = chance(70) ? 1 : 2;
        run_span[s] = pool[s][random_below(6)];
        run_step[s] = 0;
        run_base[s] = fresh_ppa();
        for (int k = 0; k < 64; k++) begin
          run_order[s][k] = k;
        end
        for (int k = 63; k > 0; k--) begin
          page = random_below(k + 1);
          {run_order[s][k], run_order[s][page]} = {run_order[s][page], run_order[s][k]};
        end
      end
      if (run_kind[s] != 0 && chance(70)) begin
        page = (run_kind[s] == 1) ? run_step[s] : run_order[s][run_step[s]];
        item.lpn = lpn_of(run_span[s], page);
        item.ppa = (run_kind[s] == 1) ? run_base[s] + 34'(page) : fresh_ppa();
        if (update_blocked(item.lpn)) begin
          return 1'b0;
        end
        run_step[s]++;
        if (run_step[s] == 64) begin
          run_kind[s] = 0;
        end
        return 1'b1;
      end
      item.lpn = pool_lpn(s);
      if (run_kind[s] != 0 && item.lpn[31:6] == run_span[s] && chance(90)) begin
        return 1'b0;
      end
      if (chance(20) && item.lpn[5:0] != 6'd0 && truth.exists(item.lpn - 32'd1)) begin
        item.ppa = truth[item.lpn - 32'd1] + 34'd1;
      end else begin
        item.ppa = fresh_ppa();
      end
      return !update_blocked(item.lpn);
    endfunction

    static function bit generate_fill(output request_t item);
      int s;
      int set;
      span_t span;
      item = '{default: 0};
      item.from_map = 1'b1;
      s = random_below(SLICES);
      if (generator == GEN_WORKLOAD) begin
        if (chance(60)) begin
          item.kind = KIND_PAGE_FILL;
          set = (random_below(64) << 2) | 2 | random_below(2);
          item.lpn = lpn_of(span_at(s, set, 16'h0200 + 16'(random_below(4))), random_below(64));
        end else begin
          item.kind = KIND_EXTENT_FILL;
          set = (promoted[s].size() > 0 && chance(50)) ? int'(promoted[s][random_below(promoted[s].size())][9:2])
                                                          : random_below(256);
          item.lpn = lpn_of(span_at(s, set, 16'h0300 + 16'(random_below(2))), 0);
        end
      end else begin
        item.kind = chance(60) ? KIND_PAGE_FILL : KIND_EXTENT_FILL;
        item.lpn = pool_lpn(s);
        if (item.kind == KIND_EXTENT_FILL) begin
          item.lpn[5:0] = 6'd0;
        end
      end
      if (fill_blocked(item.kind, item.lpn)) begin
        return 1'b0;
      end
      if (item.kind == KIND_PAGE_FILL && model.fill_ambiguous(item.lpn, stamp)) begin
        return 1'b0;
      end
      if (!fill_from_map(item)) begin
        return 1'b0;
      end
      if (item.kind == KIND_EXTENT_FILL) begin
        remember_extent(item.lpn[31:6], 1'b0);
      end
      return 1'b1;
    endfunction

    // Directed requests

    // The edge at which a request pushed now with no delay is first offered
    static function longint edge_after(int delay);
      return cycle + 2 + longint'(delay);
    endfunction

    // A decided lookup comes after the drop of every stale fill of its page
    // is decided, so it must return the page's last mapping
    static function void push_lookup(lpn_t lpn, int delay = 0, int latency = LATENCY_ANY, bit decided = 1'b0);
      request_t item;
      item = '{default: 0};
      item.kind = KIND_LOOKUP;
      item.lpn = lpn;
      item.latency = latency;
      item.decided = decided;
      item.not_before = edge_after(delay);
      lookup_queue.push_back(item);
    endfunction

    static function void push_update(lpn_t lpn, ppa_t ppa, int delay = 0);
      request_t item;
      item = '{default: 0};
      item.kind = KIND_UPDATE;
      item.lpn = lpn;
      item.ppa = ppa;
      item.not_before = edge_after(delay);
      update_queue.push_back(item);
    endfunction

    static function void push_page_fill(lpn_t lpn, int delay = 0);
      request_t item;
      item = '{default: 0};
      item.kind = KIND_PAGE_FILL;
      item.lpn = lpn;
      item.from_map = 1'b1;
      item.not_before = edge_after(delay);
      fill_queue.push_back(item);
    endfunction

    // A page fill that misses the page's last update, to show that it is dropped
    static function void push_stale_fill(lpn_t lpn, ppa_t ppa, int delay = 0);
      request_t item;
      item = '{default: 0};
      item.kind = KIND_PAGE_FILL;
      item.lpn = lpn;
      item.ppa = ppa;
      item.stale = 1'b1;
      item.not_before = edge_after(delay);
      fill_queue.push_back(item);
    endfunction

    static function void push_extent_fill(span_t span, int delay = 0);
      request_t item;
      item = '{default: 0};
      item.kind = KIND_EXTENT_FILL;
      item.lpn = lpn_of(span, 0);
      item.from_map = 1'b1;
      item.not_before = edge_after(delay);
      fill_queue.push_back(item);
    endfunction

    // Updates of pages 0 to 63 of a span with contiguous addresses
    static function void push_span_run(span_t span, ppa_t base, int first = 0, int last = 63, int delay = 0);
      for (int k = first; k <= last; k++) begin
        push_update(lpn_of(span, k), base + 34'(k), delay);
      end
    endfunction

    // Waiting

    static task wait_cycles(int count);
      repeat (count) @(step_done);
    endtask

    static function bit requests_pending();
      return lookup_queue.size() > 0 || update_queue.size() > 0 || fill_queue.size() > 0 ||
             lookup_req_valid || update_valid || fill_valid;
    endfunction

    static function bit outputs_pending();
      for (int s = 0; s < SLICES; s++) begin
        if (expected[s].size() > 0 || model.events[s].size() > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static task wait_requests(int limit = 5000);
      int waited;
      waited = 0;
      while (requests_pending()) begin
        @(step_done);
        waited++;
        if (waited > limit) begin
          fail($sformatf("requests still waiting after %0d cycles: lookups %0d+%0d updates %0d+%0d fills %0d+%0d",
                         limit, lookup_queue.size(), lookup_req_valid, update_queue.size(), update_valid,
                         fill_queue.size(), fill_valid));
          return;
        end
      end
    endtask

    static task wait_writes(int limit = 5000);
      int waited;
      waited = 0;
      while (update_queue.size() > 0 || fill_queue.size() > 0 || update_valid || fill_valid) begin
        @(step_done);
        waited++;
        if (waited > limit) begin
          fail($sformatf("updates or fills still waiting after %0d cycles", limit));
          return;
        end
      end
    endtask

    // Wait for every request to be accepted and answered, then let write-backs finish
    static task settle(int extra = QUIET, int limit = 5000);
      int waited;
      wait_requests(limit);
      waited = 0;
      while (outputs_pending()) begin
        @(step_done);
        waited++;
        if (waited > limit) begin
          report_outstanding();
          return;
        end
      end
      wait_cycles(extra);
    endtask

    static function void report_outstanding();
      for (int s = 0; s < SLICES; s++) begin
        if (expected[s].size() > 0) begin
          fail($sformatf("slice %0d: %0d responses never came, first lookup %08h tag %04h accepted at %0d",
                         s, expected[s].size(), expected[s][0].lpn, expected[s][0].tag, expected[s][0].accepted_at));
        end
        if (model.events[s].size() > 0) begin
          fail($sformatf("slice %0d: %0d events never came, first %s", s, model.events[s].size(),
                         event_text(model.events[s][0])));
        end
      end
    endfunction

    static task stop_traffic();
      gen_lookups = 1'b0;
      gen_updates = 1'b0;
      gen_fills = 1'b0;
    endtask

    static task start_traffic();
      gen_lookups = 1'b1;
      gen_updates = 1'b1;
      gen_fills = 1'b1;
    endtask

    static task open_readies();
      hold_rsp_low = 1'b0;
      hold_promo_low = 1'b0;
      hold_demo_low = 1'b0;
      rsp_ready_percent = 100;
      promo_ready_percent = 100;
      demo_ready_percent = 100;
    endtask

    static task drain(int limit = 5000);
      stop_traffic();
      open_readies();
      settle(QUIET, limit);
    endtask

    // Resets

    // Assert rst_n a quarter period after a rising edge, away from every edge
    static task assert_engine_reset();
      @(step_done);
      #(period_ns * 0.75ns);
      rst_n = 1'b0;
      #(period_ns * 0.05ns);
      if (lookup_req_ready || update_ready || fill_ready || lookup_rsp_valid || promo_valid || demo_valid) begin
        fail("a ready or valid of the clk ports stays high after rst_n is asserted");
      end
    endtask

    static task release_engine_reset();
      @(step_done);
      #(period_ns * 0.75ns);
      rst_n = 1'b1;
    endtask

    static task wait_engine_ready();
      int waited;
      @(step_done);
      waited = 0;
      while (in_reset || awaiting_ready) begin
        @(step_done);
        waited++;
        if (waited > READY_BOUND + 50) begin
          fail("engine never became ready after rst_n");
          return;
        end
      end
    endtask

    static task engine_reset_pulse(int hold = 20);
      assert_engine_reset();
      wait_cycles(hold);
      release_engine_reset();
      wait_engine_ready();
    endtask

    // Power-on: every reset asserted, then released in turn
    static task power_on(bit release_engine = 1'b1);
      #(period_ns * 0.25ns);
      rst_n = 1'b0;
      presetn = 1'b0;
      trst_n = 1'b0;
      wait_cycles(4);
      checks_armed = 1'b1;
      apb_armed = 1'b1;
      wait_cycles(16);
      @(negedge pclk);
      presetn = 1'b1;
      @(negedge tck);
      trst_n = 1'b1;
      tap_reset_by_tms();
      if (release_engine) begin
        release_engine_reset();
        wait_engine_ready();
      end
    endtask

    static function bit is_counter(bit [11:0] address);
      return address >= REG_LOOKUPS && address <= REG_ECC_LAST && address[1:0] == 2'b00;
    endfunction

    static task apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
      int waited;
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      @(negedge pclk);
      apb_penable = 1'b1;

      // Watch a counter read from the access phase to the completing edge
      #(0.5ns);
      if (!write && is_counter(address)) begin
        apb_watch_address = address;
        apb_watch_value = apb_prdata;
        apb_watch = 1'b1;
      end

      // Sample the completion 1 ns before each rising edge. Only the
      // synchronizer after presetn may hold pready low, for at most three cycles.
      #(3.5ns);
      waited = 0;
      while (!apb_pready) begin
        if (!apb_allow_wait || waited >= 3) begin
          fail($sformatf("APB access to %03h waits %0d cycles with presetn released", address, waited + 1));
          break;
        end
        @(posedge pclk);
        #(9ns);
        waited++;
      end
      if (apb_watch && apb_prdata != apb_watch_value) begin
        fail($sformatf("counter snapshot at %03h changed from %08h to %08h while APB reads it", address,
                       apb_watch_value, apb_prdata));
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      #(1ns);
      apb_watch = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(random64());
      apb_pwdata = 32'(random64());
    endtask

    static task apb_write(bit [11:0] address, bit [31:0] value);
      bit [31:0] data;
      bit error;
      apb_access(1'b1, address, value, data, error);
      if (error) begin
        fail($sformatf("APB write to %03h completed with pslverr", address));
      end
    endtask

    static task apb_read(input bit [11:0] address, output bit [31:0] value);
      bit error;
      apb_access(1'b0, address, '0, value, error);
      if (error) begin
        fail($sformatf("APB read of %03h completed with pslverr", address));
      end
    endtask

    static task apb_expect(bit [11:0] address, bit [31:0] value, string name);
      bit [31:0] data;
      apb_read(address, data);
      if (data != value) begin
        fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, value));
      end
    endtask

    static task take_snapshot();
      bit [31:0] status;
      apb_write(REG_SNAPSHOT, 32'h1);
      for (int i = 0; i < 20; i++) begin
        apb_read(REG_STATUS, status);
        if (!status[1]) begin
          return;
        end
      end
      fail("STATUS.snapshot_busy stays 1 after a snapshot");
    endtask

    static function bit [31:0] count_at(bit [11:0] address);
      case (address)
        REG_LOOKUPS: return count_lookups;
        REG_PAGE_HITS: return count_page_hits;
        REG_EXTENT_HITS: return count_extent_hits;
        REG_MISSES: return count_misses;
        REG_UPDATES: return count_updates;
        REG_FILLS: return count_fills;
        REG_PROMOTIONS: return count_promotions;
        REG_DEMOTIONS: return count_demotions;
        REG_ECC_CORRECTED: return count_corrected;
        REG_ECC_UNCORRECTABLE: return count_uncorrectable;
        default: return ecc_last;
      endcase
    endfunction

    static function string counter_name(bit [11:0] address);
      case (address)
        REG_LOOKUPS: return "LOOKUPS";
        REG_PAGE_HITS: return "PAGE_HITS";
        REG_EXTENT_HITS: return "EXTENT_HITS";
        REG_MISSES: return "MISSES";
        REG_UPDATES: return "UPDATES";
        REG_FILLS: return "FILLS";
        REG_PROMOTIONS: return "PROMOTIONS";
        REG_DEMOTIONS: return "DEMOTIONS";
        REG_ECC_CORRECTED: return "ECC_CORRECTED";
        REG_ECC_UNCORRECTABLE: return "ECC_UNCORRECTABLE";
        default: return "ECC_LAST";
      endcase
    endfunction

    // Snapshot an idle engine and compare every counter
    static task check_counters();
      bit [31:0] value;
      take_snapshot();
      for (bit [11:0] address = REG_LOOKUPS; address <= REG_ECC_LAST; address += 12'd4) begin
        apb_read(address, value);
        if (value != count_at(address)) begin
          fail($sformatf("%s reads %0d (%08h), the bench counted %0d (%08h)", counter_name(address), value, value,
                         count_at(address), count_at(address)));
        end
      end
    endtask

    // Snapshot a busy engine: each counter lies between the counts before and after
    static task check_counters_live();
      bit [31:0] low [11];
      bit [31:0] high [11];
      bit [31:0] value;
      int index;
      for (int i = 0; i < 11; i++) begin
        low[i] = count_at(REG_LOOKUPS + 12'(4 * i));
      end
      take_snapshot();
      for (int i = 0; i < 11; i++) begin
        high[i] = count_at(REG_LOOKUPS + 12'(4 * i));
      end
      index = 0;
      for (bit [11:0] address = REG_LOOKUPS; address <= REG_ECC_LAST; address += 12'd4) begin
        apb_read(address, value);
        if (address != REG_ECC_LAST && (value < low[index] || value > high[index])) begin
          fail($sformatf("%s snapshot reads %0d, outside the bench's %0d to %0d", counter_name(address), value,
                         low[index], high[index]));
        end
        index++;
      end
    endtask

    static task set_ctrl(bit [31:0] value);
      bit lookups;
      bit updates;
      bit fills;
      lookups = gen_lookups;
      updates = gen_updates;
      fills = gen_fills;
      gen_updates = 1'b0;
      gen_fills = 1'b0;

      // Let every insert finish so that none meets the synchronizer
      wait_writes();
      wait_cycles(QUIET);
      apb_write(REG_CTRL, value);
      wait_cycles(CTRL_SETTLE);
      model.promote_en = value[0];
      model.flip = value[2:1];
      if (value[2:1] != 2'd0) begin
        flips_used = 1'b1;
      end
      gen_lookups = lookups;
      gen_updates = updates;
      gen_fills = fills;
    endtask

    // TAP

    static task tap_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      #(5ns);
      tdo_value = tdo;
      @(posedge tck);
      #(5ns);
      if (trst_n && tdo !== tdo_value) begin
        fail("tdo changed between falling edges of tck");
      end
    endtask

    static task tap_idle(int count);
      bit unused;
      repeat (count) tap_cycle(1'b0, 1'b0, unused);
    endtask

    // Five cycles with tms high reach Test-Logic-Reset from any state
    static task tap_reset_by_tms();
      bit unused;
      repeat (5) tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
    endtask

    static task tap_ir(input bit [3:0] code, output bit [3:0] captured);
      bit unused;
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      for (int i = 0; i < 4; i++) begin
        tap_cycle(i == 3, code[i], captured[i]);
      end
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      if (captured != 4'b0001) begin
        fail($sformatf("instruction register captured %b, expected 0001", captured));
      end
    endtask

    static task tap_load(bit [3:0] code);
      bit [3:0] captured;
      tap_ir(code, captured);
    endtask

    static task tap_dr(input int length, input bit [STATUS_BITS-1:0] data_in, output bit [STATUS_BITS-1:0] data_out);
      bit unused;
      data_out = '0;
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      for (int i = 0; i < length; i++) begin
        tap_cycle(i == length - 1, data_in[i], data_out[i]);
      end
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
    endtask

    // Leave Shift for Pause after the bit at stop, wait there, and go on
    // shifting through Exit2. The last bit enters Exit1, and the scan ends
    // through Pause and Exit2 to Update.
    static task tap_shift_paused(input int stop, input int length, input bit [STATUS_BITS-1:0] data_in,
                                 output bit [STATUS_BITS-1:0] data_out);
      bit unused;
      data_out = '0;
      for (int i = 0; i < length; i++) begin
        tap_cycle(i == stop || i == length - 1, data_in[i], data_out[i]);
        if (i == stop && i != length - 1) begin
          tap_cycle(1'b0, 1'b0, unused);
          tap_cycle(1'b0, 1'b0, unused);
          tap_cycle(1'b0, 1'b0, unused);
          tap_cycle(1'b1, 1'b0, unused);
          tap_cycle(1'b0, 1'b0, unused);
        end
      end

      // Pass through Pause once more on the way to Update
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
    endtask

    static task tap_ir_paused(bit [3:0] code);
      bit [STATUS_BITS-1:0] captured;
      bit unused;
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_shift_paused(1, 4, {258'd0, code}, captured);
      if (captured[3:0] != 4'b0001) begin
        fail($sformatf("instruction register captured %b with a pause, expected 0001", captured[3:0]));
      end
    endtask

    static task tap_dr_paused(input int stop, input int length, input bit [STATUS_BITS-1:0] data_in,
                              output bit [STATUS_BITS-1:0] data_out);
      bit unused;
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_shift_paused(stop, length, data_in, data_out);
    endtask

    // Go from Capture straight to Exit1 and Update, shifting nothing
    static task tap_ir_unshifted();
      bit unused;
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
    endtask

    static task tap_dr_unshifted();
      bit unused;
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
    endtask

    static task expect_idcode(string when);
      bit [STATUS_BITS-1:0] data;
      tap_dr(32, '0, data);
      if (data[31:0] != IDCODE_VALUE) begin
        fail($sformatf("IDCODE %s reads %08h, expected %08h", when, data[31:0], IDCODE_VALUE));
      end
    endtask

    // A one-bit register in the path: tdo repeats tdi one cycle later
    static task expect_bypass(bit [3:0] code);
      bit [STATUS_BITS-1:0] data_in;
      bit [STATUS_BITS-1:0] data_out;
      tap_load(code);
      data_in = '0;
      data_in[15:0] = 16'hB1C6 ^ 16'(code);
      tap_dr(16, data_in, data_out);
      if (data_out[15:0] != {data_in[14:0], 1'b0}) begin
        fail($sformatf("instruction %b shifts %04h for %04h, not a one-bit bypass", code, data_out[15:0], data_in[15:0]));
      end
    endtask

    // The TAP keeps BYPASS selected through a reset of another domain
    static task expect_bypass_selected(string when);
      bit [STATUS_BITS-1:0] data_out;
      tap_dr(16, {246'd0, 16'h6A93}, data_out);
      if (data_out[15:0] != {15'h6A93, 1'b0}) begin
        fail($sformatf("TAP lost its BYPASS instruction %s: shifted %04h", when, data_out[15:0]));
      end
    endtask

    static task read_scan_mode(output bit value);
      bit [STATUS_BITS-1:0] data;
      tap_load(IR_SCAN_MODE);
      tap_dr(1, '0, data);
      value = data[0];
      tap_dr(1, {261'd0, value}, data);
    endtask

    static task write_scan_mode(bit value);
      bit [STATUS_BITS-1:0] data;
      tap_load(IR_SCAN_MODE);
      tap_dr(1, {261'd0, value}, data);
    endtask

    static task read_mbist_status(output bit [STATUS_BITS-1:0] status);
      tap_load(IR_MBIST_STATUS);
      tap_dr(STATUS_BITS, '0, status);
    endtask

    // Assert trst_n off the tck edges, then bring the TAP from Test-Logic-Reset to Run-Test/Idle
    static task pulse_trst(int cycles);
      @(negedge tck);
      #(3ns);
      tms = 1'b1;
      trst_n = 1'b0;
      repeat (cycles) @(negedge tck);
      trst_n = 1'b1;
      tap_reset_by_tms();
    endtask

    static task start_mbist();
      bit [STATUS_BITS-1:0] data;
      tap_load(IR_MBIST_RUN);
      tap_dr(1, {261'd0, 1'b1}, data);
      mbist_lock = 1'b1;
      mbist_lock_from = cycle + 8;
    endtask

    // Sustained traffic for throughput and power
    static task test_workload();
      longint start_ns;
      bit [STATUS_BITS-1:0] data;
      bit [31:0] value;
      phase("workload: traffic spread over the four slices, every output ready high");
      generator = GEN_WORKLOAD;
      setup_workload();
      fill_percent = 6;
      start_traffic();

      // Keep the APB and TAP busy beside the traffic
      background = 1'b1;
      apb_done = 1'b0;
      tap_done = 1'b0;
      fork
        begin
          while (background) begin
            check_counters_live();
            apb_read(REG_STATUS, value);
          end
          apb_done = 1'b1;
        end
        begin
          while (background) begin
            expect_idcode("during traffic");
            tap_load(IR_BYPASS);
            tap_dr(32, {230'd0, 32'(random64())}, data);
            tap_load(IR_IDCODE);
          end
          tap_done = 1'b1;
        end
      join_none

      wait_cycles(600);
      phase("workload: measured window of 2400 cycles");
      start_ns = longint'($realtime / 1ns);
      measure = 1'b1;
      wait_cycles(2400);
      measure = 1'b0;
      $display("FIGURE workload_start_ns %0d", start_ns);
      $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
      if (lookup_offered != measure_edges || update_offered != measure_edges) begin
        fail($sformatf("workload offered %0d lookups and %0d updates in %0d cycles", lookup_offered, update_offered,
                       measure_edges));
      end
      $display("FIGURE lookup_accept_pct %0d", lookup_taken * 100 / lookup_offered);
      $display("FIGURE update_accept_pct %0d", update_taken * 100 / update_offered);
      $display("window: %0d cycles, %0d of %0d lookups and %0d of %0d updates accepted, %0d promotions so far",
               measure_edges, lookup_taken, lookup_offered, update_taken, update_offered, total_promotions);
      background = 1'b0;
      wait (apb_done && tap_done);
      drain();
    endtask

    // One lookup of each kind at a time
    static task test_latency();
      lpn_t lpn;
      span_t span;
      ppa_t ppa;
      phase("latency: one lookup at a time on an idle engine");
      for (int s = 0; s < SLICES; s++) begin

        // Miss
        lpn = lpn_at(s, random_below(256), 22'h2A000 + 22'(s));
        push_lookup(lpn, 0, LATENCY_IDLE);
        settle();

        // Page hit from the fine tier
        lpn = lpn_at(s, random_below(256), 22'h2B000 + 22'(s));
        push_update(lpn, fresh_ppa());
        settle();
        push_lookup(lpn, 0, LATENCY_IDLE);
        settle();

        // Page hit from the in-flight buffer, one cycle after the update and at the same edge
        lpn = lpn_at(s, random_below(256), 22'h2C000 + 22'(s));
        push_update(lpn, fresh_ppa());
        push_lookup(lpn, 1, LATENCY_BUSY);
        settle();
        lpn = lpn_at(s, random_below(256), 22'h2D000 + 22'(s));
        push_update(lpn, fresh_ppa());
        push_lookup(lpn, 0, LATENCY_BUSY);
        settle();

        // Extent hit
        span = span_at(s, random_below(256), 16'h2E00 + 16'(s));
        push_extent_fill(span);
        settle();
        push_lookup(lpn_of(span, random_below(64)), 0, LATENCY_IDLE);
        settle();

        // Extent hit after a promotion
        span = span_at(s, random_below(256), 16'h2F00 + 16'(s));
        ppa = fresh_ppa();
        push_span_run(span, ppa);
        settle();
        push_lookup(lpn_of(span, random_below(64)), 0, LATENCY_IDLE);
        settle();
        phase($sformatf("latency: slice %0d done, worst so far %0d cycles", s, worst_latency));
      end
      for (int r = 0; r < 3; r++) begin
        if (result_seen[r] == 0) begin
          fail($sformatf("latency run saw no response with result %0d", r));
        end
      end
      $display("FIGURE lookup_latency_cycles %0d", worst_latency);
    endtask

    static task expect_status_hidden(bit [STATUS_BITS-1:0] status);
      if (status != '0) begin
        fail($sformatf("MBIST_STATUS reads %h before done, expected all zeros", status));
      end
    endtask

    static task expect_mbist_clean(bit [STATUS_BITS-1:0] status, string when);
      if (!status[0]) begin
        fail($sformatf("MBIST not done %s", when));
      end
      if (status[249:1] != '0) begin
        fail($sformatf("MBIST reports a failure %s: fail %b, fields %h", when, status[1], status[249:2]));
      end
    endtask

    static task expect_mbist_cycles(bit [STATUS_BITS-1:0] status);
      int cycles;
      cycles = int'(status[261:250]);
      if (cycles > MBIST_LIMIT) begin
        fail($sformatf("MBIST took %0d cycles, over %0d", cycles, MBIST_LIMIT));
      end
      if (cycles < MARCH_OPERATIONS) begin
        fail($sformatf("MBIST took %0d cycles, fewer than the %0d operations of March C-", cycles, MARCH_OPERATIONS));
      end else if (cycles != MBIST_CYCLES) begin
        fail($sformatf("MBIST took %0d cycles, not the %0d of March C- and its pipeline", cycles, MBIST_CYCLES));
      end
    endtask

    // Wait for MBIST to finish, reading the status at most a few times
    static task poll_mbist(output bit [STATUS_BITS-1:0] status);
      for (int i = 0; i < 4; i++) begin
        read_mbist_status(status);
        if (status[0]) begin
          return;
        end
        expect_status_hidden(status);
      end
      fail("MBIST never reports done");
    endtask

    // Traffic that leaves mappings in every slice
    static task touch_every_slice(output lpn_t pages [SLICES]);
      for (int s = 0; s < SLICES; s++) begin
        pages[s] = lpn_at(s, random_below(256), 22'h15000 + 22'(s));
        push_update(pages[s], fresh_ppa());
        push_lookup(pages[s], 1);
      end
      settle();
    endtask

    // MBIST through the TAP
    static task test_mbist();
      bit [STATUS_BITS-1:0] status;
      lpn_t pages [SLICES];
      phase("mbist: traffic before the run");
      touch_every_slice(pages);

      phase("mbist: MBIST_RUN through the TAP on an idle engine");
      start_mbist();
      wait_cycles(10);
      push_lookup(pages[0]);
      push_update(pages[1], fresh_ppa());
      wait_cycles(400);

      phase("mbist: trst_n while MBIST runs");
      pulse_trst(3);
      expect_idcode("after trst_n during MBIST");
      read_mbist_status(status);
      if (status[0]) begin
        fail("MBIST reports done too early to have run March C-");
      end
      expect_status_hidden(status);
      poll_mbist(status);
      expect_mbist_clean(status, "after trst_n during the run");
      expect_mbist_cycles(status);
      $display("FIGURE mbist_cycles %0d", int'(status[261:250]));
      if (!lookup_req_valid || !update_valid) begin
        fail("a request was accepted while MBIST ran");
      end

      phase("mbist: results stay readable after another trst_n");
      pulse_trst(2);
      read_mbist_status(status);
      expect_mbist_clean(status, "after trst_n once done");

      phase("mbist: rst_n clears the results and the engine");
      engine_reset_pulse();
      read_mbist_status(status);
      if (status != '0) begin
        fail($sformatf("MBIST_STATUS reads %h after rst_n, expected zero", status));
      end
      for (int s = 0; s < SLICES; s++) begin
        push_lookup(pages[s]);
      end
      touch_every_slice(pages);
    endtask

    // Every 256x128 SRAM reports the SRAM fault and every tracker the
    // register file fault, each at its first failing address and bit
    static task expect_faults(bit [STATUS_BITS-1:0] status, int ram_address, int ram_position, int rf_address,
                              int rf_position);
      bit [15:0] field;
      bit [13:0] row;
      if (!status[0]) begin
        fail("MBIST not done");
      end
      if (!status[1]) begin
        fail("MBIST reports no failure with stuck-at bits injected");
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int m = 0; m < 3; m++) begin
          field = status[2 + 48 * s + 16 * m +: 16];
          if (field != {7'(ram_position), 8'(ram_address), 1'b1}) begin
            fail($sformatf("slice %0d macro %0d reports fail %b address %0d bit %0d, expected address %0d bit %0d",
                           s, m, field[0], field[8:1], field[15:9], ram_address, ram_position));
          end
        end
      end
      for (int t = 0; t < SLICES; t++) begin
        row = status[194 + 14 * t +: 14];
        if (row != {6'(rf_position), 7'(rf_address), 1'b1}) begin
          fail($sformatf("tracker %0d reports fail %b address %0d bit %0d, expected address %0d bit %0d",
                         t, row[0], row[7:1], row[13:8], rf_address, rf_position));
        end
      end
      expect_mbist_cycles(status);
    endtask

    static task inject_faults(int ram_address, int ram_position, bit ram_value, int rf_address, int rf_position,
                              bit rf_value);
      l2p_fault_pkg::ram_fault_addr = ram_address;
      l2p_fault_pkg::ram_fault_bit = ram_position;
      l2p_fault_pkg::ram_fault_value = ram_value;
      l2p_fault_pkg::ram_fault_on = 1'b1;
      l2p_fault_pkg::rf_fault_addr = rf_address;
      l2p_fault_pkg::rf_fault_bit = rf_position;
      l2p_fault_pkg::rf_fault_value = rf_value;
      l2p_fault_pkg::rf_fault_on = 1'b1;
    endtask

    // Macro instance that the models match against a stuck-at entry
    static function string stuck_scope(stuck_t fault);
      string names [3] = '{"fine0", "fine1", "coarse"};
      if (fault.tracker) begin
        return $sformatf("u_tracker%0d.", fault.unit);
      end
      return $sformatf("u_slice%0d.*%s.", fault.unit / 3, names[fault.unit % 3]);
    endfunction

    // Walk March C- over a model of one macro's rows, with the stuck-at
    // bits applied to every read, and return its first failing read and
    // the lowest bit that differs in it
    static function void march_expect(stuck_t faults [$], bit tracker, int unit, output bit failing, output int address,
                                      output int position);
      string elements [6] = '{"w0", "r0w1", "r1w0", "r0w1", "r1w0", "r0"};
      bit descending [6] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
      bit [127:0] contents [256];
      bit [127:0] difference;
      int rows;
      int row;
      bit value;
      rows = tracker ? 128 : 256;
      failing = 1'b0;
      address = 0;
      position = 0;
      for (int e = 0; e < 6; e++) begin
        for (int step = 0; step < rows; step++) begin
          row = descending[e] ? rows - 1 - step : step;
          for (int op = 0; op < elements[e].len(); op += 2) begin
            value = elements[e][op + 1] == "1";
            if (elements[e][op] == "w") begin
              contents[row] = {128{value}};
              continue;
            end
            difference = contents[row];
            foreach (faults[i]) begin
              if (faults[i].tracker == tracker && faults[i].unit == unit && faults[i].address == row) begin
                difference[faults[i].position] = faults[i].value;
              end
            end
            difference ^= {128{value}};
            if (difference != '0) begin
              failing = 1'b1;
              address = row;
              while (!difference[position]) begin
                position++;
              end
              return;
            end
          end
        end
      end
    endfunction

    // Several stuck-at bits at several rows of two SRAMs and two tracker
    // register files, with every other macro clean. Where both stuck values
    // are present, a stuck-at-1 bit fails in the first r0 element and is
    // reported ahead of stuck-at-0 bits at a lower row or a lower bit.
    static task mbist_several_faults();
      bit [STATUS_BITS-1:0] status;
      stuck_t faults [$];
      bit failing;
      int address;
      int position;
      bit any_fail;
      bit [15:0] field;
      bit [15:0] field_expected;
      bit [13:0] row;
      bit [13:0] row_expected;

      // Slice 1 fine1, stuck at 0 only
      faults.push_back('{1'b0, 4, 8'h9F, 5, 1'b0});
      faults.push_back('{1'b0, 4, 8'h2C, 127, 1'b0});
      faults.push_back('{1'b0, 4, 8'h2C, 77, 1'b0});

      // Slice 2 coarse, both stuck values on one row
      faults.push_back('{1'b0, 8, 8'h13, 9, 1'b0});
      faults.push_back('{1'b0, 8, 8'hB6, 101, 1'b1});
      faults.push_back('{1'b0, 8, 8'hB6, 30, 1'b0});
      faults.push_back('{1'b0, 8, 8'hB6, 64, 1'b1});
      faults.push_back('{1'b0, 8, 8'hE1, 3, 1'b1});

      // Tracker 0, stuck at 0 only
      faults.push_back('{1'b1, 0, 7'h7E, 63, 1'b0});
      faults.push_back('{1'b1, 0, 7'h33, 50, 1'b0});
      faults.push_back('{1'b1, 0, 7'h33, 17, 1'b0});

      // Tracker 2, both stuck values
      faults.push_back('{1'b1, 2, 7'h01, 0, 1'b0});
      faults.push_back('{1'b1, 2, 7'h70, 12, 1'b1});
      faults.push_back('{1'b1, 2, 7'h05, 40, 1'b1});
      faults.push_back('{1'b1, 2, 7'h70, 2, 1'b1});

      // Inject the bits into the chosen instances only
      l2p_fault_pkg::ram_mask_clear();
      l2p_fault_pkg::rf_mask_clear();
      foreach (faults[i]) begin
        if (faults[i].tracker) begin
          l2p_fault_pkg::rf_mask_add(stuck_scope(faults[i]), faults[i].address, faults[i].position, faults[i].value);
        end else begin
          l2p_fault_pkg::ram_mask_add(stuck_scope(faults[i]), faults[i].address, faults[i].position, faults[i].value);
        end
        $display("mbist_fault: bit %0d of row %0d stuck at %0d in %s", faults[i].position, faults[i].address,
                 faults[i].value, stuck_scope(faults[i]));
      end

      start_mbist();
      wait_cycles(2450);
      poll_mbist(status);
      if (!status[0]) begin
        fail("MBIST not done");
      end

      // Compare every macro's field with the walk of March C-
      any_fail = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        for (int m = 0; m < 3; m++) begin
          march_expect(faults, 1'b0, 3 * s + m, failing, address, position);
          any_fail |= failing;
          field_expected = failing ? {7'(position), 8'(address), 1'b1} : '0;
          field = status[2 + 48 * s + 16 * m +: 16];
          if (failing) begin
            $display("mbist_fault: slice %0d macro %0d expects fail at address %0d bit %0d", s, m, address, position);
          end
          if (field != field_expected) begin
            fail($sformatf("slice %0d macro %0d reports fail %b address %0d bit %0d, expected fail %b address %0d bit %0d",
                           s, m, field[0], field[8:1], field[15:9], failing, field_expected[8:1], field_expected[15:9]));
          end
        end
      end
      for (int t = 0; t < SLICES; t++) begin
        march_expect(faults, 1'b1, t, failing, address, position);
        any_fail |= failing;
        row_expected = failing ? {6'(position), 7'(address), 1'b1} : '0;
        row = status[194 + 14 * t +: 14];
        if (failing) begin
          $display("mbist_fault: tracker %0d expects fail at address %0d bit %0d", t, address, position);
        end
        if (row != row_expected) begin
          fail($sformatf("tracker %0d reports fail %b address %0d bit %0d, expected fail %b address %0d bit %0d",
                         t, row[0], row[7:1], row[13:8], failing, row_expected[7:1], row_expected[13:8]));
        end
      end
      if (status[1] != any_fail) begin
        fail($sformatf("MBIST_STATUS fail reads %b, expected %b", status[1], any_fail));
      end
      expect_mbist_cycles(status);

      l2p_fault_pkg::ram_mask_clear();
      l2p_fault_pkg::rf_mask_clear();
    endtask

    // MBIST with a stuck-at bit in every macro model, one SRAM position and
    // one tracker position a run. The first two runs use complementary
    // positions, addresses and stuck values, so each bit of every reported
    // address and position is seen as 0 and as 1. The other runs move the
    // failing bit to further positions, so that the search for the lowest
    // failing bit takes other branches.
    static task test_mbist_fault();
      bit [STATUS_BITS-1:0] status;
      lpn_t pages [SLICES];
      int ram_address;
      int rf_address;
      int ram_positions [5] = '{82, 45, 55, 60, 17};
      int rf_positions [5] = '{41, 22, 7, 56, 33};

      ram_address = 8'h4A + random_below(64);
      rf_address = 7'h11 + random_below(64);
      for (int run = 0; run < 5; run++) begin
        phase($sformatf("mbist_fault: stuck-at-%0d bit %0d at address %0d in every SRAM, stuck-at-%0d bit %0d at %0d in every tracker",
                        run % 2, ram_positions[run], ram_address, 1 - run % 2, rf_positions[run], rf_address));
        inject_faults(ram_address, ram_positions[run], 1'(run % 2), rf_address, rf_positions[run], 1'(1 - run % 2));
        start_mbist();
        wait_cycles(2450);
        poll_mbist(status);
        expect_faults(status, ram_address, ram_positions[run], rf_address, rf_positions[run]);
        ram_address = (run % 2 == 0) ? 255 - ram_address : random_below(256);
        rf_address = (run % 2 == 0) ? 127 - rf_address : random_below(128);
      end
      l2p_fault_pkg::ram_fault_on = 1'b0;
      l2p_fault_pkg::rf_fault_on = 1'b0;

      phase("mbist_fault: rst_n, then several stuck-at bits in chosen macros");
      engine_reset_pulse();
      mbist_several_faults();

      phase("mbist_fault: rst_n, then clean traffic");
      engine_reset_pulse();
      touch_every_slice(pages);
    endtask

    static task measure_updates(bit on);
      measure = on;
      if (on) begin
        measure_edges = 0;
        update_offered = 0;
        update_taken = 0;
        lookup_offered = 0;
        lookup_taken = 0;
        update_edges.delete();
      end
    endtask

    static task lookup_span(span_t span, int delay = 0);
      for (int k = 0; k < 64; k++) begin
        push_lookup(lpn_of(span, k), delay);
      end
    endtask

    static task mark_events();
      promotions_mark = total_promotions;
      demotions_mark = total_demotions;
    endtask

    // Check that a case raised the events it was written for
    static task expect_events(longint promotions, longint demotions, string when);
      if (total_promotions - promotions_mark != promotions || total_demotions - demotions_mark != demotions) begin
        fail($sformatf("%s: %0d promotions and %0d demotions taken, expected %0d and %0d", when,
                       total_promotions - promotions_mark, total_demotions - demotions_mark, promotions, demotions));
      end
    endtask

    // One a cycle for at least the first 12 from idle (14 fill the queues and input registers), then at most two cycles apart
    static task expect_burst_rate();
      int gap;
      for (int i = 1; i < update_edges.size(); i++) begin
        gap = int'(update_edges[i] - update_edges[i - 1]);
        if (i < 12 && gap != 1) begin
          fail($sformatf("burst update %0d accepted %0d cycles after the one before, inside the first 12", i, gap));
        end
        if (gap > 2) begin
          fail($sformatf("burst update %0d accepted %0d cycles after the one before", i, gap));
        end
      end
    endtask

    // Back-to-back updates of one span
    static task test_burst();
      span_t span;
      span_t other;
      span_t third;
      ppa_t base;
      int order [64];
      int swap;
      int set;

      phase("burst: pages 0 to 63 of one span back to back");
      mark_events();
      span = span_at(1, 'h3C, 16'h5A5A);
      base = fresh_ppa();
      push_span_run(span, base);
      measure_updates(1'b1);
      wait_requests();
      measure_updates(1'b0);
      $display("burst: 64 updates accepted over %0d offered cycles", update_offered);
      $display("FIGURE burst_update_accept_pct %0d", update_taken * 100 / update_offered);
      expect_burst_rate();
      lookup_span(span);
      settle();
      expect_events(1, 0, "after the burst");

      phase("burst: lookups of the slice wait in order behind a second burst");
      span = span_at(1, 'h3D, 16'h5A5A);
      push_span_run(span, fresh_ppa());
      for (int i = 0; i < 16; i++) begin
        push_lookup(lpn_of(span, 4 * i), 2 * i);
        push_lookup(lpn_at(1, random_below(256), 22'h33000 + 22'(i)), 2 * i + 1);
      end
      settle();
      expect_events(2, 0, "after the second burst");
      span = span_at(1, 'h3C, 16'h5A5A);

      phase("burst: lookups served by the extent");
      lookup_span(span);
      settle();

      phase("burst: updates into the extent set override bits");
      push_update(lpn_of(span, 5), fresh_ppa());
      push_update(lpn_of(span, 17), fresh_ppa());
      push_update(lpn_of(span, 40), fresh_ppa());
      push_lookup(lpn_of(span, 17), 2);
      settle();
      lookup_span(span);
      settle();

      phase("burst: every page overridden drops the extent with reason 1");
      for (int k = 0; k < 64; k++) begin
        order[k] = k;
      end
      for (int k = 63; k > 0; k--) begin
        swap = random_below(k + 1);
        {order[k], order[swap]} = {order[swap], order[k]};
      end
      for (int k = 0; k < 64; k++) begin
        if (order[k] != 5 && order[k] != 17 && order[k] != 40) begin
          push_update(lpn_of(span, order[k]), fresh_ppa());
        end
      end
      settle();
      expect_events(2, 1, "after overriding every page");
      lookup_span(span);
      settle();

      phase("burst: an extent fill evicts another span's extent with reason 0");
      set = 8'h9D;
      other = span_at(1, set, 16'h6001);
      third = span_at(1, set, 16'h6002);
      push_extent_fill(other);
      settle();
      push_extent_fill(third);
      push_lookup(lpn_of(other, 7), 1);
      push_lookup(lpn_of(third, 7), 2);
      settle();
      expect_events(2, 2, "after the extent fill");
      lookup_span(other);
      lookup_span(third);
      settle();

      phase("burst: a promotion evicts another span's extent with reason 0");
      span = span_at(1, set, 16'h6003);
      push_span_run(span, fresh_ppa());
      settle();
      expect_events(3, 3, "after the promotion");
      lookup_span(third);
      lookup_span(span);
      settle();

      phase("burst: a promotion replaces its own span's extent without an event");
      push_extent_fill(span_at(2, 'h11, 16'h6004));
      settle();
      push_span_run(span_at(2, 'h11, 16'h6004), fresh_ppa());
      settle();
      expect_events(4, 3, "after the promotion over its own extent");
      lookup_span(span_at(2, 'h11, 16'h6004));
      settle();

      phase("burst: back-to-back updates of one fine set forward through every in-flight entry");
      forward_chains();

      phase("burst: page fills of one fine set queued back to back in the slice");
      queued_fills();

      phase("burst: read-modify-writes of one coarse set queued back to back in the slice");
      queued_coarse();

      turns_responses();
      turns_events();
    endtask

    // Hold responses of several slices at the port, then take them with
    // random readies while more lookups follow. No slice holds more than six,
    // so all of them reach the top and none waits behind a full queue.
    static task turns_responses();
      int counts [3][SLICES] = '{'{4, 4, 4, 4}, '{0, 5, 3, 4}, '{6, 0, 2, 3}};
      settle(20);
      for (int round = 0; round < 3; round++) begin
        phase($sformatf("burst: responses of slices held, %0d %0d %0d %0d, then taken in turn", counts[round][0],
                        counts[round][1], counts[round][2], counts[round][3]));
        hold_rsp_low = 1'b1;
        for (int i = 0; i < 6; i++) begin
          for (int s = 0; s < SLICES; s++) begin
            if (i < counts[round][s]) begin
              push_lookup(lpn_at(s, random_below(256), 22'h37000 + 22'(round)));
            end
          end
        end
        wait_requests();
        wait_cycles(2 * LATENCY_LIMIT);
        arm_turns(RETURN_RESPONSE);

        // Release the port with more lookups behind the held ones
        rsp_ready_percent = 50;
        hold_rsp_low = 1'b0;
        for (int i = 0; i < 24; i++) begin
          push_lookup(lpn_at(i % SLICES, random_below(256), 22'h37100 + 22'(round)), i);
        end
        settle(20);
        rsp_ready_percent = 100;
        $display("turns: at most %0d other slices sent a response ahead of a waiting slice", turn_worst[RETURN_RESPONSE]);
      end
    endtask

    // Hold events of several slices at the ports, then take them in turn.
    // Slice 2 raises a demotion and a promotion at one read-modify-write. No
    // slice holds more than three, so all of them reach the top.
    static task turns_events();
      int counts [SLICES] = '{3, 3, 1, 2};
      ppa_t base;
      phase("burst: extents installed for the held events");
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 3; k++) begin
          push_extent_fill(span_at(s, 'hA0 + k, 16'h7000));
        end
      end
      settle(20);

      phase("burst: events of every slice held, 3 3 3 2, then taken in turn on both ports");
      mark_events();
      hold_promo_low = 1'b1;
      hold_demo_low = 1'b1;
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (k < counts[s]) begin
            push_extent_fill(span_at(s, 'hA0 + k, 16'h7001));
          end
        end
      end
      base = fresh_ppa();
      push_span_run(span_at(2, 'hA2, 16'h7002), base);
      wait_requests();
      wait_cycles(QUIET);
      arm_turns(RETURN_EVENT);
      promo_ready_percent = 50;
      demo_ready_percent = 50;
      hold_promo_low = 1'b0;
      hold_demo_low = 1'b0;
      settle(20);
      promo_ready_percent = 100;
      demo_ready_percent = 100;
      expect_events(1, 10, "after the held events");
      $display("turns: at most %0d other slices sent an event ahead of a waiting slice", turn_worst[RETURN_EVENT]);
    endtask

    // Injected ECC errors. Lookups run with the engine quiet, so the macros
    // hold every write when a lookup reads them.
    static task test_ecc();
      lpn_t a0;
      lpn_t b0;
      lpn_t c0;
      lpn_t a1;
      lpn_t d0;
      lpn_t e0;
      lpn_t d1;
      lpn_t f;
      lpn_t g;
      lpn_t h0;
      lpn_t i0;
      lpn_t k;
      bit [31:0] value;
      ecc_mode = 1'b1;

      phase("ecc: ecc_flip_single, lookups report corrected");
      set_ctrl(32'h3);
      a0 = lpn_at(0, 'h15, 22'h01000);
      b0 = lpn_at(0, 'h15, 22'h02000);
      c0 = lpn_at(0, 'h16, 22'h01000);
      a1 = lpn_at(1, 'h2A, 22'h01000);
      push_update(a0, fresh_ppa());
      push_update(a1, fresh_ppa(), 3);
      settle();
      lookup_pages('{a0, b0, c0, a1});

      phase("ecc: ecc_flip_double over single, lookups report uncorrectable and never hit");
      set_ctrl(32'h7);
      d0 = lpn_at(2, 'h40, 22'h03000);
      e0 = lpn_at(2, 'h40, 22'h03001);
      d1 = lpn_at(3, 'h41, 22'h03000);
      push_update(d0, fresh_ppa());
      push_update(d1, fresh_ppa(), 3);
      settle();
      lookup_pages('{d0, e0, d1});

      phase("ecc: an extent hit reports the fine set's error");
      k = lpn_at(2, 'h40, 22'h03F00);
      push_extent_fill(k[31:6]);
      settle();
      lookup_pages('{k, d0});

      phase("ecc: an uncorrectable way is reused as an invalid way");
      f = lpn_at(3, 'h50, 22'h04000);
      g = lpn_at(3, 'h50, 22'h04001);
      push_update(f, fresh_ppa());
      settle();
      set_ctrl(32'h3);
      push_update(g, fresh_ppa());
      settle();
      lookup_pages('{f, g});

      phase("ecc: a later write of the set scrubs it");
      set_ctrl(32'h1);
      h0 = lpn_at(0, 'h15, 22'h01001);
      i0 = lpn_at(2, 'h40, 22'h03002);
      push_update(h0, fresh_ppa());
      push_update(i0, fresh_ppa(), 3);
      push_page_fill(d1, 6);
      settle();
      lookup_pages('{a0, h0, b0, d0, i0, e0, k, d1, g});
      push_update(g, fresh_ppa());
      settle();
      lookup_pages('{g, f});

      phase("ecc: a single-bit error at every position of every way is corrected");
      correct_every_bit();

      phase("ecc: counters");
      check_counters();
      if (count_corrected == 0 || count_uncorrectable == 0 || !ecc_last[31]) begin
        fail("ecc run did not see both kinds of error");
      end
      apb_read(REG_CTRL, value);
      if (value != 32'h1) begin
        fail($sformatf("CTRL reads %08h, expected 00000001", value));
      end
    endtask

    // The codeword bit of a fine way: the PPA, the tag and the valid bit in
    // bits 56:0, as the implementation plan lays out the way
    static function bit data_bit(lpn_t lpn, ppa_t ppa, int position);
      bit [56:0] data;
      data = {1'b1, lpn[31:10], ppa};
      return data[position];
    endfunction

    // Look up the pages of the disturbed ways in every slice while one
    // stuck bit is injected into every SRAM read of one row
    static task lookup_disturbed(lpn_t pages [$], int row, int position, bit value);
      request_t item;
      l2p_fault_pkg::ram_fault_addr = row;
      l2p_fault_pkg::ram_fault_bit = position;
      l2p_fault_pkg::ram_fault_value = value;
      l2p_fault_pkg::ram_fault_on = 1'b1;
      foreach (pages[i]) begin
        item = '{default: 0};
        item.kind = KIND_LOOKUP;
        item.lpn = pages[i];
        item.disturbed = 1'b1;
        item.not_before = edge_after(i);
        lookup_queue.push_back(item);
      end
      settle(2);
      l2p_fault_pkg::ram_fault_on = 1'b0;
    endtask

    // Fill the four ways of one fine set in every slice, then make one
    // codeword bit read as its complement at a time. A fault at bit b of a
    // fine row reaches ways 0 and 2, and at bit 64 + b ways 1 and 3. The
    // check bits are disturbed in an empty set, whose codewords are zero.
    static task correct_every_bit();
      int full_set;
      int empty_set;
      bit [21:0] tags [4];
      ppa_t ppas [4];
      lpn_t pages [$];
      lpn_t empty_pages [$];
      bit value;

      // Choose two sets empty in every slice. The tags below put the coarse
      // rows of their pages at 54 to 5b, apart from the disturbed rows.
      full_set = random_below(256);
      while (!set_empty_everywhere(full_set) || !set_empty_everywhere(full_set ^ 8'h01) ||
             (full_set >> 2) == 8'h15 || (full_set >> 2) == 8'h16) begin
        full_set = random_below(256);
      end
      empty_set = full_set ^ 8'h01;
      tags[0] = 22'(random64()) & 22'h3F_FFC0 | 22'h00_0015;
      tags[1] = ~tags[0] & 22'h3F_FFC0 | 22'h00_0016;
      tags[2] = tags[0] ^ 22'h00_0100;
      tags[3] = tags[1] ^ 22'h00_0100;
      ppas[0] = ppa_t'(random64());
      ppas[1] = ~ppas[0];
      ppas[2] = ppas[0];
      ppas[3] = ppas[1];
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < SLICES; s++) begin
          push_update(lpn_at(s, full_set, tags[w]), ppas[w], 4 * w + s);
        end
      end
      settle(20);

      for (int half = 0; half < 2; half++) begin
        for (int position = 0; position < 57; position++) begin
          for (int pair = 0; pair < 2; pair++) begin
            value = !data_bit(lpn_at(0, full_set, tags[half + 2 * pair]), ppas[half + 2 * pair], position);
            if (pair == 1 && value == !data_bit(lpn_at(0, full_set, tags[half]), ppas[half], position)) begin
              continue;
            end
            pages.delete();
            for (int s = 0; s < SLICES; s++) begin
              pages.push_back(lpn_at(s, full_set, tags[half]));
              pages.push_back(lpn_at(s, full_set, tags[half + 2]));
            end
            lookup_disturbed(pages, full_set, 64 * half + position, value);
          end
        end
        for (int position = 57; position < 64; position++) begin
          empty_pages.delete();
          for (int s = 0; s < SLICES; s++) begin
            empty_pages.push_back(lpn_at(s, empty_set, tags[half]));
          end
          lookup_disturbed(empty_pages, empty_set, 64 * half + position, 1'b1);
        end
      end
      settle(20);
      pages.delete();
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < SLICES; s++) begin
          pages.push_back(lpn_at(s, full_set, tags[w]));
        end
      end
      lookup_pages(pages);
    endtask

    // A fine set that holds nothing in any slice
    static function bit set_empty_everywhere(int set);
      for (int s = 0; s < SLICES; s++) begin
        if (!fine_set_empty(s, set)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Random readies on the response and event ports
    static task test_backpressure(int cycles);
      phase("backpressure: random readies on the response and event ports");
      generator = GEN_RANDOM;
      setup_pool();
      lookup_percent = 70;
      update_percent = 60;
      fill_percent = 20;
      rsp_ready_percent = 60;
      promo_ready_percent = 40;
      demo_ready_percent = 40;
      start_traffic();
      for (int i = 0; i < cycles / 1000; i++) begin
        wait_cycles(700);
        phase("backpressure: lookup_rsp_ready held low");
        hold_rsp_low = 1'b1;
        wait_cycles(150);
        hold_rsp_low = 1'b0;
        hold_promo_low = 1'b1;
        hold_demo_low = 1'b1;
        wait_cycles(150);
        hold_promo_low = 1'b0;
        hold_demo_low = 1'b0;
        if (i == 1) begin
          check_counters_live();
        end
      end
      drain(20000);
    endtask

    // Mixed traffic on a small pool of spans
    static task test_random(int cycles);
      phase($sformatf("random: mixed traffic on a small pool of spans, seed %0d", seed));
      generator = GEN_RANDOM;
      setup_pool();
      lookup_percent = 60;
      update_percent = 55;
      fill_percent = 15;
      start_traffic();
      wait_cycles(cycles / 3);
      phase("random: promote_en cleared");
      set_ctrl(32'h0);
      wait_cycles(cycles / 6);
      check_counters_live();
      phase("random: promote_en set");
      set_ctrl(32'h1);
      wait_cycles(cycles / 2);
      drain();
    endtask

    // Each reset alone in mid-traffic
    static task test_resets();
      span_t span;
      ppa_t base;
      lpn_t early;
      bit [31:0] value;
      longint lookups_before;
      bit [STATUS_BITS-1:0] data;

      generator = GEN_RANDOM;
      setup_pool();
      lookup_percent = 60;
      update_percent = 50;
      fill_percent = 15;
      start_traffic();
      wait_cycles(500);

      phase("resets: a span written up to page 40 before rst_n");
      span = span_at(1, 'h77, 16'h7E57);
      base = fresh_ppa();
      early = lpn_of(span, 3);
      push_span_run(span, base, 0, 40);
      wait_requests();
      wait_cycles(10);

      phase("resets: rst_n alone in mid-traffic");
      tap_load(IR_BYPASS);
      stop_traffic();
      assert_engine_reset();
      push_lookup(early);
      push_update(lpn_of(span, 41), base + 34'd41);
      push_page_fill(lpn_at(2, 'h31, 22'h0BEEF));
      wait_cycles(5);
      apb_read(REG_STATUS, value);
      if (value[0]) begin
        fail("STATUS.engine_ready reads 1 during rst_n");
      end
      wait_cycles(25);
      first_access_check = 1'b1;
      for (int i = 0; i < 3; i++) begin
        first_access_done[i] = 1'b0;
      end
      release_engine_reset();
      wait_cycles(100);
      apb_read(REG_STATUS, value);
      if (value[0]) begin
        fail("STATUS.engine_ready reads 1 during the sweep");
      end
      wait_engine_ready();
      mark_events();
      wait_cycles(3);
      first_access_check = 1'b0;
      for (int i = 0; i < 3; i++) begin
        if (!first_access_done[i]) begin
          fail($sformatf("the request waiting on %s was not taken at the first ready edge", port_name(i)));
        end
      end
      expect_bypass_selected("after rst_n");
      push_span_run(span, base, 42, 63);
      settle();
      expect_events(0, 0, "after the span completed across rst_n");
      apb_read(REG_STATUS, value);
      if (!value[0]) begin
        fail("STATUS.engine_ready reads 0 after the sweep");
      end
      check_counters();

      phase("resets: every in-flight entry written back by age after rst_n");
      expire_every_entry();
      start_traffic();
      wait_cycles(500);

      phase("resets: presetn alone in mid-traffic");
      tap_load(IR_BYPASS);
      set_ctrl(32'h0);
      neutral_updates = 1'b1;
      wait_cycles(50);
      apb_write(REG_SNAPSHOT, 32'h1);
      #(2ns);
      presetn = 1'b0;
      #(1ns);
      if (apb_pready) begin
        fail("apb_pready stays high after presetn is asserted");
      end
      lookups_before = total_lookups;
      repeat (6) @(negedge pclk);
      if (total_lookups == lookups_before) begin
        fail("no lookup accepted while presetn was asserted");
      end
      @(posedge pclk);
      #(1ns);
      presetn = 1'b1;
      apb_allow_wait = 1'b1;
      apb_read(REG_CTRL, value);
      apb_allow_wait = 1'b0;
      if (value != CTRL_RESET) begin
        fail($sformatf("CTRL reads %08h after presetn, expected %08h", value, CTRL_RESET));
      end
      apb_read(REG_STATUS, value);
      if (value[1]) begin
        fail("STATUS.snapshot_busy reads 1 after presetn ended the snapshot request");
      end
      wait_cycles(CTRL_SETTLE);
      model.promote_en = 1'b1;
      neutral_updates = 1'b0;
      check_counters_live();
      expect_bypass_selected("after presetn");

      phase("resets: trst_n alone in mid-traffic");
      tap_load(IR_IDCODE);
      begin
        bit unused;
        tap_cycle(1'b1, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);
        for (int i = 0; i < 10; i++) begin
          tap_cycle(1'b0, 1'b0, unused);
        end
      end
      lookups_before = total_lookups;
      @(negedge tck);
      #(3ns);
      tms = 1'b1;
      trst_n = 1'b0;
      repeat (3) @(negedge tck);
      if (total_lookups == lookups_before) begin
        fail("no lookup accepted while trst_n was asserted");
      end
      trst_n = 1'b1;
      tap_reset_by_tms();
      expect_idcode("right after trst_n");
      tap_load(IR_BYPASS);
      tap_dr(8, '0, data);
      wait_cycles(300);
      drain();
    endtask

    // APB registers and TAP instructions
    static task test_regs();
      bit [31:0] value;
      bit [31:0] first [11];
      bit error;
      bit mode;
      bit [STATUS_BITS-1:0] data;
      bit [11:0] unlisted [6] = '{12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
      int waited;

      phase("regs: reset values with rst_n still asserted");
      apb_expect(REG_ID, ID_VALUE, "ID");
      apb_expect(REG_CTRL, CTRL_RESET, "CTRL");
      apb_expect(REG_STATUS, 32'h0, "STATUS");
      for (bit [11:0] address = REG_LOOKUPS; address <= REG_ECC_LAST; address += 12'd4) begin
        apb_expect(address, 32'h0, counter_name(address));
      end
      read_mbist_status(data);
      if (data != '0) begin
        fail($sformatf("MBIST_STATUS reads %h after reset, expected zero", data));
      end

      phase("regs: STATUS.engine_ready follows the sweep");
      release_engine_reset();
      waited = 0;
      do begin
        apb_read(REG_STATUS, value);
        waited++;
      end while (!value[0] && waited < 40);
      if (!value[0]) begin
        fail("STATUS.engine_ready never reads 1");
      end
      if (waited < 2) begin
        fail("STATUS.engine_ready reads 1 before the sweep can have finished");
      end
      wait_engine_ready();

      phase("regs: unlisted addresses complete with pslverr and read zero");
      foreach (unlisted[i]) begin
        apb_access(1'b0, unlisted[i], '0, value, error);
        if (!error || value != 32'h0) begin
          fail($sformatf("read of unlisted %03h gives pslverr %b data %08h", unlisted[i], error, value));
        end
        apb_access(1'b1, unlisted[i], 32'h0000_0006, value, error);
        if (!error) begin
          fail($sformatf("write of unlisted %03h completes without pslverr", unlisted[i]));
        end
      end
      apb_expect(REG_CTRL, CTRL_RESET, "CTRL after writes to unlisted addresses");

      phase("regs: CTRL read and write");
      apb_write(REG_CTRL, 32'h0);
      apb_expect(REG_CTRL, 32'h0, "CTRL");
      apb_write(REG_CTRL, 32'h7);
      apb_expect(REG_CTRL, 32'h7, "CTRL");
      apb_write(REG_CTRL, 32'hFFFF_FFFA);
      apb_expect(REG_CTRL, 32'h2, "CTRL with reserved bits written");
      apb_write(REG_CTRL, CTRL_RESET);
      apb_expect(REG_CTRL, CTRL_RESET, "CTRL");
      apb_access(1'b0, REG_SNAPSHOT, '0, value, error);
      if (error || value != 32'h0) begin
        fail($sformatf("read of SNAPSHOT gives pslverr %b data %08h", error, value));
      end
      wait_cycles(QUIET);

      phase("regs: snapshot of an idle engine");
      generator = GEN_RANDOM;
      setup_pool();
      lookup_percent = 50;
      update_percent = 40;
      fill_percent = 10;
      start_traffic();
      wait_cycles(400);
      drain();
      check_counters();

      phase("regs: writes to read-only registers are ignored");
      apb_write(REG_ID, 32'h0);
      apb_write(REG_STATUS, 32'hFFFF_FFFF);
      for (bit [11:0] address = REG_LOOKUPS; address <= REG_ECC_LAST; address += 12'd4) begin
        apb_write(address, 32'hDEAD_0000 | 32'(address));
      end
      apb_expect(REG_ID, ID_VALUE, "ID after a write");
      apb_read(REG_STATUS, value);
      if (value != 32'h1) begin
        fail($sformatf("STATUS reads %08h after a write, expected 00000001", value));
      end
      for (bit [11:0] address = REG_LOOKUPS; address <= REG_ECC_LAST; address += 12'd4) begin
        apb_expect(address, count_at(address), $sformatf("%s after a write", counter_name(address)));
      end

      phase("regs: the snapshot holds while traffic runs");
      start_traffic();
      for (int i = 0; i < 11; i++) begin
        apb_read(REG_LOOKUPS + 12'(4 * i), first[i]);
      end
      wait_cycles(200);
      apb_write(REG_SNAPSHOT, 32'h0);
      wait_cycles(100);
      for (int i = 0; i < 11; i++) begin
        apb_read(REG_LOOKUPS + 12'(4 * i), value);
        if (value != first[i]) begin
          fail($sformatf("%s moved from %0d to %0d without a snapshot", counter_name(REG_LOOKUPS + 12'(4 * i)),
                         first[i], value));
        end
      end
      check_counters_live();
      drain();
      check_counters();

      phase("regs: TAP IDCODE after trst_n and after Test-Logic-Reset");
      pulse_trst(2);
      expect_idcode("after trst_n");
      tap_load(IR_BYPASS);
      tap_reset_by_tms();
      expect_idcode("after Test-Logic-Reset");
      tap_load(IR_IDCODE);
      expect_idcode("selected by its code");

      phase("regs: TAP BYPASS and unknown codes");
      expect_bypass(IR_BYPASS);
      expect_bypass(4'b0000);
      for (int code = 5; code < 15; code++) begin
        expect_bypass(4'(code));
      end

      phase("regs: TAP Pause-IR and Pause-DR keep the bits shifted so far");
      tap_load(IR_BYPASS);
      tap_ir_paused(IR_IDCODE);
      tap_dr_paused(12, 32, '0, data);
      if (data[31:0] != IDCODE_VALUE) begin
        fail($sformatf("IDCODE read with a pause after bit 12 reads %08h, expected %08h", data[31:0], IDCODE_VALUE));
      end
      tap_ir_paused(IR_BYPASS);
      tap_dr_paused(6, 16, {246'd0, 16'h35C9}, data);
      if (data[15:0] != {15'h35C9, 1'b0}) begin
        fail($sformatf("BYPASS with a pause after bit 6 shifts %04h for 35c9", data[15:0]));
      end

      phase("regs: TAP scans that shift nothing");
      tap_ir_unshifted();
      expect_idcode("after an instruction scan that shifts nothing");
      tap_dr_unshifted();
      expect_idcode("after a data scan that shifts nothing");

      phase("regs: TAP SCAN_MODE");
      write_scan_mode(1'b1);
      read_scan_mode(mode);
      if (!mode) begin
        fail("SCAN_MODE reads 0 after writing 1");
      end
      write_scan_mode(1'b0);
      read_scan_mode(mode);
      if (mode) begin
        fail("SCAN_MODE reads 1 after writing 0");
      end
      write_scan_mode(1'b1);
      pulse_trst(2);
      expect_idcode("after trst_n with SCAN_MODE set");
      read_scan_mode(mode);
      if (mode) begin
        fail("SCAN_MODE still set after trst_n");
      end
      write_scan_mode(1'b1);
      tap_reset_by_tms();
      read_scan_mode(mode);
      if (mode) begin
        fail("SCAN_MODE still set after Test-Logic-Reset");
      end
      tap_reset_by_tms();

      phase("regs: traffic after the TAP cases");
      start_traffic();
      wait_cycles(300);
      drain();
    endtask

    // Ordering cases

    static task ordering_same_edge();
      lpn_t p;
      span_t span;
      phase("ordering: fill, update and lookup of one page at one edge");
      p = lpn_at(0, 'h21, 22'h10001);
      push_page_fill(p);
      push_update(p, fresh_ppa());
      push_lookup(p);
      push_lookup(p, 1);
      settle();

      phase("ordering: update and lookup of a mapped page at one edge");
      push_update(p, fresh_ppa());
      push_lookup(p);
      settle();

      phase("ordering: page fill and lookup of a new page at one edge");
      p = lpn_at(1, 'h22, 22'h10002);
      push_page_fill(p);
      push_lookup(p);
      settle();

      phase("ordering: extent fill, update into it and lookup at one edge");
      span = span_at(2, 'h23, 16'h1003);
      push_extent_fill(span);
      push_update(lpn_of(span, 9), fresh_ppa());
      push_lookup(lpn_of(span, 9));
      push_lookup(lpn_of(span, 10), 1);
      settle();
      lookup_span(span);
      settle();
    endtask

    static task ordering_after_update();
      lpn_t p;
      span_t span;
      phase("ordering: lookup one, two and three cycles after an update");
      p = lpn_at(3, 'h24, 22'h10004);
      push_update(p, fresh_ppa());
      push_lookup(p, 1);
      push_lookup(p, 2);
      push_lookup(p, 3);
      settle();
      push_update(p, fresh_ppa());
      push_update(p, fresh_ppa(), 1);
      push_lookup(p, 1);
      push_lookup(p, 2);
      settle();

      phase("ordering: lookup right after an update into an extent");
      span = span_at(3, 'h25, 16'h1005);
      push_extent_fill(span);
      settle();
      push_update(lpn_of(span, 33), fresh_ppa());
      push_lookup(lpn_of(span, 33), 1);
      push_lookup(lpn_of(span, 34), 2);
      settle();
    endtask

    static task ordering_sets();
      lpn_t p;
      span_t span;
      span_t other;
      phase("ordering: back-to-back updates of one fine set, 1024 LPNs apart");
      p = lpn_at(0, 'h61, 22'h11000);
      push_update(p, fresh_ppa());
      push_update(p + 32'd1024, fresh_ppa(), 1);
      push_lookup(p, 2);
      push_lookup(p + 32'd1024, 3);
      settle();
      lookup_pages('{p, p + 32'd1024});

      phase("ordering: six updates of one fine set, evicting by the victim counter");
      for (int i = 0; i < 6; i++) begin
        push_update(p + 32'(1024 * (i + 2)), fresh_ppa(), i);
        push_lookup(p + 32'(1024 * i), i);
      end
      settle();
      for (int i = 0; i < 8; i++) begin
        push_lookup(p + 32'(1024 * i), i);
      end
      settle();

      phase("ordering: back-to-back updates of one coarse set, pages of one span");
      span = span_at(1, 'h62, 16'h1100);
      push_extent_fill(span);
      settle();
      push_update(lpn_of(span, 0), fresh_ppa());
      push_update(lpn_of(span, 1), fresh_ppa(), 1);
      push_update(lpn_of(span, 2), fresh_ppa(), 2);
      push_lookup(lpn_of(span, 0), 3);
      push_lookup(lpn_of(span, 3), 4);
      settle();
      lookup_span(span);
      settle();

      phase("ordering: back-to-back updates of two spans in one coarse set");
      other = span_at(1, 'h62, 16'h1101);
      push_update(lpn_of(other, 4), fresh_ppa());
      push_update(lpn_of(span, 4), fresh_ppa(), 1);
      push_update(lpn_of(other, 5), fresh_ppa(), 2);
      push_update(lpn_of(span, 5), fresh_ppa(), 3);
      settle();
      lookup_span(span);
      lookup_span(other);
      settle();
    endtask

    static task lookup_pages(lpn_t lpns [$]);
      foreach (lpns[i]) begin
        push_lookup(lpns[i], i);
      end
      settle();
    endtask

    static task ordering_extent_window();
      span_t span;
      span_t other;
      phase("ordering: lookups inside and after the extent-fill window");
      other = span_at(2, 'h63, 16'h1200);
      span = span_at(2, 'h63, 16'h1201);
      push_extent_fill(other);
      settle();
      push_extent_fill(span);
      for (int i = 1; i <= 72; i++) begin
        push_lookup(lpn_of((i % 2) ? span : other, i % 64), i);
      end
      settle();

      phase("ordering: one extent fill, then a lookup to that slice every cycle, then the span at 64 cycles");
      span = span_at(3, 'h64, 16'h1202);
      push_extent_fill(span);
      for (int i = 1; i < 64; i++) begin
        push_lookup(lpn_at(3, random_below(256), 22'h12300 + 22'(i)), i);
      end
      push_lookup(lpn_of(span, 21), 64);
      push_lookup(lpn_of(span, 22), 65);
      settle();
    endtask

    // Hold an extent fill in each in-flight entry in turn behind a lookup
    // every cycle to its slice, so that only its age forces the write-back
    // that the lookups of its span 64 cycles on must see. The first lookups
    // must not wait for that write-back at all.
    static task expire_every_entry();
      span_t span;
      for (int s = 0; s < SLICES; s++) begin
        for (int entry = 0; entry < INFLIGHT_MAX; entry++) begin
          span = span_at(s, random_below(256), 16'h4A00 + 16'(entry));
          push_extent_fill(span);
          for (int i = 1; i <= WRITE_BOUND + 2; i++) begin
            push_lookup(lpn_of(span, i % 64), i, (i <= UNFORCED_LOOKUPS) ? LATENCY_AHEAD : LATENCY_ANY);
          end
          settle(8);
        end
        phase($sformatf("write bound: %0d extent fills of slice %0d written back by age", INFLIGHT_MAX, s));
      end
    endtask

    static function bit fine_set_empty(int s, int set);
      return !model.fine[s][set][0].valid && !model.fine[s][set][1].valid && !model.fine[s][set][2].valid &&
             !model.fine[s][set][3].valid;
    endfunction

    // A fine set that the model holds empty
    static function int empty_fine_set(int s);
      int set;
      for (int attempt = 0; attempt < 64; attempt++) begin
        set = random_below(256);
        if (fine_set_empty(s, set)) begin
          return set;
        end
      end
      fail($sformatf("no empty fine set found in slice %0d", s));
      return set;
    endfunction

    // Fill the four ways of one fine set, then rewrite the page of way 1 and
    // later that of way 0 back to back, so that each read-modify-write takes
    // the other three ways from the entry before it. Look every page up after
    // each run, before its way is written again. A second pass uses the
    // complement of the set, of every tag and of every PPA, so each bit of
    // each way goes through every entry as 0 and as 1.
    static task forward_chains();
      lpn_t pages [$];
      ppa_t pattern;
      bit [21:0] tag;
      int set;
      int delay;
      for (int s = 0; s < SLICES; s++) begin
        tag = 22'(random64());
        pattern = ppa_t'(random64());
        for (int pass = 0; pass < 2; pass++) begin
          if (pass == 0 || !fine_set_empty(s, set ^ 8'hFF)) begin
            set = empty_fine_set(s);
          end else begin
            set = set ^ 8'hFF;
          end
          pages.delete();
          for (int w = 0; w < 4; w++) begin
            pages.push_back(lpn_at(s, set, pass ? ~(tag + 22'(w)) : tag + 22'(w)));
            push_update(pages[w], pass ? ~(pattern ^ ppa_t'(w << 8)) : pattern ^ ppa_t'(w << 8), w);
          end
          delay = 4;
          for (int rewritten = 1; rewritten >= 0; rewritten--) begin
            for (int i = 0; i <= INFLIGHT_MAX; i++) begin
              push_update(pages[rewritten], ppa_t'(random64()), delay + i);
            end
            settle(20);
            lookup_pages(pages);
            delay = 0;
          end
        end
        phase($sformatf("forwarding: slice %0d, every way through every in-flight entry", s));
      end
    endtask

    // Page fills need no event credits, so a run of them to one fine set
    // waits in the slice queue and issues as fast as the set spacing lets
    // it. The pages lie in different coarse sets, so only the fine set is
    // shared. A second pass uses the complement of the set and the tags.
    static task queued_fills();
      lpn_t pages [$];
      bit [21:0] tag;
      int set;
      for (int s = 0; s < SLICES; s++) begin
        tag = 22'(random64());
        for (int pass = 0; pass < 2; pass++) begin
          if (pass == 0 || !fine_set_empty(s, set ^ 8'hFF)) begin
            set = empty_fine_set(s);
          end else begin
            set = set ^ 8'hFF;
          end
          pages.delete();
          for (int w = 0; w < 4; w++) begin
            pages.push_back(lpn_at(s, set, pass ? ~(tag + 22'(w)) : tag + 22'(w)));
            push_page_fill(pages[w], w);
          end
          settle(20);
          lookup_pages(pages);
        end
        phase($sformatf("queued fills: slice %0d, four page fills of one fine set twice", s));
      end
    endtask

    // An update, a page fill and an update of three pages of one span with
    // an extent, so that they share only the coarse set, queued back to back
    // in the slice behind lookups of the other half of the coarse sets. The
    // number of lookups varies, so the requests take every queue slot.
    static task queued_coarse();
      span_t span;
      span_t other;
      int page;
      int set;
      for (int s = 0; s < SLICES; s++) begin
        for (int half = 0; half < 2; half++) begin
          set = 128 * half + random_below(128);
          span = span_at(s, set, 16'h5C00 + 16'(2 * s + half));
          other = span_at(s, set ^ 8'h80, 16'h5D00);
          push_extent_fill(span);
          settle(20);
          page = 0;
          for (int round = 0; round < 8; round++) begin
            for (int i = 0; i < round % 4; i++) begin
              push_lookup(lpn_of(other, random_below(64)), i);
            end
            push_update(lpn_of(span, page), fresh_ppa(), round % 4);
            push_page_fill(lpn_of(span, page + 1), round % 4 + 1);
            push_update(lpn_of(span, page + 2), fresh_ppa(), round % 4 + 2);
            page += 3;
            wait_requests();
          end
          settle(20);
          lookup_span(span);
          settle(20);
        end
        phase($sformatf("queued coarse: slice %0d, read-modify-writes of one coarse set behind lookups", s));
      end
    endtask

    static task ordering_dropped_fill();
      lpn_t p;
      lpn_t q;
      phase("ordering: a page fill of a page in the fine tier is dropped and stops answering, once in each entry");
      p = lpn_at(0, 'h65, 22'h13000);
      push_update(p, fresh_ppa());
      settle();
      for (int entry = 0; entry < INFLIGHT_MAX; entry++) begin
        push_stale_fill(p, fresh_ppa());
        for (int i = 1; i <= 24; i++) begin
          push_lookup(p, i, LATENCY_ANY, i >= DROP_DECIDED);
        end
        settle(8);
      end
      lookup_pages('{p});

      phase("ordering: a page fill of a page in the in-flight buffer is dropped");
      q = lpn_at(1, 'h66, 22'h13001);
      push_update(q, fresh_ppa());
      push_stale_fill(q, fresh_ppa(), 1);
      for (int i = 2; i <= 24; i++) begin
        push_lookup(q, i, LATENCY_ANY, i >= DROP_DECIDED + 1);
      end
      settle();
      lookup_pages('{q});

      phase("ordering: a page fill of a page held nowhere is written");
      q = lpn_at(1, 'h67, 22'h13002);
      push_page_fill(q);
      push_lookup(q, 1);
      settle();
      lookup_pages('{q});
    endtask

    // Disturb every SRAM read of one row with a stuck bit at the position of
    // the coarse valid bit while an update passes whose coarse set is that
    // row and holds no extent. Its write-back must leave the coarse macro
    // alone, so no extent is left behind once the fault is gone.
    static task ordering_write_enables();
      int set;
      int page;
      lpn_t lpn;
      span_t phantom;
      phase("ordering: a write-back writes only the macros that its update changed");
      set = random_below(256);
      for (int attempt = 0; attempt < 64 && model.coarse[2][set] != '0; attempt++) begin
        set = random_below(256);
      end
      page = ((set & 3) * 64 == set) ? 1 : 0;
      lpn = lpn_of(span_at(2, set, 16'h7C01), page);
      phantom = span_at(2, set, 16'h0000);
      l2p_fault_pkg::ram_fault_addr = set;
      l2p_fault_pkg::ram_fault_bit = 114;
      l2p_fault_pkg::ram_fault_value = 1'b1;
      l2p_fault_pkg::ram_fault_on = 1'b1;
      push_update(lpn, fresh_ppa());
      wait_writes();
      wait_cycles(20);
      l2p_fault_pkg::ram_fault_on = 1'b0;
      settle(20);
      lookup_pages('{lpn, lpn_of(phantom, 5), lpn_of(phantom, 40)});
    endtask

    static task ordering_tracker();
      span_t first;
      span_t second;
      span_t third;
      ppa_t base;
      ppa_t other_base;

      phase("ordering: tracker, two spans interleaved in different rows");
      mark_events();
      first = span_at(0, 'h71, 16'h2000);
      second = span_at(0, 'h72, 16'h2000);
      base = fresh_ppa();
      other_base = fresh_ppa();
      for (int k = 0; k < 64; k++) begin
        push_update(lpn_of(first, k), base + 34'(k));
        push_update(lpn_of(second, k), other_base + 34'(k));
      end
      settle();
      expect_events(2, 0, "after two interleaved spans");
      lookup_span(first);
      settle();

      phase("ordering: tracker, another span's updates in the same row leave it alone");
      first = span_at(1, 'h73, 16'h2001);
      second = span_at(1, 'hF3, 16'h2001);
      base = fresh_ppa();
      for (int k = 0; k < 64; k++) begin
        push_update(lpn_of(first, k), base + 34'(k));
        if (k % 8 == 3) begin
          push_update(lpn_of(second, 1 + k / 8), fresh_ppa());
        end
      end
      settle();
      expect_events(3, 0, "after a span with another in its row");

      phase("ordering: tracker, page 0 of another span in the row takes it over");
      first = span_at(1, 'h74, 16'h2002);
      second = span_at(1, 'h74, 16'h2003);
      base = fresh_ppa();
      push_span_run(first, base, 0, 30);
      push_update(lpn_of(second, 0), fresh_ppa());
      push_span_run(first, base, 31, 63);
      settle();
      expect_events(3, 0, "after a row taken over");

      phase("ordering: tracker, a restart at page 0");
      first = span_at(2, 'h75, 16'h2004);
      push_span_run(first, fresh_ppa(), 0, 20);
      base = fresh_ppa();
      push_span_run(first, base);
      settle();
      expect_events(4, 0, "after a restart");
      lookup_span(first);
      settle();

      phase("ordering: tracker, skipped page, wrong address and repeated page");
      first = span_at(3, 'h76, 16'h2005);
      base = fresh_ppa();
      push_span_run(first, base, 0, 10);
      push_span_run(first, base, 12, 63);
      second = span_at(3, 'h77, 16'h2005);
      push_span_run(second, base, 0, 10);
      push_update(lpn_of(second, 11), base + 34'd12);
      push_span_run(second, base, 12, 63);
      third = span_at(3, 'h78, 16'h2005);
      push_span_run(third, base, 0, 5);
      push_span_run(third, base, 5, 63);
      settle();
      expect_events(4, 0, "after broken sequences");

      phase("ordering: tracker, promote_en clear");
      set_ctrl(32'h0);
      first = span_at(0, 'h79, 16'h2006);
      push_span_run(first, fresh_ppa());
      second = span_at(0, 'h7A, 16'h2006);
      base = fresh_ppa();
      settle();
      set_ctrl(32'h1);
      push_span_run(second, base, 0, 31);
      settle();
      set_ctrl(32'h0);
      push_span_run(second, base, 32, 40);
      settle();
      set_ctrl(32'h1);
      push_span_run(second, base, 32, 63);
      settle();

      // Pages 32 to 40 taken with promote_en clear break the run, even at
      // their expected addresses, so the second span is never promoted
      expect_events(4, 0, "after promote_en cleared and set");
    endtask

    static task ordering_events();
      span_t span;
      span_t other;
      phase("ordering: a promotion held on promo_ready keeps the later demotion of its span behind it");
      span = span_at(2, 'h81, 16'h3000);
      other = span_at(2, 'h81, 16'h3001);
      hold_promo_low = 1'b1;
      push_span_run(span, fresh_ppa());
      wait_requests();
      wait_cycles(60);
      push_extent_fill(other);
      wait_requests();
      for (int i = 0; i < 150; i++) begin
        @(step_done);
        if (demo_valid) begin
          fail("demotion offered while the promotion before it waits");
          break;
        end
      end
      if (!promo_valid) begin
        fail("promotion not offered while promo_ready is held low");
      end
      hold_promo_low = 1'b0;
      settle();

      phase("ordering: a demotion held on demo_ready keeps the later promotion behind it");
      hold_demo_low = 1'b1;
      push_span_run(span, fresh_ppa());
      wait_requests();
      for (int i = 0; i < 100; i++) begin
        @(step_done);
        if (promo_valid) begin
          fail("promotion offered while the demotion before it waits");
          break;
        end
      end
      hold_demo_low = 1'b0;
      settle();
    endtask

    // Two promotions that each evict another span's extent at consecutive
    // read-modify-writes, so that four events of one slice wait at once
    static task ordering_double_events();
      span_t first;
      span_t second;
      ppa_t first_base;
      ppa_t second_base;
      phase("ordering: two promotions with evictions at consecutive read-modify-writes");
      mark_events();
      first = span_at(3, 'hB4, 16'h3100);
      second = span_at(3, 'hB5, 16'h3101);
      push_extent_fill(span_at(3, 'hB4, 16'h3102));
      push_extent_fill(span_at(3, 'hB5, 16'h3103), 1);
      settle(20);
      first_base = fresh_ppa();
      second_base = fresh_ppa();
      for (int k = 0; k < 63; k++) begin
        push_update(lpn_of(first, k), first_base + 34'(k));
        push_update(lpn_of(second, k), second_base + 34'(k));
      end
      settle(20);
      push_update(lpn_of(first, 63), first_base + 34'd63);
      push_update(lpn_of(second, 63), second_base + 34'd63, 1);
      settle();
      expect_events(2, 2, "after two promotions at consecutive read-modify-writes");
      lookup_span(first);
      lookup_span(second);
      settle();
    endtask

    static task ordering_review();
      lpn_t p;
      lpn_t q;
      span_t span;
      int held;
      bit accepted_while_held;
      phase("ordering: review case (a), update of another page of the fine set two cycles later");
      p = lpn_at(1, 'h91, 22'h14000);
      q = lpn_at(1, 'h91, 22'h14001);
      push_update(p, fresh_ppa());
      push_lookup(p, 1);
      push_update(q, fresh_ppa(), 2);
      for (int i = 3; i < 40; i++) begin
        push_lookup(p, i);
      end
      settle();
      lookup_pages('{p, q});

      phase("ordering: review case (c), a lookup waiting for response space holds back a later fill");
      hold_rsp_low = 1'b1;
      for (int i = 0; i < 60; i++) begin
        push_lookup(lpn_at(3, random_below(256), 22'h15100 + 22'(i)));
      end
      wait_cycles(120);
      if (lookup_req_ready) begin
        fail("lookup_req_ready high with the response port held for 120 cycles");
      end
      push_page_fill(lpn_at(3, 'h92, 22'h15200));
      push_page_fill(lpn_at(3, 'h93, 22'h15201));
      held = 0;
      accepted_while_held = 1'b0;
      for (int i = 0; i < 150; i++) begin
        @(step_done);
        if (i >= 100 && fill_ready) begin
          accepted_while_held = 1'b1;
        end
        if (!fill_ready) begin
          held++;
        end
      end
      if (accepted_while_held || fill_queue.size() + int'(fill_valid) == 0) begin
        fail("fill_ready high while a lookup ahead of the fill waits for response space");
      end
      $display("review case (c): fill_ready low for %0d of 150 cycles with lookup_rsp_ready low", held);
      hold_rsp_low = 1'b0;
      settle();

      phase("ordering: review case (b) runs with the extent window cases");
      span = span_at(0, 'h94, 16'h1500);
      push_extent_fill(span);
      for (int i = 1; i < 64; i++) begin
        push_lookup(lpn_at(0, random_below(256), 22'h15300 + 22'(i)), i);
      end
      push_lookup(lpn_of(span, 0), 64);
      push_lookup(lpn_of(span, 63), 65);
      settle();
    endtask

    // An older entry of page 63 must not answer once a promoted extent is
    // evicted, so the promoting update writes its page entry too
    static task ordering_page_63();
      span_t span;
      span_t other;
      ppa_t base;
      phase("ordering: page 63 of a promoted span after its extent is evicted");
      span = span_at(0, 'h95, 16'h1600);
      other = span_at(0, 'h95, 16'h1601);
      push_update(lpn_of(span, 63), fresh_ppa());
      settle();
      base = fresh_ppa();
      push_span_run(span, base);
      settle();
      push_lookup(lpn_of(span, 63));
      settle();
      push_extent_fill(other);
      settle();
      push_lookup(lpn_of(span, 62));
      push_lookup(lpn_of(span, 63), 1);
      settle();
    endtask

    static task test_ordering();
      ordering_same_edge();
      ordering_after_update();
      ordering_sets();
      ordering_extent_window();
      ordering_dropped_fill();
      ordering_write_enables();
      ordering_tracker();
      ordering_events();
      ordering_double_events();
      ordering_review();
      ordering_page_63();
    endtask

    // Directed cases of resets and promote_en

    // Look up one page on a quiet engine and check its answer by value
    static task lookup_expect(lpn_t lpn, bit [1:0] result, ppa_t ppa, string when);
      answer_t want;
      want.result = result;
      want.ppa = ppa;
      watch_armed = 1'b1;
      watch_lpn = lpn;
      watch_seen = 1'b0;
      push_lookup(lpn);
      settle();
      watch_armed = 1'b0;
      if (!watch_seen) begin
        fail($sformatf("%s: lookup %08h was never answered", when, lpn));
      end else if (watch_answer != want) begin
        fail($sformatf("%s: lookup %08h returned %s, expected %s", when, lpn, answer_text(watch_answer),
                       answer_text(want)));
      end else begin
        note($sformatf("%s: lookup %08h returned %s", when, lpn, answer_text(watch_answer)));
      end
    endtask

    // Write CTRL on a quiet engine and give the synchronizer 10 cycles
    static task write_ctrl_quiet(bit [31:0] value);
      apb_write(REG_CTRL, value);
      wait_cycles(10);
      model.promote_en = value[0];
    endtask

    // Break a span's run with an update taken while promote_en is clear
    static task test_promote_toggle();
      span_t span;
      span_t other;
      ppa_t base;
      ppa_t moved;

      span = 26'h11B_93D0;
      base = 34'h0_CC2A_701A;
      moved = 34'h0_CC2A_8024;
      mark_events();

      phase($sformatf("promote_toggle: span %07h pages 0 to 31 from %09h with promote_en set", span, base));
      push_span_run(span, base, 0, 31);
      wait_requests();
      wait_cycles(100);

      phase($sformatf("promote_toggle: promote_en cleared, page 10 moved to %09h", moved));
      write_ctrl_quiet(32'h0);
      push_update(lpn_of(span, 10), moved);
      wait_requests();
      wait_cycles(100);

      phase("promote_toggle: promote_en set again, pages 32 to 63 in order");
      write_ctrl_quiet(32'h1);
      push_span_run(span, base, 32, 63);
      wait_requests();
      wait_cycles(100);

      phase("promote_toggle: page 10 returns its newest mapping");
      lookup_expect(lpn_of(span, 10), RESULT_PAGE, moved, "promote_toggle");
      expect_events(0, 0, "after a run broken while promote_en was clear");

      span = 26'h11B_9455;
      base = 34'h0_CC2B_1040;
      moved = 34'h0_CC2B_3003;
      mark_events();

      phase($sformatf("promote_toggle: span %07h pages 0 to 40, then page 3 moved with promote_en clear", span));
      push_span_run(span, base, 0, 40);
      wait_requests();
      wait_cycles(100);
      write_ctrl_quiet(32'h0);
      push_update(lpn_of(span, 3), moved);
      wait_requests();
      wait_cycles(100);

      // Pulse presetn away from the pclk edges that the pready check samples
      phase("promote_toggle: presetn returns CTRL to its reset value, pages 41 to 63 in order");
      @(negedge pclk);
      #(2ns);
      presetn = 1'b0;
      repeat (4) @(negedge pclk);
      #(2ns);
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
      apb_expect(REG_CTRL, CTRL_RESET, "CTRL after presetn");
      wait_cycles(10);
      model.promote_en = 1'b1;
      push_span_run(span, base, 41, 63);
      wait_requests();
      wait_cycles(100);

      phase("promote_toggle: page 3 returns its newest mapping after presetn");
      lookup_expect(lpn_of(span, 3), RESULT_PAGE, moved, "promote_toggle after presetn");
      lookup_span(span);
      settle();
      expect_events(0, 0, "after a run broken before presetn");

      // The other span shares the tracker row but not its tag
      span = span_at(2, 'h3C, 16'h46E5);
      other = span_at(2, 'hBC, 16'h46E5);
      base = 34'h0_CC2C_2000;
      mark_events();

      phase($sformatf("promote_toggle: span %07h pages 0 to 31, then page 0 of %07h with promote_en clear", span, other));
      push_span_run(span, base, 0, 31);
      wait_requests();
      wait_cycles(100);
      write_ctrl_quiet(32'h0);
      push_update(lpn_of(other, 0), 34'h0_CC2C_5000);
      wait_requests();
      wait_cycles(100);

      phase("promote_toggle: promote_en set again, pages 32 to 63 complete the run");
      write_ctrl_quiet(32'h1);
      push_span_run(span, base, 32, 63);
      wait_requests();
      wait_cycles(100);
      lookup_span(span);
      settle();
      expect_events(1, 0, "after another span's page 0 in the row with promote_en clear");

      span = span_at(3, 'h5A, 16'h46E6);
      base = 34'h0_CC2D_1000;
      mark_events();

      phase($sformatf("promote_toggle: span %07h pages 0 to 31, pages 32 to 40 in order with promote_en clear", span));
      push_span_run(span, base, 0, 31);
      wait_requests();
      wait_cycles(100);
      write_ctrl_quiet(32'h0);
      push_span_run(span, base, 32, 40);
      wait_requests();
      wait_cycles(100);

      phase("promote_toggle: promote_en set again, pages 41 to 63 leave the span unpromoted");
      write_ctrl_quiet(32'h1);
      push_span_run(span, base, 41, 63);
      wait_requests();
      wait_cycles(100);
      lookup_span(span);
      settle();
      expect_events(0, 0, "after a run continued in order while promote_en was clear");
    endtask

    static task set_tck_period(real period);
      @(negedge tck);
      tck_half_ns = period / 2.0;
    endtask

    // Check that a run request which met rst_n starts nothing after the release
    static task expect_no_mbist_run(string when);
      bit [STATUS_BITS-1:0] status;
      lpn_t pages [SLICES];
      wait_engine_ready();
      if (lookup_req_ready && update_ready && fill_ready) begin
        note($sformatf("%s: request readies high %0d cycles after the release", when, ready_edge[0] - release_edge));
        touch_every_slice(pages);
      end else begin
        fail($sformatf("%s: request readies %b still low %0d cycles after the release", when,
                       {fill_ready, update_ready, lookup_req_ready}, cycle - release_edge));
      end

      // Read the result only once a run from the release would have finished
      while (cycle < release_edge + longint'(MBIST_LIMIT)) begin
        @(step_done);
      end
      read_mbist_status(status);
      if (status != '0) begin
        fail($sformatf("%s: MBIST_STATUS reads done %b fail %b cycles %0d, expected all zeros", when, status[0],
                       status[1], int'(status[261:250])));
      end else begin
        note($sformatf("%s: MBIST_STATUS reads all zeros", when));
      end
    endtask

    // Raise MBIST_RUN in Update-DR and assert rst_n 1 ns after that tck edge
    static task mbist_update_meets_reset(real tck_period, int hold);
      bit unused;
      string when;
      when = $sformatf("tck %0.0f ns, rst_n held %0d cycles", tck_period, hold);
      phase($sformatf("mbist_reset_race: rst_n 1 ns after the Update-DR edge of MBIST_RUN, %s", when));
      set_tck_period(tck_period);
      tap_load(IR_MBIST_RUN);

      // Shift a 1 and stop in Update-DR
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b1, 1'b1, unused);
      tap_cycle(1'b1, 1'b0, unused);

      // Assert rst_n just after the falling edge that raises the request
      @(negedge tck);
      tms = 1'b0;
      #(1ns);
      rst_n = 1'b0;
      @(posedge tck);
      wait_cycles(hold);
      release_engine_reset();
      expect_no_mbist_run(when);
    endtask

    // Load MBIST_RUN with 1 while rst_n is held
    static task mbist_run_in_reset(real tck_period, int delay);
      bit [STATUS_BITS-1:0] data;
      string when;
      when = $sformatf("tck %0.0f ns, rst_n released %0d cycles after the scan", tck_period, delay);
      phase($sformatf("mbist_reset_race: MBIST_RUN loaded with 1 while rst_n is held, %s", when));
      set_tck_period(tck_period);
      assert_engine_reset();
      tap_load(IR_MBIST_RUN);
      tap_dr(1, {261'd0, 1'b1}, data);
      wait_cycles(delay);
      release_engine_reset();
      expect_no_mbist_run(when);
    endtask

    // Meet rst_n with MBIST_RUN requests, then run MBIST normally
    static task test_mbist_reset_race();
      bit [STATUS_BITS-1:0] status;
      lpn_t pages [SLICES];
      mbist_update_meets_reset(20.0, 50);
      mbist_update_meets_reset(40.0, 250);
      mbist_run_in_reset(40.0, 20);
      mbist_run_in_reset(20.0, 2000);

      phase("mbist_reset_race: a later MBIST_RUN gives a clean run of the usual length");
      start_mbist();
      poll_mbist(status);
      expect_mbist_clean(status, "after the requests that met rst_n");
      expect_mbist_cycles(status);
      note($sformatf("mbist_reset_race: clean run in %0d cycles", int'(status[261:250])));
      engine_reset_pulse();
      touch_every_slice(pages);
    endtask

    // Wait for the snapshot handshake to end and check every snapshot for zero
    static task expect_snapshot_cleared(string when);
      bit [31:0] value;
      int reads;
      int nonzero;
      reads = 0;
      do begin
        apb_read(REG_STATUS, value);
        reads++;
      end while (value[1] && reads < 20);
      if (value[1]) begin
        fail($sformatf("%s: STATUS.snapshot_busy still reads 1 after %0d reads", when, reads));
      end else begin
        note($sformatf("%s: STATUS.snapshot_busy reads 0 at read %0d", when, reads));
      end
      nonzero = 0;
      for (bit [11:0] address = REG_LOOKUPS; address <= REG_ECC_LAST; address += 12'd4) begin
        apb_read(address, value);
        if (value != 32'h0) begin
          fail($sformatf("%s: %s reads %08h, expected zero", when, counter_name(address), value));
          nonzero++;
        end
      end
      if (nonzero == 0) begin
        note($sformatf("%s: every snapshot register reads zero", when));
      end
    endtask

    // Meet rst_n with SNAPSHOT requests
    static task test_snapshot_reset_race();
      lpn_t pages [SLICES];

      phase("snapshot_reset_race: a snapshot of nonzero counters");
      touch_every_slice(pages);
      check_counters();

      for (int offset = 1; offset <= 2; offset++) begin
        phase($sformatf("snapshot_reset_race: rst_n asserted %0d ns after the SNAPSHOT write completes", offset));
        apb_write(REG_SNAPSHOT, 32'h1);
        #((offset - 1) * 1ns);
        rst_n = 1'b0;
        wait_cycles(40);
        release_engine_reset();
        wait_engine_ready();
        expect_snapshot_cleared($sformatf("rst_n %0d ns after the write", offset));
        touch_every_slice(pages);
        check_counters();
      end

      phase("snapshot_reset_race: SNAPSHOT written while rst_n is held");
      assert_engine_reset();
      wait_cycles(10);
      apb_write(REG_SNAPSHOT, 32'h1);
      wait_cycles(50);
      release_engine_reset();
      wait_engine_ready();
      expect_snapshot_cleared("SNAPSHOT written during rst_n");
      touch_every_slice(pages);
      check_counters();
    endtask

  endclass

  // Step at the falling edge of clk, where every output of the clk ports is
  // stable. Each step commits the transfers of the edge just passed and sets
  // up the next edge, so requests and checks never race the design.

  always @(negedge clk) begin
    if (model != null) begin
      testbench::step();
    end
    -> step_done;
  end

  // APB

  // Count pclk edges since presetn was released
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pclk_since_release <= 0;
    end else if (pclk_since_release < 3) begin
      pclk_since_release <= pclk_since_release + 1;
    end
  end

  // Hold pready low through presetn and until the third edge after it
  always @(negedge pclk) begin
    if (apb_armed && !presetn && apb_pready) begin
      testbench::fail("apb_pready is high while presetn is asserted");
    end
    if (apb_armed && presetn && (apb_pready != (pclk_since_release >= 3))) begin
      testbench::fail($sformatf("apb_pready is %b %0d pclk edges after presetn was released", apb_pready,
                                pclk_since_release));
    end
  end

  // Main

  initial begin : main
    string test_list [$];
    int    name_start;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // Split a comma-separated list of tests, run one after another
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        test_list.push_back(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(testbench::random64());
    model = new();
    for (int r = 0; r < 3; r++) begin
      result_seen[r] = 0;
      ready_seen[r] = 1'b0;
      ready_edge[r] = 0;
      first_access_done[r] = 1'b0;
    end
    $display("l2p_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    testbench::run_clocks();

    // Stop a run that hangs
    fork
      begin
        #(watchdog_ns * 1ns);
        $display("ERROR: watchdog expired after %0d ns in test %s", watchdog_ns, test_name);
        $display("BENCH FAIL test=%s: watchdog", test_name);
        $finish;
      end
    join_none

    testbench::phase("power-on reset");
    testbench::power_on(test_list[0] != "regs");
    testbench::phase("engine ready");

    foreach (test_list[t]) begin
      case (test_list[t])
        "workload": testbench::test_workload();
        "latency": testbench::test_latency();
        "mbist": testbench::test_mbist();
        "mbist_fault": testbench::test_mbist_fault();
        "burst": testbench::test_burst();
        "ecc": testbench::test_ecc();
        "backpressure": testbench::test_backpressure(6000);
        "resets": testbench::test_resets();
        "regs": testbench::test_regs();
        "ordering": testbench::test_ordering();
        "random": testbench::test_random(6000);
        "promote_toggle": testbench::test_promote_toggle();
        "mbist_reset_race": testbench::test_mbist_reset_race();
        "snapshot_reset_race": testbench::test_snapshot_reset_race();
        default: testbench::fail($sformatf("unknown test %s", test_list[t]));
      endcase
    end

    testbench::phase("final drain and counters");
    testbench::drain();
    testbench::check_counters();
    $display("SUMMARY test=%s seed=%0d cycles=%0d lookups=%0d responses=%0d alternatives=%0d updates=%0d fills=%0d dropped=%0d promotions=%0d demotions=%0d errors=%0d",
             test_name, seed, cycle, total_lookups, total_responses, total_alternatives, total_updates, total_fills,
             total_dropped, total_promotions, total_demotions, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
