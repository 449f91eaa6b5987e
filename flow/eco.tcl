# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] route_check.tcl]

open_routing_stage $build_dir/5_2_route.odb
set block [ord::get_db_block]

# Time both corners on the routed stage's extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/parasitics/5_2_route.spef
}

report_stage 5_3_eco_before
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "no violation on the routed wires, nothing to change"
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  stage_log "ECO written unchanged"
  exit
}

# Note every cell's master and place, so that only new, resized or moved
# cells lose their wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair with the fill taken out, unchanged cells locked in place, then
# fill again before routing
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $fill_cells
global_connect
check_supply_pins

# Take the wires off every net that touches a changed cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build_dir/5_3_eco.odb
stage_log "ECO written"
check_routed

# Extract after writing, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/parasitics/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/parasitics/5_3_eco.spef
}
report_stage 5_3_eco_after
