# Placement

source [file join [file dirname [info script]] common.tcl]
set step $::env(PLACE_STEP)

if {$step eq "global"} {
  open_stage $build_dir/2_3_scan_swap.odb slow $::env(SDC_FILE)
  check_macros

  # Place for timing and routability, with the scan flops still unstitched
  global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
  check_macros

  write_db $build_dir/3_1_gplace.odb
  stage_log "global placement written"
  exit
}

open_stage $build_dir/3_2_scan.odb slow $::env(SDC_FILE)
estimate_parasitics -placement

# Buffer every port, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
set_placement_padding -global -left 1 -right 1

# Let the legalizer reach 60 um. At the top, global placement leaves a few
# cells in the channels between slices, which have no rows, up to 35 um from
# the nearest row of the spine.
detailed_placement -max_displacement {60 60}
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Repair setup before the tree, as the placed slack sets the clock tree's
# starting point
repair_timing -setup -skip_last_gasp
detailed_placement -max_displacement {60 60}
check_placement -verbose
estimate_parasitics -placement

global_connect
check_macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_timing_setup

# Reports at SS
set reports $build_dir/reports
report_worst_slack -max -digits 1 > $reports/3_place_wns.txt
report_tns -digits 1 >> $reports/3_place_wns.txt
report_worst_slack -min -digits 1 >> $reports/3_place_wns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
tee -quiet -file $reports/3_place_area.txt {report_design_area}
set channel [open $reports/3_place_vt.txt w]
puts $channel [report_vt_share]
close $channel

# Estimate the static drop from the M6 straps, each macro at 1.25 times the
# 6 mW of MBIST and every net toggling at 0.1 a cycle, as the workload's
# activity is not known yet. Propagated from the inputs, the toggle rates
# add up through the SEC-DED trees to several a cycle. Before the clock tree
# each clock gate carries the whole switching power of its gated net, so
# the drop read next to the gates is too high.
set_power_activity -global -activity 0.1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 7.5e-3
  }
}
tee -quiet -file $reports/3_place_ir.txt {report_power}
foreach net {VDD VSS} {
  tee -quiet -append -file $reports/3_place_ir.txt "analyze_power_grid -net $net -source_type STRAPS"
}

foreach file {3_place_wns.txt 3_place_area.txt 3_place_vt.txt 3_place_ir.txt} {
  puts [exec cat $reports/$file]
}

write_db $build_dir/3_place.odb
stage_log "placement written"
