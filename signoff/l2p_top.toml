# Peterhead-L2P top
include = "signoff/l2p_top.limits.toml"
design = "designs/l2p_top.json"
patience = 4

# The layout judged: the final database, or with -D stage=NAME a routed
# stage's database for a trial of some checks with --only
[vars]
stage = "6_final"

[files]
synth = "build/l2p_top/1_synth.v"
odb = "build/l2p_top/$stage.odb"
gds = "build/l2p_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/l2p_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/l2p_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/l2p_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/l2p_top_mbist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/l2p_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/l2p_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "l2p_slice"
lef = "build/l2p_slice/abstract/l2p_slice.lef"
gds = "build/l2p_slice/6_final.gds"
lib = { slow = "build/l2p_slice/abstract/l2p_slice_slow.lib", typical = "build/l2p_slice/abstract/l2p_slice_typical.lib", fast = "build/l2p_slice/abstract/l2p_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by placement after synthesis. The RTL ties each slice's scan_in low, and the layout joins it to the top's chain through a lockup latch. With scan_en low the slice's scan flops take their functional inputs, so scan_in is held low for the comparison, as the RTL has it"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a chain crosses a clock tree or a partition"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "writable register bits are only CTRL[2:0] and SNAPSHOT[0] (Peterhead-L2P interface, APB registers)"

[[allow]]
what = "unread_input"
names = ["lookup_req_data[48]", "lookup_req_data[49]", "lookup_req_data[50]", "lookup_req_data[51]", "lookup_req_data[52]", "lookup_req_data[53]", "lookup_req_data[54]", "lookup_req_data[55]", "lookup_req_data[56]", "lookup_req_data[57]", "lookup_req_data[58]", "lookup_req_data[59]", "lookup_req_data[60]", "lookup_req_data[61]", "lookup_req_data[62]", "lookup_req_data[63]", "update_data[66]", "update_data[67]", "update_data[68]", "update_data[69]", "update_data[70]", "update_data[71]", "update_data[72]", "update_data[73]", "update_data[74]", "update_data[75]", "update_data[76]", "update_data[77]", "update_data[78]", "update_data[79]", "update_data[80]", "update_data[81]", "update_data[82]", "update_data[83]", "update_data[84]", "update_data[85]", "update_data[86]", "update_data[87]", "update_data[88]", "update_data[89]", "update_data[90]", "update_data[91]", "update_data[92]", "update_data[93]", "update_data[94]", "update_data[95]", "fill_data[124]", "fill_data[125]", "fill_data[126]"]
reason = "reserved request fields that the engine does not read (Peterhead-L2P interface, Lookup request, Update and Fill)"

[[allow]]
what = "constant_output"
names = ["lookup_rsp_data[56]", "lookup_rsp_data[57]", "lookup_rsp_data[58]", "lookup_rsp_data[59]", "lookup_rsp_data[60]", "lookup_rsp_data[61]", "lookup_rsp_data[62]", "lookup_rsp_data[63]", "promo_data[61]", "promo_data[62]", "promo_data[63]", "demo_data[61]", "demo_data[62]", "demo_data[63]"]
reason = "fields that the interface defines as zero (Peterhead-L2P interface, Lookup response and Events)"

[[crossing]]
scheme = "synchroniser"
from = ["engine_ready_reg", "u_apb_regs.ctrl[*]_reg", "u_apb_regs.snapshot_request_reg", "u_counters.snapshot_acknowledge_reg", "u_mbist_sequencer.done_reg", "u_mbist_sequencer.run_acknowledge_reg", "u_tap.mbist_request_reg"]
reason = "single-bit levels and handshake flags between clk, pclk and tck, each taken through a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot[*]_reg"]
to = ["u_apb_regs.apb_prdata[*]_reg"]
reason = "the snapshot is copied in clk only while a request is in flight and then held; APB reads of it follow the synchronized acknowledge, and read zero while STATUS.snapshot_busy is set"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_sequencer.failed_reg", "u_mbist_sequencer.status[*]_reg", "u_mbist_sequencer.u_march.fail[*]_reg", "u_mbist_sequencer.u_march.fail_addr[*]_reg", "u_mbist_sequencer.u_march.fail_bit[*]_reg"]
to = ["u_tap.dr_shift[*]_reg"]
reason = "the sequencer's results are held once it is done, and MBIST_STATUS captures them in tck only after the synchronized done has risen; the register reads zero before"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset of the TAP, asserted and released asynchronously while TMS is held high, so the controller stays in Test-Logic-Reset and no register of the TAP changes at the release"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_end"]
to = ["u_slice*/scan_in*"]
modes = ["func", "capture", "mbist"]
reason = "a chain's hop from the top's pclk segment into a slice, through a lockup latch. Outside shift, scan_en holds the slice's scan flops on their functional inputs, so the hop carries no data; in shift, clk and pclk are one tester clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "with test_mode set the reset synchronizers are bypassed, and the tester drives the reset like a scan input, timed against the clock in shift and held steady through the capture cycles"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_event_queue.g_slice*.u_gate.u_icg", "u_response_return.g_slice*.u_gate.u_icg", "u_event_queue.g_slice*.count*", "u_event_queue.g_slice*.write_pointer*", "u_response_return.g_slice*.count*", "u_response_return.g_slice*.write_pointer*", "u_distributor.g_slice*.u_queue.credit_return_reg"]
modes = ["func", "mbist"]
reason = "each slice's event valid, response valid and request credit are its registers ANDed with the slice's synchronized reset, whose synchronizer clears asynchronously, so an asserted rst_n drops them at once. The release comes through the synchronizer on a clk edge. The registers that take them are held in reset by the top's own synchronized reset, asserted by the same edge of rst_n, for the whole reset, and the clock gates' latches hold their enables while clk is high, so no gated clock can glitch"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
reason = "each slice takes the raw reset into a reset synchronizer of its own, whose scheme the slice's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets, each released through its own domain's reset synchronizer"

