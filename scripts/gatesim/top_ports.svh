// l2p_top ports and reset release

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         lookup_req_ready;
  logic         update_ready;
  logic         fill_ready;
  logic         lookup_rsp_valid;
  logic [63:0]  lookup_rsp_data;
  logic         promo_valid;
  logic [63:0]  promo_data;
  logic         demo_valid;
  logic [63:0]  demo_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Hold the functional inputs idle and accept every output
  l2p_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_req_valid (1'b0),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  (64'd0),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_ready (1'b1),
    .lookup_rsp_data  (lookup_rsp_data),
    .update_valid     (1'b0),
    .update_ready     (update_ready),
    .update_data      (96'd0),
    .fill_valid       (1'b0),
    .fill_ready       (fill_ready),
    .fill_data        (128'd0),
    .promo_valid      (promo_valid),
    .promo_ready      (1'b1),
    .promo_data       (promo_data),
    .demo_valid       (demo_valid),
    .demo_ready       (1'b1),
    .demo_data        (demo_data),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Release rst_n and presetn between clk edges
  task automatic release_resets();
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask
