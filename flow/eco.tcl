# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] route_check.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

open_eco_stage

# Find register clock pins far from their driver. The tree builder hung one
# flop of the slice's in-flight buffer on an upper net of its entry's gated
# tree, 95 um from the BUFx16f that drives it, and its clock slew at
# typical was 122 ps, against the 60 ps that sign-off allows.
set far_clock_um 60
set far_clock_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach term [$net getITerms] {
    if {$term eq $driver || [string match BUF* [[[$term getInst] getMaster] getName]]} continue
    lassign [$term getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_clock_um * 1000} {
      lappend far_clock_pins $term
    }
  }
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && ![llength $far_clock_pins]} {
  puts "no violation on the extracted wires, nothing to change"
  write_unchanged
  exit
}

# Note every cell's master and place, so that only new, resized or moved
# cells lose their wires
set before [cell_places]

# Repair with the fill taken out, unchanged cells locked in place, then
# fill again before routing. Rerouting the changed nets moved hold by up to
# 20 ps, so hold gets a 15 ps margin, or the margin that the level sets in
# POST_ROUTE_HOLD_MARGIN (ps). The top repairs hold with a 15 ps margin on
# its global routes, and a second 15 ps margin after detailed routing would
# take in again every endpoint that the first repair left just above it.
set hold_margin_ps 15
if {[info exists ::env(POST_ROUTE_HOLD_MARGIN)] && $::env(POST_ROUTE_HOLD_MARGIN) ne ""} {
  set hold_margin_ps $::env(POST_ROUTE_HOLD_MARGIN)
}
remove_fillers

# Buffer each far clock pin beside it
set clock_buffer_count 0
foreach term $far_clock_pins {
  set feed [$term getNet]
  set name clkbuf_${target}_[incr clock_buffer_count]
  lassign [$term getAvgXY] found x y
  add_clock_buffer $name $feed [list $term] [expr {int($x) - 1000}] $y
  puts [format "%s/%s on %s, fed from %s" [[$term getInst] getName] [[$term getMTerm] getName] $name [$feed getName]]
}

# Estimate the nets that the repair changes from placement. On a routed
# design the repair takes them to the incremental global router, which
# aborted on a hold buffer's net (GRT-0183, heap underflow in 3D maze
# routing), so the repair is told that the design is not routed, and the
# whole design is routed globally again afterwards. The detailed router
# keeps every wire that is not taken off.
rename design_is_routed design_is_routed_flow
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# Rerouted nets detour. After the slice's whole reroute, nets from one
# driver to eight flops of the in-flight buffer reached 564 ps of slew
# against the 320 ps limit, so slew and capacitance get a 10% margin.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
rename design_is_routed {}
rename design_is_routed_flow design_is_routed
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    lappend locked $inst
  }
}
legalize_and_fill $locked

# Take the wires off every net of a changed cell and the short nets of the
# cells beside one. The detailed router stopped on pins of untouched flops
# next to new hold buffers whose old wires it could no longer reach
# (DRT-1231).
set changed [changed_cells $before]
set nearby [cells_near $changed 600]
set touched [nets_around $changed $nearby]

# Where the changed cells and their neighbours are more than half of the
# cells, the kept wires hem the new ones in: the slice's first round changed
# 4,467 cells, which with their neighbours were 27,571 of its 40,850, and a
# reroute of their nets alone stalled at 1,077 spacing and short violations.
# Then every signal wire comes off, the clock nets keep theirs unless a
# changed cell is on them, and the design is routed again as a whole on new
# guides.
proc whole_reroute_nets {cells} {
  set nets [signal_nets]
  foreach inst $cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
        lappend nets $net
      }
    }
  }
  return $nets
}
set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $fill_cells} {
    incr cell_count
  }
}
set whole [expr {2 * [dict size $nearby] > $cell_count}]
# A level may ask for the whole reroute in every round (ECO_REROUTE =
# whole). On the top's kept wires, a round of 185 changed cells routed
# 4,615 nets with 23,153 violations after the router's first pass, 2,181
# after its second and 18,981 at 80% of its third, 1 h 14 min in, where
# the whole top had routed clean in 1 h 34 min.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "whole"} {
  set whole 1
}
if {$whole} {
  set rerouted [whole_reroute_nets $changed]
  set scope "every signal net"
} else {
  set rerouted $touched
  set scope "the nets of changed cells and their neighbours"
}
take_wires_off $rerouted
puts "[llength $changed] cells changed, [dict size $nearby] of $cell_count cells near them, [llength $rerouted] nets rerouted: $scope"
global_route -congestion_iterations 100 -congestion_report_file $reports/${target}_congestion.rpt

# Route, and where the router still finds a pin without an access point or
# a broken net, take that net off too and route again. A failed attempt
# stops in the middle of an iteration and leaves unfinished wires. Kept,
# they held the top's third attempt of run 049 at 65 violations (29 of them
# cut spacing, 25 on V6) through its 20 iterations, so the nets that the
# failed attempt was routing come off again with the ones that the router
# names. A whole reroute that fails, and a partial one that ends with
# violations, take every signal wire off: after a failed attempt the
# slice's kept wires stalled at 1,077 violations from the fifth iteration
# on. A partial reroute may fail up to three times before it gives way to
# the whole reroute, which has three attempts of its own.
set drc_report $reports/${target}_drc.rpt
keep_rule_wires
set failures 0
for {set attempt 1} {1} {incr attempt} {
  set output_file $reports/${target}_route_$attempt.log
  set log_start [stage_log_size]
  set failed [catch {tee -file $output_file [list detailed_route -output_drc $drc_report \
                                               -droute_end_iter [end_iteration $whole] -verbose 1]} message]
  set violations [expr {[file exists $drc_report] && [file size $drc_report] > 0}]
  if {!$failed && !$violations} break
  if {$failed} {
    incr failures
  }
  if {$whole && !$failed} {
    error "the whole reroute left violations in attempt $attempt"
  }
  if {$failures >= 3} {
    error "detailed routing failed in $failures attempts"
  }
  if {$whole || !$failed} {
    if {!$whole} {
      set failures 0
    }
    set whole 1
    set rerouted [whole_reroute_nets $changed]
    take_wires_off $rerouted
    global_route -congestion_iterations 100 -congestion_report_file $reports/${target}_congestion.rpt
    puts "attempt $attempt: every signal wire taken off"
    continue
  }
  set channel [open $output_file]
  set output [read $channel]
  close $channel
  set nets [nets_of_failed_routes "$output\n[stage_log_since $log_start]"]
  if {![llength $nets]} {
    error $message
  }
  set rerouted [lsort -unique [concat $rerouted $nets]]
  take_wires_off $rerouted
  global_route -congestion_iterations 100 -congestion_report_file $reports/${target}_congestion.rpt
  puts "attempt $attempt: [llength $nets] nets of pins without access or of broken routes taken off, with the [llength $rerouted] nets of the attempt"
}

# Check the whole design after a partial reroute, and route again at any
# violation that the router left unreported outside the area it worked on
if {!$whole && [whole_design_violations $drc_report $reports/${target}_check.log]} {
  set nets [nets_at_violations [violations_in $drc_report] 1000]
  take_wires_off $nets
  global_route -congestion_iterations 100
  route_with_access_retries $drc_report $reports/${target}_route.log 3 0
}

write_rerouted
