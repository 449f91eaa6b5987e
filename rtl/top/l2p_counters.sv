// Event counters and snapshot

module l2p_counters
  import l2p_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       lookup_accepted,
  input  logic                       update_accepted,
  input  logic                       fill_accepted,
  input  logic                       response_taken,
  input  logic [1:0]                 response_result,
  input  logic                       response_corrected,
  input  logic                       response_uncorrectable,
  input  logic [15:0]                response_tag,
  input  logic [1:0]                 response_slice,
  input  logic                       promotion_taken,
  input  logic                       demotion_taken,

  input  logic                       snapshot_request,
  output logic                       snapshot_acknowledge,
  output logic [SNAPSHOTS-1:0][31:0] snapshot
);

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] count;
  logic                      ecc_last_valid;
  logic [1:0]                ecc_last_slice;
  logic [15:0]               ecc_last_tag;

  assign count_event[COUNTER_LOOKUPS] = lookup_accepted;
  assign count_event[COUNTER_PAGE_HITS] = response_taken && (response_result == 2'd1);
  assign count_event[COUNTER_EXTENT_HITS] = response_taken && (response_result == 2'd2);
  assign count_event[COUNTER_MISSES] = response_taken && (response_result == 2'd0);
  assign count_event[COUNTER_UPDATES] = update_accepted;
  assign count_event[COUNTER_FILLS] = fill_accepted;
  assign count_event[COUNTER_PROMOTIONS] = promotion_taken;
  assign count_event[COUNTER_DEMOTIONS] = demotion_taken;
  assign count_event[COUNTER_ECC_CORRECTED] = response_taken && response_corrected;
  assign count_event[COUNTER_ECC_UNCORRECTABLE] = response_taken && response_uncorrectable;

  // Count each event, wrapping at 2^32, in two halves so that no carry runs
  // the full width. The gate also opens in reset so that the synchronous
  // clear reaches the flops.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic        count_clk;
    logic [15:0] low;
    logic [15:0] high;

    l2p_clock_gate u_gate (
      .clk     (clk),
      .enable  (count_event[i] || !rst_n),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
      end else begin
        low <= low + 16'd1;
        if (&low) begin
          high <= high + 16'd1;
        end
      end
    end

    assign count[i] = {high, low};
  end

  // Keep the last uncorrectable response taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_last_valid <= 1'b0;
      ecc_last_slice <= '0;
      ecc_last_tag <= '0;
    end else if (response_taken && response_uncorrectable) begin
      ecc_last_valid <= 1'b1;
      ecc_last_slice <= response_slice;
      ecc_last_tag <= response_tag;
    end
  end

  // Copy every counter at the first edge after the synchronized request. A
  // request raised before or during rst_n is acknowledged but copies nothing.
  logic request_sync;
  logic request_seen_low;
  logic copy;
  logic snapshot_clk;

  l2p_sync u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  assign copy = request_sync && !snapshot_acknowledge && request_seen_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
      request_seen_low <= 1'b0;
    end else begin
      snapshot_acknowledge <= request_sync;
      if (!request_sync) begin
        request_seen_low <= 1'b1;
      end
    end
  end

  l2p_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (copy || !rst_n),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot[COUNTERS-1:0] <= count;
      snapshot[SNAPSHOT_ECC_LAST] <= {ecc_last_valid, 13'd0, ecc_last_slice, ecc_last_tag};
    end
  end

endmodule
