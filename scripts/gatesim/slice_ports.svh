// l2p_slice ports

  logic        clk = 1'b0;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        rsp_req_credit;
  logic        rsp_valid;
  logic [33:0] rsp_ppa;
  logic [1:0]  rsp_result;
  logic        rsp_ecc_corrected;
  logic        rsp_ecc_uncorrectable;
  logic [15:0] rsp_tag;
  logic        evt_valid;
  logic        evt_kind;
  logic [25:0] evt_span;
  logic [33:0] evt_base;
  logic        evt_reason;
  logic        mbist_done;
  logic [2:0]  mbist_fail;
  logic [23:0] mbist_fail_addr;
  logic [20:0] mbist_fail_bit;

  // Hold the request, credit and MBIST inputs idle
  l2p_slice dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .req_valid             (1'b0),
    .req_kind              (2'd0),
    .req_lpn               (32'd0),
    .req_ppa               (34'd0),
    .req_mask              (64'd0),
    .req_tag               (16'd0),
    .rsp_req_credit        (rsp_req_credit),
    .req_mark_valid        (1'b0),
    .req_mark_promote      (1'b0),
    .req_ecc_flip          (2'd0),
    .rsp_valid             (rsp_valid),
    .rsp_ppa               (rsp_ppa),
    .rsp_result            (rsp_result),
    .rsp_ecc_corrected     (rsp_ecc_corrected),
    .rsp_ecc_uncorrectable (rsp_ecc_uncorrectable),
    .rsp_tag               (rsp_tag),
    .req_rsp_credit        (1'b0),
    .evt_valid             (evt_valid),
    .evt_kind              (evt_kind),
    .evt_span              (evt_span),
    .evt_base              (evt_base),
    .evt_reason            (evt_reason),
    .req_evt_credit        (1'b0),
    .mbist_start           (1'b0),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail),
    .mbist_fail_addr       (mbist_fail_addr),
    .mbist_fail_bit        (mbist_fail_bit),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );
