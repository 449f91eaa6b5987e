// MBIST sequencer and tracker sweep

module l2p_mbist_sequencer
  import l2p_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      run_request,
  output logic                      run_acknowledge,
  output logic                      locked,

  output logic                      mbist_start,
  input  logic [3:0]                mbist_done,
  input  logic [3:0][2:0]           mbist_fail,
  input  logic [3:0][23:0]          mbist_fail_addr,
  input  logic [3:0][20:0]          mbist_fail_bit,

  output logic                      sweep_done,
  output logic                      tracker_bist_sel,
  output logic                      tracker_ren,
  output logic [6:0]                tracker_raddr,
  output logic                      tracker_wen,
  output logic [6:0]                tracker_waddr,
  output logic [63:0]               tracker_wdata,
  output logic                      tracker_capture,
  input  logic [3:0][63:0]          tracker_rdata,

  output logic [MBIST_STATUS_W-1:0] status
);

  // Start on the rising edge of the synchronized request. The TAP holds its
  // request through rst_n, so a request must be seen low after the release
  // before it can start a run; the acknowledge still follows it.
  logic request_sync;
  logic request_seen_low;
  logic start;

  l2p_sync u_request_sync (
    .clk (clk),
    .d   (run_request),
    .q   (request_sync)
  );

  assign start = request_sync && !run_acknowledge && request_seen_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_acknowledge <= 1'b0;
      request_seen_low <= 1'b0;
      mbist_start <= 1'b0;
      locked <= 1'b0;
    end else begin
      run_acknowledge <= request_sync;
      if (!request_sync) begin
        request_seen_low <= 1'b1;
      end
      mbist_start <= start;
      if (start) begin
        locked <= 1'b1;
      end
    end
  end

  // March C- on the four trackers
  logic        march_ce;
  logic        march_we;
  logic [6:0]  march_addr;
  logic [63:0] march_wdata;
  logic        march_done;
  logic [3:0]  march_fail;
  logic [27:0] march_fail_addr;
  logic [23:0] march_fail_bit;
  logic        unused_march_active;

  l2p_march #(
    .ADDR_W   (7),
    .DATA_W   (64),
    .N_MACROS (4)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mbist_start),
    .active    (unused_march_active),
    .ce        (march_ce),
    .we        (march_we),
    .addr      (march_addr),
    .wdata     (march_wdata),
    .rdata     (tracker_rdata),
    .done      (march_done),
    .fail      (march_fail),
    .fail_addr (march_fail_addr),
    .fail_bit  (march_fail_bit)
  );

  // Sweep the tracker rows to zero after reset, through the BIST port so
  // that the tracker loop carries no sweep select
  logic       sweeping;
  logic [6:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        sweeping <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  assign tracker_bist_sel = sweeping || locked;
  assign tracker_ren = locked && march_ce && !march_we;
  assign tracker_raddr = march_addr;
  assign tracker_wen = locked ? (march_ce && march_we) : sweeping;
  assign tracker_waddr = locked ? march_addr : sweep_row;
  assign tracker_wdata = march_wdata & {64{locked}};
  assign tracker_capture = locked;

  // Register the slices' held results
  logic [3:0]       slice_done;
  logic [3:0][2:0]  slice_fail;
  logic [3:0][23:0] slice_fail_addr;
  logic [3:0][20:0] slice_fail_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done <= '0;
      slice_fail <= '0;
      slice_fail_addr <= '0;
      slice_fail_bit <= '0;
    end else begin
      slice_done <= mbist_done;
      slice_fail <= mbist_fail;
      slice_fail_addr <= mbist_fail_addr;
      slice_fail_bit <= mbist_fail_bit;
    end
  end

  // Wait for every engine to drop its old done and raise it again
  logic [4:0]  engine_done;
  logic [4:0]  armed;
  logic        running;
  logic        done;
  logic        failed;
  logic [11:0] cycles;

  assign engine_done = {march_done, slice_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
      running <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      cycles <= '0;
    end else if (start) begin
      armed <= '0;
      running <= 1'b1;
      done <= 1'b0;
      failed <= 1'b0;
      cycles <= '0;
    end else if (running) begin
      armed <= armed | ~engine_done;
      if (&(armed & engine_done)) begin
        running <= 1'b0;
        done <= 1'b1;
        failed <= (|slice_fail) || (|march_fail);
      end
      if (cycles != 12'hFFF) begin
        cycles <= cycles + 12'd1;
      end
    end
  end

  // Lay out MBIST_STATUS
  assign status[0] = done;
  assign status[1] = failed;

  for (genvar s = 0; s < 4; s++) begin : g_slice_status
    for (genvar m = 0; m < 3; m++) begin : g_macro
      assign status[2 + 48 * s + 16 * m] = slice_fail[s][m];
      assign status[3 + 48 * s + 16 * m +: 8] = slice_fail_addr[s][8 * m +: 8];
      assign status[11 + 48 * s + 16 * m +: 7] = slice_fail_bit[s][7 * m +: 7];
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_tracker_status
    assign status[194 + 14 * t] = march_fail[t];
    assign status[195 + 14 * t +: 7] = march_fail_addr[7 * t +: 7];
    assign status[202 + 14 * t +: 6] = march_fail_bit[6 * t +: 6];
  end

  assign status[261:250] = cycles;

endmodule
