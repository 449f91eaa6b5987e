# Peterhead-L2P top constraints

# The mode files set sdc_mode before sourcing this file. Read alone it gives
# the flow's constraints: functional clocks with scan_en and test_mode free,
# so that shift paths between scan flops get hold repair too.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# The register output behind a net, through buffers and inverters, and the
# value that the register output holds when the net holds value
proc register_behind {net value} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "[get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    if {[llength [get_pins -of_objects $cell -filter "is_register_clock == 1"]]} {
      return [list $driver $value]
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_inverter]} {
      set value [expr {1 - $value}]
    } elseif {![get_property $lib_cell is_buffer]} {
      error "[get_full_name $cell] behind [get_full_name $net] is no buffer or register"
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  error "no register behind [get_full_name $net]"
}

# The output pin of a register and the value on it when the register holds
# value. Every flop of the kit that the flow uses has only QN.
proc register_output {cell value} {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $pin] != 1} {
    error "[get_full_name $cell] has [llength $pin] outputs"
  }
  if {[get_property $pin lib_pin_name] eq "QN"} {
    set value [expr {1 - $value}]
  }
  return [list $pin $value]
}

# The data pins of the registers whose names match a pattern
proc register_data_pins {pattern} {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == D"]
  if {![llength $pins]} {
    error "no register data pins match $pattern"
  }
  return $pins
}

# clk runs at 1 GHz, and at 100 MHz in phase with pclk for scan shift
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]

# pclk and tck
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is SCAN_MODE, a register of the TAP, which drives the slices'
# test_mode pins. Find that register and the value it holds in this mode.
set test_mode_net [get_nets -of_objects [get_pins u_slice0/test_mode]]
set scan_mode [expr {$sdc_mode in {shift capture}}]
lassign [register_behind $test_mode_net $scan_mode] test_mode_pin test_mode_value

# Hold scan_en and test_mode at their values in each sign-off mode
switch $sdc_mode {
  func -
  mbist {
    # Functional and memory test operation run with scan off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis $test_mode_value $test_mode_pin
  }
  shift {
    # Scan shift, with SCAN_MODE set
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis $test_mode_value $test_mode_pin
  }
  capture {
    # Scan capture, with SCAN_MODE set, which bypasses the reset synchronizers
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis $test_mode_value $test_mode_pin
  }
}
if {$sdc_mode eq "mbist"} {
  # MBIST holds the trackers' BIST select through the sequencer's lock,
  # which is set at the start of a run and held until the next rst_n
  lassign [register_output [get_cells u_mbist_sequencer.locked_reg] 1] locked_pin locked_value
  set_case_analysis $locked_value $locked_pin
}

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation, and 10% on the trackers, which have only a typical view
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]
set tck_edge [at_mean_arrival tck]

# Budgets of the clk ports from the map fetch engine and the write path,
# which lie across the die, in and out alike, ready included. In shift the
# ports are tester pins at 40% of the period like every other.
proc data_budget {budget} {
  if {$::sdc_mode eq "shift"} {
    return [expr {0.40 * $::clk_period}]
  }
  return $budget
}
proc constrain_ports {edge budget inputs outputs} {
  set_input_delay {*}$edge -max $budget [get_ports $inputs]
  set_input_delay {*}$edge -min 0 [get_ports $inputs]
  set_output_delay {*}$edge -max $budget [get_ports $outputs]
  set_output_delay {*}$edge -min 0 [get_ports $outputs]
}

# Lookup request and response
constrain_ports $clk_edge [data_budget 450] \
  {lookup_req_valid lookup_req_data[*] lookup_rsp_ready} \
  {lookup_req_ready lookup_rsp_valid lookup_rsp_data[*]}

# Update
constrain_ports $clk_edge [data_budget 500] {update_valid update_data[*]} update_ready

# Fill
constrain_ports $clk_edge [data_budget 550] {fill_valid fill_data[*]} fill_ready

# Promotion and demotion events
constrain_ports $clk_edge [data_budget 400] {promo_ready demo_ready} \
  {promo_valid promo_data[*] demo_valid demo_data[*]}

