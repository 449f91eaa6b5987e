# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] route_check.tcl]

set source_db $build_dir/$::env(ECO_SOURCE).odb
set source_spef $build_dir/parasitics/$::env(ECO_SOURCE).spef
set target $::env(ECO_TARGET)
open_routing_stage $source_db
set block [ord::get_db_block]

# Time both corners on the source's extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $source_spef
}

report_stage ${target}_before
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "no violation on the extracted wires, nothing to change"
  file copy -force $source_db $build_dir/$target.odb
  file copy -force $source_spef $build_dir/parasitics/$target.spef
  stage_log "$target written unchanged"
  exit
}

# Note every cell's master and place, so that only new, resized or moved
# cells lose their wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair with the fill taken out, unchanged cells locked in place, then
# fill again before routing. Rerouting the changed nets moved hold by up to
# 20 ps, so hold gets a 15 ps margin.
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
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
global_route -end_incremental -congestion_report_file $reports/${target}_congestion.rpt
detailed_route -output_drc $reports/${target}_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build_dir/$target.odb
stage_log "$target written"
check_routed

# Extract after writing, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/parasitics/$target.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/parasitics/$target.spef
}
report_stage ${target}_after
