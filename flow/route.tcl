# Routing

source [file join [file dirname [info script]] common.tcl]
set step $::env(ROUTE_STEP)
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set reports $build_dir/reports

# Layers: the slice routes up to M6, the top up to M7 under its M8 and M9 mesh
if {[llength [blocks]]} {
  set top_layer M7
} else {
  set top_layer M6
}

set fill_cells {}
foreach flavor {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavor
  }
}

proc open_routing_stage {odb} {
  global top_layer
  open_stage $odb {slow fast}
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_flow_rc
  set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  set_global_routing_layer_adjustment M2 0.5
}

proc report_stage {name} {
  global reports
  report_worst_slack -max -digits 1 > $reports/${name}_wns.txt
  report_tns -digits 1 >> $reports/${name}_wns.txt
  report_worst_slack -min -digits 1 >> $reports/${name}_wns.txt
  report_tns -min -digits 1 >> $reports/${name}_wns.txt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/${name}_paths.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $reports/${name}_paths.txt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $reports/${name}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
  tee -quiet -file $reports/${name}_area.txt {report_design_area}
  puts [exec cat $reports/${name}_wns.txt]
  puts [exec cat $reports/${name}_area.txt]
}

if {$step eq "global"} {
  open_routing_stage $build_dir/4_cts.odb

  # Route globally, then repair on the routed estimates
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

  # Repair setup only. Hold repair on global-route parasitics places about
  # one buffer in ten seconds here, so hold waits for the extracted wires of
  # the ECO stage.
  estimate_parasitics -global_routing
  repair_timing -setup -skip_last_gasp -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

  # Fill the rows before detailed routing, so that the router sees the
  # decap cells' shapes. The kit has no antenna rules.
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
  filler_placement $fill_cells
  global_connect
  check_supply_pins
  estimate_parasitics -global_routing
  check_timing_setup
  report_stage 5_1_grt

  write_db $build_dir/5_1_grt.odb
  stage_log "global route written"
  exit
}

open_routing_stage $build_dir/5_1_grt.odb

# Route in detail
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer M2 -top_routing_layer $top_layer
if {![ord::design_is_routed]} {
  error "detailed routing left nets unrouted"
}
write_db $build_dir/5_2_route.odb
stage_log "detailed route written"

# Extract after writing, since extraction drops the router's patches from
# the database in memory
file mkdir $build_dir/parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/parasitics/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/parasitics/5_2_route.spef
}
report_stage 5_2_route
