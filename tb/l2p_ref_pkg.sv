// Peterhead-L2P reference model

package l2p_ref_pkg;

  localparam int SLICES = 4;
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int TRACKER_ROWS = 128;
  localparam int MAX_ANSWERS = 8;

  // A read-modify-write accepted this many counted cycles before a lookup has
  // certainly been written to its macros.
  localparam int WRITE_BOUND = 64;

  localparam bit [1:0] RESULT_MISS = 2'd0;
  localparam bit [1:0] RESULT_PAGE = 2'd1;
  localparam bit [1:0] RESULT_EXTENT = 2'd2;

  localparam bit [1:0] ERROR_NONE = 2'd0;
  localparam bit [1:0] ERROR_CORRECTED = 2'd1;
  localparam bit [1:0] ERROR_UNCORRECTABLE = 2'd2;

  typedef bit [31:0] lpn_t;
  typedef bit [33:0] ppa_t;
  typedef bit [25:0] span_t;

  typedef struct packed {
    bit        valid;
    bit [21:0] tag;
    ppa_t      ppa;
    bit [1:0]  error;
  } way_t;

  typedef way_t [WAYS-1:0] fine_line_t;

  typedef struct packed {
    bit        valid;
    bit [15:0] tag;
    ppa_t      base;
    bit [63:0] mask;
  } extent_t;

  typedef struct packed {
    bit        valid;
    bit [16:0] tag;
    bit [5:0]  page;
    ppa_t      ppa;
  } track_t;

  typedef struct packed {
    bit    demotion;
    span_t span;
    ppa_t  base;
    bit    reason;
  } event_t;

  typedef struct packed {
    bit [1:0] result;
    ppa_t     ppa;
  } answer_t;

  typedef struct {
    longint     stamp;
    bit         writes_page;
    bit         dropped;
    lpn_t       lpn;
    ppa_t       ppa;
    int         fine_set;
    fine_line_t fine_before;
    int         coarse_set;
    extent_t    coarse_before;
  } rmw_t;

  typedef struct {
    answer_t exact;
    answer_t allowed [MAX_ANSWERS];
    int      allowed_count;
    bit      corrected;
    bit      uncorrectable;
  } prediction_t;

  // Fields of an LPN
  function automatic int slice_of(lpn_t lpn);
    return int'(lpn[7:6]);
  endfunction

  function automatic int fine_set_of(lpn_t lpn);
    return int'({lpn[9:8], lpn[5:0]});
  endfunction

  function automatic int coarse_set_of(lpn_t lpn);
    return int'(lpn[15:8]);
  endfunction

  function automatic int tracker_row_of(lpn_t lpn);
    return int'(lpn[14:8]);
  endfunction

  function automatic lpn_t lpn_of(span_t span, int page);
    return {span, 6'(page)};
  endfunction

  function automatic string answer_text(answer_t answer);
    case (answer.result)
      RESULT_MISS: return "miss";
      RESULT_PAGE: return $sformatf("page hit %09h", answer.ppa);
      RESULT_EXTENT: return $sformatf("extent hit %09h", answer.ppa);
      default: return $sformatf("result 3 %09h", answer.ppa);
    endcase
  endfunction

  function automatic string event_text(event_t item);
    if (item.demotion) begin
      return $sformatf("demotion span %07h base %09h reason %0d", item.span, item.base, item.reason);
    end
    return $sformatf("promotion span %07h base %09h", item.span, item.base);
  endfunction

  class l2p_model;

    fine_line_t fine [SLICES][SETS];
    extent_t    coarse [SLICES][SETS];
    track_t     tracker [SLICES][TRACKER_ROWS];
    bit [1:0]   victim [SLICES];
    rmw_t       history [SLICES][$];
    event_t     events [SLICES][$];

    bit         promote_en;
    bit [1:0]   flip;

    int         promotions_made;
    int         demotions_made;

    function new();
      promote_en = 1'b1;
      flip = 2'd0;
      reset();
    endfunction

    // Clear the engine as rst_n does
    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < SETS; i++) begin
          fine[s][i] = '0;
          coarse[s][i] = '0;
        end
        for (int i = 0; i < TRACKER_ROWS; i++) begin
          tracker[s][i] = '0;
        end
        victim[s] = 2'd0;
        history[s].delete();
        events[s].delete();
      end
    endfunction

    // Drop history that is certainly written
    function void prune(int s, longint stamp);
      while (history[s].size() > 0 && stamp - history[s][0].stamp >= WRITE_BOUND) begin
        void'(history[s].pop_front());
      end
    endfunction

    function void log_rmw(int s, longint stamp, bit writes_page, bit dropped, lpn_t lpn, ppa_t ppa,
                          int fine_set, int coarse_set);
      rmw_t entry;
      entry.stamp = stamp;
      entry.writes_page = writes_page;
      entry.dropped = dropped;
      entry.lpn = lpn;
      entry.ppa = ppa;
      entry.fine_set = fine_set;
      entry.fine_before = (fine_set >= 0) ? fine[s][fine_set] : '0;
      entry.coarse_set = coarse_set;
      entry.coarse_before = (coarse_set >= 0) ? coarse[s][coarse_set] : '0;
      history[s].push_back(entry);
    endfunction

    // Fine tier lookup of one page, ignoring uncorrectable ways
    function int fine_way(int s, lpn_t lpn);
      fine_line_t line;
      line = fine[s][fine_set_of(lpn)];
      for (int w = 0; w < WAYS; w++) begin
        if (line[w].valid && line[w].error != ERROR_UNCORRECTABLE && line[w].tag == lpn[31:10]) begin
          return w;
        end
      end
      return -1;
    endfunction

    function bit in_fine(lpn_t lpn);
      return fine_way(slice_of(lpn), lpn) >= 0;
    endfunction

    // True when a page write of this LPN may still be in flight
    function bit writer_in_flight(lpn_t lpn, longint stamp);
      int s;
      s = slice_of(lpn);
      foreach (history[s][i]) begin
        if (stamp - history[s][i].stamp < WRITE_BOUND && history[s][i].writes_page && history[s][i].lpn == lpn) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A page fill whose drop depends on the in-flight buffer's timing
    function bit fill_ambiguous(lpn_t lpn, longint stamp);
      return !in_fine(lpn) && writer_in_flight(lpn, stamp);
    endfunction

    function extent_t extent_of(span_t span);
      return coarse[span[1:0]][span[9:2]];
    endfunction

    function bit extent_present(span_t span);
      extent_t item;
      item = extent_of(span);
      return item.valid && item.tag == span[25:10];
    endfunction

    // True when an update leaves the tracker alone whatever promote_en is
    function bit tracker_neutral(lpn_t lpn);
      track_t row;
      row = tracker[slice_of(lpn)][tracker_row_of(lpn)];
      return lpn[5:0] != 6'd0 && !(row.valid && row.tag == lpn[31:15]);
    endfunction

    function track_t tracker_row(lpn_t lpn);
      return tracker[slice_of(lpn)][tracker_row_of(lpn)];
    endfunction

    // Follow one update through the span tracker
    function bit track(lpn_t lpn, ppa_t ppa);
      int s;
      int row;
      track_t entry;
      s = slice_of(lpn);
      row = tracker_row_of(lpn);
      entry = tracker[s][row];

      // Clear the row of the update's own span while promote_en is clear. A
      // run broken by such an update must not complete once it is set again.
      if (!promote_en) begin
        if (entry.valid && entry.tag == lpn[31:15]) begin
          tracker[s][row] = '0;
        end
        return 1'b0;
      end
      if (lpn[5:0] == 6'd0) begin
        entry.valid = 1'b1;
        entry.tag = lpn[31:15];
        entry.page = 6'd1;
        entry.ppa = ppa + 34'd1;
        tracker[s][row] = entry;
        return 1'b0;
      end
      if (!(entry.valid && entry.tag == lpn[31:15])) begin
        return 1'b0;
      end
      if (lpn[5:0] == entry.page && ppa == entry.ppa) begin
        if (entry.page == 6'd63) begin
          tracker[s][row] = '0;
          return 1'b1;
        end
        entry.page = entry.page + 6'd1;
        entry.ppa = entry.ppa + 34'd1;
        tracker[s][row] = entry;
        return 1'b0;
      end
      tracker[s][row] = '0;
      return 1'b0;
    endfunction

    function void raise(int s, bit demotion, span_t span, ppa_t base, bit reason);
      event_t item;
      item.demotion = demotion;
      item.span = span;
      item.base = base;
      item.reason = reason;
      events[s].push_back(item);
      if (demotion) begin
        demotions_made++;
      end else begin
        promotions_made++;
      end
    endfunction

    function span_t span_in_set(int s, int set, bit [15:0] tag);
      return {tag, 8'(set), 2'(s)};
    endfunction

    // Write one page entry into its fine set, as step 2 of an update
    function void write_page(lpn_t lpn, ppa_t ppa);
      int s;
      int set;
      int way;
      fine_line_t line;
      s = slice_of(lpn);
      set = fine_set_of(lpn);
      line = fine[s][set];
      way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (way < 0 && line[w].valid && line[w].error != ERROR_UNCORRECTABLE && line[w].tag == lpn[31:10]) begin
          way = w;
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        if (way < 0 && (!line[w].valid || line[w].error == ERROR_UNCORRECTABLE)) begin
          way = w;
        end
      end
      if (way < 0) begin
        way = int'(victim[s]);
        victim[s] = victim[s] + 2'd1;
      end

      // Re-encode every way of the set
      for (int w = 0; w < WAYS; w++) begin
        if (line[w].error == ERROR_UNCORRECTABLE) begin
          line[w] = '0;
        end else begin
          line[w].error = ERROR_NONE;
        end
      end

      line[way].valid = 1'b1;
      line[way].tag = lpn[31:10];
      line[way].ppa = ppa;
      line[way].error = flip[1] ? ERROR_UNCORRECTABLE : (flip[0] ? ERROR_CORRECTED : ERROR_NONE);
      fine[s][set] = line;
    endfunction

    // Apply an update and return whether the tracker marked it
    function bit apply_update(lpn_t lpn, ppa_t ppa, longint stamp);
      int s;
      int cset;
      bit mark;
      span_t span;
      extent_t item;
      s = slice_of(lpn);
      cset = coarse_set_of(lpn);
      span = lpn[31:6];
      prune(s, stamp);
      mark = track(lpn, ppa);
      item = coarse[s][cset];

      log_rmw(s, stamp, 1'b1, 1'b0, lpn, ppa, fine_set_of(lpn), cset);

      // Install the extent of a completed promotion
      if (mark) begin
        if (item.valid && item.tag != span[25:10]) begin
          raise(s, 1'b1, span_in_set(s, cset, item.tag), item.base, 1'b0);
        end
        item.valid = 1'b1;
        item.tag = span[25:10];
        item.base = ppa - 34'd63;
        item.mask = '0;
        coarse[s][cset] = item;
        raise(s, 1'b0, span, ppa - 34'd63, 1'b0);
        write_page(lpn, ppa);
        return 1'b1;
      end

      // Override the page in an extent of its span
      if (item.valid && item.tag == span[25:10]) begin
        item.mask[lpn[5:0]] = 1'b1;
        if (&item.mask) begin
          raise(s, 1'b1, span, item.base, 1'b1);
          item = '0;
        end
        coarse[s][cset] = item;
      end
      write_page(lpn, ppa);
      return 1'b0;
    endfunction

    // Apply a page fill and return whether it was dropped
    function bit apply_page_fill(lpn_t lpn, ppa_t ppa, longint stamp);
      int s;
      bit dropped;
      s = slice_of(lpn);
      prune(s, stamp);
      dropped = in_fine(lpn) || writer_in_flight(lpn, stamp);
      log_rmw(s, stamp, 1'b1, dropped, lpn, ppa, dropped ? -1 : fine_set_of(lpn), -1);
      if (!dropped) begin
        write_page(lpn, ppa);
      end
      return dropped;
    endfunction

    function void apply_extent_fill(span_t span, ppa_t base, bit [63:0] mask, longint stamp);
      int s;
      int cset;
      extent_t item;
      s = int'(span[1:0]);
      cset = int'(span[9:2]);
      prune(s, stamp);
      log_rmw(s, stamp, 1'b0, 1'b0, '0, '0, -1, cset);
      item = coarse[s][cset];
      if (item.valid && item.tag != span[25:10]) begin
        raise(s, 1'b1, span_in_set(s, cset, item.tag), item.base, 1'b0);
      end
      item.valid = 1'b1;
      item.tag = span[25:10];
      item.base = base;
      item.mask = mask;
      coarse[s][cset] = item;
    endfunction

    // The answer from one macro state and one in-flight match
    function answer_t answer_from(lpn_t lpn, fine_line_t line, extent_t item, bit forward, ppa_t forward_ppa);
      answer_t answer;
      answer = '0;
      if (forward) begin
        answer.result = RESULT_PAGE;
        answer.ppa = forward_ppa;
        return answer;
      end
      if (item.valid && item.tag == lpn[31:16] && !item.mask[lpn[5:0]]) begin
        answer.result = RESULT_EXTENT;
        answer.ppa = item.base + 34'(lpn[5:0]);
        return answer;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (line[w].valid && line[w].error != ERROR_UNCORRECTABLE && line[w].tag == lpn[31:10]) begin
          answer.result = RESULT_PAGE;
          answer.ppa = line[w].ppa;
          return answer;
        end
      end
      return answer;
    endfunction

    function void allow(ref prediction_t prediction, input answer_t answer);
      for (int i = 0; i < prediction.allowed_count; i++) begin
        if (prediction.allowed[i] == answer) begin
          return;
        end
      end
      if (prediction.allowed_count < MAX_ANSWERS) begin
        prediction.allowed[prediction.allowed_count] = answer;
        prediction.allowed_count++;
      end
    endfunction

    // Predict a lookup applied after the requests accepted before it.
    // Write-backs leave in order, so the macros hold the state after some
    // prefix of the recent read-modify-writes and the rest answer from the
    // in-flight buffer. A dropped page fill may answer until its drop is
    // decided.
    function prediction_t predict(lpn_t lpn, longint stamp);
      prediction_t prediction;
      int s;
      int fset;
      int cset;
      fine_line_t line;
      extent_t item;
      bit forward_any;
      bit forward_kept;
      ppa_t ppa_any;
      ppa_t ppa_kept;
      s = slice_of(lpn);
      fset = fine_set_of(lpn);
      cset = coarse_set_of(lpn);
      prune(s, stamp);
      line = fine[s][fset];
      item = coarse[s][cset];

      prediction.allowed_count = 0;
      prediction.exact = answer_from(lpn, line, item, 1'b0, '0);
      prediction.corrected = 1'b0;
      prediction.uncorrectable = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (line[w].error == ERROR_CORRECTED) begin
          prediction.corrected = 1'b1;
        end
        if (line[w].error == ERROR_UNCORRECTABLE) begin
          prediction.uncorrectable = 1'b1;
        end
      end
      allow(prediction, prediction.exact);

      forward_any = 1'b0;
      forward_kept = 1'b0;
      ppa_any = '0;
      ppa_kept = '0;
      for (int i = history[s].size() - 1; i >= 0; i--) begin
        if (history[s][i].fine_set == fset) begin
          line = history[s][i].fine_before;
        end
        if (history[s][i].coarse_set == cset) begin
          item = history[s][i].coarse_before;
        end
        if (history[s][i].writes_page && history[s][i].lpn == lpn) begin
          if (!forward_any) begin
            forward_any = 1'b1;
            ppa_any = history[s][i].ppa;
          end
          if (!forward_kept && !history[s][i].dropped) begin
            forward_kept = 1'b1;
            ppa_kept = history[s][i].ppa;
          end
        end
        allow(prediction, answer_from(lpn, line, item, forward_any, ppa_any));
        allow(prediction, answer_from(lpn, line, item, forward_kept, ppa_kept));
      end
      return prediction;
    endfunction

  endclass

endpackage