# Scan, 40% of the clk period. Each chain leaves through a lockup latch,
# which opens on the falling edge of clk, so scan_out is timed from one
# falling edge to the next.
set scan_budget [expr {0.40 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_edge -max $scan_budget $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -clock_fall -max $scan_budget $scan_outputs
set_output_delay {*}$clk_edge -clock_fall -min 0 $scan_outputs

# Chain hops into the slices outside shift, once scan insertion has joined
# the chains to the slices, whose scan inputs are tied low before that
set slice_scan_inputs [get_pins u_slice*/scan_in*]
set hop_starts [get_fanin -to $slice_scan_inputs -startpoints_only -only_cells]
set stitched [llength [lsearch -all -inline -not [lmap cell $hop_starts {get_property $cell ref_name}] l2p_slice]]
if {$sdc_mode ne "shift" && $stitched} {
  # A slice takes scan_in only in shift, at a tenth of the functional rate,
  # since scan_en holds its scan flops on their functional inputs in every
  # other mode. Each hop leaves a lockup latch on the falling edge, so its
  # setup is given ten cycles there and its hold stays at the same edge.
  # The slice's pins end the path where the slice is a Liberty cell, and
  # lie inside it where both netlists are read flat.
  set hop_option -to
  if {![llength [get_lib_cells -quiet */l2p_slice]]} {
    set hop_option -through
  }
  set_multicycle_path 10 -setup $hop_option $slice_scan_inputs
  set_multicycle_path 9 -hold $hop_option $slice_scan_inputs
}

# A chain passes from a clk lockup latch into the pclk segment. Outside
# shift, clk runs at 1 ns and the hop would get half a clk cycle, but it
# carries no data there: the flow leaves scan_en free only to repair hold,
# and every other mode holds scan_en low, so the pclk scan flops take their
# functional inputs. The sign-off modes bound it to one clk period like the
# other crossings into pclk, and the flow leaves its setup out. In shift
# both clocks run at 10 ns and the hop is timed. Its hold stays checked.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  if {$sdc_mode eq "flow"} {
    set_false_path -setup -from $lockups -to [get_clocks pclk]
  } elseif {$sdc_mode ne "shift"} {
    set_max_delay -ignore_clock_latency 1000 -from $lockups -to [get_clocks pclk]
  }
}

# APB, 40% of the pclk period
constrain_ports $pclk_edge 4000 \
  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
  {apb_prdata[*] apb_pready apb_pslverr}

# TAP, 40% of the tck period. tdo leaves on the falling edge and is taken
# on the next rising edge.
constrain_ports $tck_edge 8000 {tms tdi} tdo

# rst_n and presetn are asserted asynchronously and released through their
# own synchronizers, so their paths are bounded to one clk period with no
# hold check. In test mode they bypass the synchronizers and reach the
# registers' resets from the tester. They keep the same bound there, since
# each also forces readys and valids low through a gate, and no port budget
# leaves room for a path from pin to pin.
# Their input delays name the clock alone, without the mean arrival of
# the registers as reference, since the bound counts from the pin.
set resets [get_ports {rst_n presetn}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets

# The readys and valids that a reset forces low must fall within one clk
# period of the reset pin. set_max_delay counts a port's output delay into
# the path, so each bound adds its port's own budget.
set forced_ports [list \
  [data_budget 450] {lookup_req_ready lookup_rsp_valid} \
  [data_budget 500] update_ready \
  [data_budget 550] fill_ready \
  [data_budget 400] {promo_valid demo_valid} \
  4000 apb_pready]
proc bound_forced_ports {from} {
  foreach {budget names} $::forced_ports {
    set ports [get_ports $names]
    set bound [expr {1000 + $budget}]
    set_max_delay -ignore_clock_latency $bound -from $from -to $ports
  }
}
bound_forced_ports $resets

# trst_n clears the TAP asynchronously in every mode, and TMS is held high
# while it is released, so its paths are bounded to one clk period with no
# hold check
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk, pclk and tck. A synchronizer's first stage takes a
# level from another clock, whose timing the handshake around it sets, so
# its input is bounded to one clk period and has no hold check.
set sync_inputs [register_data_pins *sync_meta*_reg]
set_max_delay -ignore_clock_latency 1000 -to $sync_inputs
set_false_path -hold -to $sync_inputs

# APB reads of the counter snapshots take clk registers into pclk without a
# synchronizer. The snapshot is copied only while a request is in flight and
# is then held until the next request, which the handshake proves and the
# testbench asserts, so the read is bounded to one clk period with no hold
# check.
set snapshot_reads [register_data_pins u_apb_regs.apb_prdata*_reg]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to $snapshot_reads
set_false_path -hold -from [get_clocks clk] -to $snapshot_reads

# MBIST_STATUS takes the sequencer's held results into tck at Capture-DR,
# only once its synchronized done has risen, so the capture is bounded to
# one clk period with no hold check
set status_captures [register_data_pins u_tap.dr_shift*_reg]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to $status_captures
set_false_path -hold -from [get_clocks clk] -to $status_captures

if {$sdc_mode eq "flow"} {
  # The flow times shift paths at the functional clock for their hold.
  # scan_en changes only in shift, at a tenth of that rate, and capture holds
  # it low, so its setup into the clk registers is given ten cycles here.
  set scan_enable [get_ports scan_en]
  set clk_registers [get_clocks clk]
  set_multicycle_path 10 -setup -from $scan_enable -to $clk_registers
  set_multicycle_path 9 -hold -from $scan_enable -to $clk_registers

  # Its paths into the pclk registers are not timed here. Every sign-off
  # mode holds scan_en by case analysis, and in the flow it reaches the pclk
  # registers only at their scan enables, whose shift paths are timed from
  # the scan flops.
  set_false_path -from $scan_enable -to [get_clocks pclk]

  # test_mode is a static level from the TAP, asynchronous to clk and pclk,
  # held by case analysis in every sign-off mode
  set test_mode_register [get_cells -of_objects $test_mode_pin]
  set_max_delay -ignore_clock_latency 1000 -from $test_mode_register
  set_false_path -hold -from $test_mode_register
  bound_forced_ports $test_mode_register
}
