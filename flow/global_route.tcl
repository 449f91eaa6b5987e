# Global routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]

open_routing_stage $build_dir/4_cts.odb

# Repair hold once more on placement estimates before routing. The clock
# tree's own session times the new clock nets differently, and a fresh
# session found 203 hold misses (down to -17 ps) that it had passed.
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement

# At the top, route with the wires' resistance in the cost. The west
# buses cross the slices on M6 from the port strip, and without it the
# router sent 279 of the 511 crossings more than 40 um out of their way,
# on M3 along the strip and M5 in the spine: promo_ready's crossing took
# 107.9 ps of wire after detailed routing (run 049). In run 050's trial on
# run 049's clock tree database, the crossings' mean excess over their
# half perimeter fell from 44.3 to 38.6 um, and setup on the global routes
# before repair from -71.2 ps (TNS -2,623.6 ps) to -13.2 ps (TNS -45.9 ps).
# Every global routing call takes the flag, since each call sets the mode.
set grt_args {}
if {[llength [blocks]]} {
  lappend grt_args -resistance_aware
}

# Route globally, then repair on the routed estimates
pin_access
global_route {*}$grt_args -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
global_route {*}$grt_args -start_incremental
detailed_placement
global_route {*}$grt_args -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Repair setup only. Hold repair on global-route parasitics places about
# one buffer in ten seconds here, so hold waits for the extracted wires of
# the ECO stage.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -repair_tns 100
global_route {*}$grt_args -start_incremental
detailed_placement
global_route {*}$grt_args -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# Where the level asks for it (GRT_HOLD_MARGIN, in ps), repair hold on the
# global routes before detailed routing. At the top, hold repaired on
# placement estimates came out at -15 ps on the global routes with 5,193
# endpoints under a 15 ps margin, and the ECO after detailed routing then
# changed so many cells that every net was routed again. The old nets keep
# their global-route parasitics and the new ones are estimated from
# placement, since hold repair that routes each new buffer globally places
# about one buffer in ten seconds. The incremental global route starts
# before the repair, so that it knows the new buffers' nets when
# legalization moves their cells (it crashed in GlobalRouter::addDirtyNet
# when started after), and routes them with the rest.
if {[info exists ::env(GRT_HOLD_MARGIN)] && $::env(GRT_HOLD_MARGIN) ne ""} {
  estimate_parasitics -global_routing
  global_route {*}$grt_args -start_incremental
  est::set_parasitics_src placement
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent $hold_buffer_percent

  # Move each hold buffer that the repair put west of the top's spine, in
  # the port strip or over a west slice, beside the spine cell it feeds.
  # Left there, a BUFx2 drove fill_data[6]'s 42 fF crossing at 352 ps of
  # slew, and setup missed by 39.6 ps.
  if {[llength [blocks]]} {
    set block [ord::get_db_block]
    set strip_east [expr {[[$block getCoreArea] xMin] + round(10.0 * [$block getDbUnitsPerMicron])}]
    set spine_west ""
    foreach row [$block getRows] {
      set x [[$row getBBox] xMin]
      if {$x > $strip_east && ($spine_west eq "" || $x < $spine_west)} {
        set spine_west $x
      }
    }
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match hold* [$inst getName]] || [[$inst getBBox] xMin] >= $spine_west} {
        continue
      }
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set loads [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getBBox] xMin] < $spine_west} {
        continue
      }
      $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
      incr moved
    }
    stage_log "hold buffers moved from west of the spine to the cells they feed: $moved"
  }
  detailed_placement
  global_route {*}$grt_args -end_incremental -congestion_report_file $reports/5_1_congestion_hold.rpt
  est::set_parasitics_src global_routing
}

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
