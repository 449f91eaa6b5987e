// Span tracker

module l2p_span_tracker
  import l2p_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read,
  input  logic        update,
  input  logic [6:0]  row,
  input  logic [16:0] tag,
  input  logic [5:0]  page,
  input  logic [33:0] ppa,
  input  logic [33:0] ppa_next,
  input  logic        promote_en,

  input  logic        bist_sel,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_capture,
  output logic [63:0] bist_rdata,

  output logic        req_mark_valid,
  output logic        req_mark_promote
);

  logic [63:0]  rdata;
  logic         write;
  logic [63:0]  write_data;

  // Update under decision, loaded while it waits in the input register
  logic         stage_update;
  logic         stage_enabled;
  logic [6:0]   stage_row;
  logic [16:0]  stage_tag;
  logic [5:0]   stage_page;
  logic         stage_first;
  logic         stage_last;
  logic [33:0]  stage_ppa;
  logic [33:0]  stage_ppa_next;
  logic         stage_clk;

  l2p_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (read),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_row <= row;
    stage_tag <= tag;
    stage_page <= page;
    stage_first <= (page == 6'd0);
    stage_last <= (page == 6'd63);
    stage_ppa <= ppa;
    stage_ppa_next <= ppa_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_update <= 1'b0;
      stage_enabled <= 1'b0;
    end else begin
      stage_update <= update;
      stage_enabled <= update && promote_en;
    end
  end

  // Read the row of the waiting update at the edge that pushes it
  l2p_rf_128x64 u_rf (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (read),
    .raddr      (row),
    .wen        (write),
    .waddr      (stage_row),
    .wdata      (write_data),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .rdata      (rdata)
  );

  // Take the row written at the read's own edge in place of the macro's old
  // contents. The hit is decided a cycle ahead, so the loop starts at flops.
  tracker_row_t bypass_entry;
  tracker_row_t current;
  tracker_row_t written;
  logic         bypass_hit;
  logic         span_match;
  logic         expected;
  logic         promote;
  logic         bypass_clk;

  assign current = bypass_hit ? bypass_entry : tracker_row_t'(rdata[57:0]);

  // Compare and advance, the one-cycle loop through the bypass
  assign span_match = current.valid && (current.tag == stage_tag);
  assign expected = (current.next_page == stage_page) && (current.next_ppa == stage_ppa);
  assign write = stage_update && ((stage_enabled && stage_first) || span_match);
  assign promote = stage_enabled && span_match && expected && stage_last;

  // Start on page 0, advance on the expected page, else clear. Only the
  // valid bit depends on the compare, and a cleared row keeps stale fields.
  // An update taken with promote_en clear still clears its span's row, so
  // that a run which it broke cannot complete later.
  assign written.valid = stage_enabled && (stage_first || (span_match && expected && !stage_last));
  assign written.tag = stage_tag;
  assign written.next_page = stage_page + 6'd1;
  assign written.next_ppa = stage_ppa_next;
  assign write_data = {6'd0, written};

  l2p_clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (stage_update),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_entry <= written;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_hit <= 1'b0;
      req_mark_valid <= 1'b0;
      req_mark_promote <= 1'b0;
    end else begin
      bypass_hit <= write && (row == stage_row);
      req_mark_valid <= stage_update;
      req_mark_promote <= promote;
    end
  end

  // Capture read data for the march compare
  logic capture_clk;

  l2p_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (bist_capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bist_rdata <= rdata;
  end

endmodule