[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 3.75
# Bump feed points on the M9 straps under each 16 um pad, copied from the
# power_sources.toml that flow/pdn_top.tcl writes in the top's build folder
sources.VDD = [["M9", 10.166, 14.313], ["M9", 10.166, 20.563], ["M9", 10.166, 26.813], ["M9", 16.416, 14.313], ["M9", 16.416, 20.563], ["M9", 16.416, 26.813], ["M9", 10.166, 114.313], ["M9", 10.166, 120.563], ["M9", 10.166, 126.813], ["M9", 16.416, 114.313], ["M9", 16.416, 120.563], ["M9", 16.416, 126.813], ["M9", 10.166, 214.313], ["M9", 10.166, 220.563], ["M9", 10.166, 226.813], ["M9", 16.416, 214.313], ["M9", 16.416, 220.563], ["M9", 16.416, 226.813], ["M9", 10.166, 314.313], ["M9", 10.166, 320.563], ["M9", 10.166, 326.813], ["M9", 16.416, 314.313], ["M9", 16.416, 320.563], ["M9", 16.416, 326.813], ["M9", 53.916, 64.313], ["M9", 53.916, 70.563], ["M9", 53.916, 76.813], ["M9", 60.166, 64.313], ["M9", 60.166, 70.563], ["M9", 60.166, 76.813], ["M9", 66.416, 64.313], ["M9", 66.416, 70.563], ["M9", 66.416, 76.813], ["M9", 53.916, 164.313], ["M9", 53.916, 170.563], ["M9", 53.916, 176.813], ["M9", 60.166, 164.313], ["M9", 60.166, 170.563], ["M9", 60.166, 176.813], ["M9", 66.416, 164.313], ["M9", 66.416, 170.563], ["M9", 66.416, 176.813], ["M9", 53.916, 264.313], ["M9", 53.916, 270.563], ["M9", 53.916, 276.813], ["M9", 60.166, 264.313], ["M9", 60.166, 270.563], ["M9", 60.166, 276.813], ["M9", 66.416, 264.313], ["M9", 66.416, 270.563], ["M9", 66.416, 276.813], ["M9", 103.916, 14.313], ["M9", 103.916, 20.563], ["M9", 103.916, 26.813], ["M9", 110.166, 14.313], ["M9", 110.166, 20.563], ["M9", 110.166, 26.813], ["M9", 116.416, 14.313], ["M9", 116.416, 20.563], ["M9", 116.416, 26.813], ["M9", 103.916, 114.313], ["M9", 103.916, 120.563], ["M9", 103.916, 126.813], ["M9", 110.166, 114.313], ["M9", 110.166, 120.563], ["M9", 110.166, 126.813], ["M9", 116.416, 114.313], ["M9", 116.416, 120.563], ["M9", 116.416, 126.813], ["M9", 103.916, 214.313], ["M9", 103.916, 220.563], ["M9", 103.916, 226.813], ["M9", 110.166, 214.313], ["M9", 110.166, 220.563], ["M9", 110.166, 226.813], ["M9", 116.416, 214.313], ["M9", 116.416, 220.563], ["M9", 116.416, 226.813], ["M9", 103.916, 314.313], ["M9", 103.916, 320.563], ["M9", 103.916, 326.813], ["M9", 110.166, 314.313], ["M9", 110.166, 320.563], ["M9", 110.166, 326.813], ["M9", 116.416, 314.313], ["M9", 116.416, 320.563], ["M9", 116.416, 326.813], ["M9", 153.916, 64.313], ["M9", 153.916, 70.563], ["M9", 153.916, 76.813], ["M9", 160.166, 64.313], ["M9", 160.166, 70.563], ["M9", 160.166, 76.813], ["M9", 166.416, 64.313], ["M9", 166.416, 70.563], ["M9", 166.416, 76.813], ["M9", 153.916, 164.313], ["M9", 153.916, 170.563], ["M9", 153.916, 176.813], ["M9", 160.166, 164.313], ["M9", 160.166, 170.563], ["M9", 160.166, 176.813], ["M9", 166.416, 164.313], ["M9", 166.416, 170.563], ["M9", 166.416, 176.813], ["M9", 153.916, 264.313], ["M9", 153.916, 270.563], ["M9", 153.916, 276.813], ["M9", 160.166, 264.313], ["M9", 160.166, 270.563], ["M9", 160.166, 276.813], ["M9", 166.416, 264.313], ["M9", 166.416, 270.563], ["M9", 166.416, 276.813], ["M9", 203.916, 14.313], ["M9", 203.916, 20.563], ["M9", 203.916, 26.813], ["M9", 210.166, 14.313], ["M9", 210.166, 20.563], ["M9", 210.166, 26.813], ["M9", 216.416, 14.313], ["M9", 216.416, 20.563], ["M9", 216.416, 26.813], ["M9", 203.916, 114.313], ["M9", 203.916, 120.563], ["M9", 203.916, 126.813], ["M9", 210.166, 114.313], ["M9", 210.166, 120.563], ["M9", 210.166, 126.813], ["M9", 216.416, 114.313], ["M9", 216.416, 120.563], ["M9", 216.416, 126.813], ["M9", 203.916, 214.313], ["M9", 203.916, 220.563], ["M9", 203.916, 226.813], ["M9", 210.166, 214.313], ["M9", 210.166, 220.563], ["M9", 210.166, 226.813], ["M9", 216.416, 214.313], ["M9", 216.416, 220.563], ["M9", 216.416, 226.813], ["M9", 203.916, 314.313], ["M9", 203.916, 320.563], ["M9", 203.916, 326.813], ["M9", 210.166, 314.313], ["M9", 210.166, 320.563], ["M9", 210.166, 326.813], ["M9", 216.416, 314.313], ["M9", 216.416, 320.563], ["M9", 216.416, 326.813], ["M9", 253.916, 64.313], ["M9", 253.916, 70.563], ["M9", 253.916, 76.813], ["M9", 260.166, 64.313], ["M9", 260.166, 70.563], ["M9", 260.166, 76.813], ["M9", 266.416, 64.313], ["M9", 266.416, 70.563], ["M9", 266.416, 76.813], ["M9", 253.916, 164.313], ["M9", 253.916, 170.563], ["M9", 253.916, 176.813], ["M9", 260.166, 164.313], ["M9", 260.166, 170.563], ["M9", 260.166, 176.813], ["M9", 266.416, 164.313], ["M9", 266.416, 170.563], ["M9", 266.416, 176.813], ["M9", 253.916, 264.313], ["M9", 253.916, 270.563], ["M9", 253.916, 276.813], ["M9", 260.166, 264.313], ["M9", 260.166, 270.563], ["M9", 260.166, 276.813], ["M9", 266.416, 264.313], ["M9", 266.416, 270.563], ["M9", 266.416, 276.813]]
sources.VSS = [["M9", 7.041, 67.438], ["M9", 7.041, 73.688], ["M9", 7.041, 79.938], ["M9", 13.291, 67.438], ["M9", 13.291, 73.688], ["M9", 13.291, 79.938], ["M9", 19.541, 67.438], ["M9", 19.541, 73.688], ["M9", 19.541, 79.938], ["M9", 7.041, 167.438], ["M9", 7.041, 173.688], ["M9", 7.041, 179.938], ["M9", 13.291, 167.438], ["M9", 13.291, 173.688], ["M9", 13.291, 179.938], ["M9", 19.541, 167.438], ["M9", 19.541, 173.688], ["M9", 19.541, 179.938], ["M9", 7.041, 267.438], ["M9", 7.041, 273.688], ["M9", 7.041, 279.938], ["M9", 13.291, 267.438], ["M9", 13.291, 273.688], ["M9", 13.291, 279.938], ["M9", 19.541, 267.438], ["M9", 19.541, 273.688], ["M9", 19.541, 279.938], ["M9", 57.041, 17.438], ["M9", 57.041, 23.688], ["M9", 57.041, 29.938], ["M9", 63.291, 17.438], ["M9", 63.291, 23.688], ["M9", 63.291, 29.938], ["M9", 69.541, 17.438], ["M9", 69.541, 23.688], ["M9", 69.541, 29.938], ["M9", 57.041, 117.438], ["M9", 57.041, 123.688], ["M9", 57.041, 129.938], ["M9", 63.291, 117.438], ["M9", 63.291, 123.688], ["M9", 63.291, 129.938], ["M9", 69.541, 117.438], ["M9", 69.541, 123.688], ["M9", 69.541, 129.938], ["M9", 57.041, 217.438], ["M9", 57.041, 223.688], ["M9", 57.041, 229.938], ["M9", 63.291, 217.438], ["M9", 63.291, 223.688], ["M9", 63.291, 229.938], ["M9", 69.541, 217.438], ["M9", 69.541, 223.688], ["M9", 69.541, 229.938], ["M9", 57.041, 317.438], ["M9", 57.041, 323.688], ["M9", 57.041, 329.938], ["M9", 63.291, 317.438], ["M9", 63.291, 323.688], ["M9", 63.291, 329.938], ["M9", 69.541, 317.438], ["M9", 69.541, 323.688], ["M9", 69.541, 329.938], ["M9", 107.041, 67.438], ["M9", 107.041, 73.688], ["M9", 107.041, 79.938], ["M9", 113.291, 67.438], ["M9", 113.291, 73.688], ["M9", 113.291, 79.938], ["M9", 119.541, 67.438], ["M9", 119.541, 73.688], ["M9", 119.541, 79.938], ["M9", 107.041, 167.438], ["M9", 107.041, 173.688], ["M9", 107.041, 179.938], ["M9", 113.291, 167.438], ["M9", 113.291, 173.688], ["M9", 113.291, 179.938], ["M9", 119.541, 167.438], ["M9", 119.541, 173.688], ["M9", 119.541, 179.938], ["M9", 107.041, 267.438], ["M9", 107.041, 273.688], ["M9", 107.041, 279.938], ["M9", 113.291, 267.438], ["M9", 113.291, 273.688], ["M9", 113.291, 279.938], ["M9", 119.541, 267.438], ["M9", 119.541, 273.688], ["M9", 119.541, 279.938], ["M9", 157.041, 17.438], ["M9", 157.041, 23.688], ["M9", 157.041, 29.938], ["M9", 163.291, 17.438], ["M9", 163.291, 23.688], ["M9", 163.291, 29.938], ["M9", 169.541, 17.438], ["M9", 169.541, 23.688], ["M9", 169.541, 29.938], ["M9", 157.041, 117.438], ["M9", 157.041, 123.688], ["M9", 157.041, 129.938], ["M9", 163.291, 117.438], ["M9", 163.291, 123.688], ["M9", 163.291, 129.938], ["M9", 169.541, 117.438], ["M9", 169.541, 123.688], ["M9", 169.541, 129.938], ["M9", 157.041, 217.438], ["M9", 157.041, 223.688], ["M9", 157.041, 229.938], ["M9", 163.291, 217.438], ["M9", 163.291, 223.688], ["M9", 163.291, 229.938], ["M9", 169.541, 217.438], ["M9", 169.541, 223.688], ["M9", 169.541, 229.938], ["M9", 157.041, 317.438], ["M9", 157.041, 323.688], ["M9", 157.041, 329.938], ["M9", 163.291, 317.438], ["M9", 163.291, 323.688], ["M9", 163.291, 329.938], ["M9", 169.541, 317.438], ["M9", 169.541, 323.688], ["M9", 169.541, 329.938], ["M9", 207.041, 67.438], ["M9", 207.041, 73.688], ["M9", 207.041, 79.938], ["M9", 213.291, 67.438], ["M9", 213.291, 73.688], ["M9", 213.291, 79.938], ["M9", 219.541, 67.438], ["M9", 219.541, 73.688], ["M9", 219.541, 79.938], ["M9", 207.041, 167.438], ["M9", 207.041, 173.688], ["M9", 207.041, 179.938], ["M9", 213.291, 167.438], ["M9", 213.291, 173.688], ["M9", 213.291, 179.938], ["M9", 219.541, 167.438], ["M9", 219.541, 173.688], ["M9", 219.541, 179.938], ["M9", 207.041, 267.438], ["M9", 207.041, 273.688], ["M9", 207.041, 279.938], ["M9", 213.291, 267.438], ["M9", 213.291, 273.688], ["M9", 213.291, 279.938], ["M9", 219.541, 267.438], ["M9", 219.541, 273.688], ["M9", 219.541, 279.938], ["M9", 257.041, 17.438], ["M9", 257.041, 23.688], ["M9", 257.041, 29.938], ["M9", 263.291, 17.438], ["M9", 263.291, 23.688], ["M9", 263.291, 29.938], ["M9", 257.041, 117.438], ["M9", 257.041, 123.688], ["M9", 257.041, 129.938], ["M9", 263.291, 117.438], ["M9", 263.291, 123.688], ["M9", 263.291, 129.938], ["M9", 257.041, 217.438], ["M9", 257.041, 223.688], ["M9", 257.041, 229.938], ["M9", 263.291, 217.438], ["M9", 263.291, 223.688], ["M9", 263.291, 229.938], ["M9", 257.041, 317.438], ["M9", 257.041, 323.688], ["M9", 257.041, 329.938], ["M9", 263.291, 317.438], ["M9", 263.291, 323.688], ["M9", 263.291, 329.938]]
