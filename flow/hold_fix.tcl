# Targeted hold fix on the routed database, after the ECO rounds
#
# Each ECO round repairs hold with a 15 ps margin, then reroutes many nets,
# and the reroute moved scan-input hold by up to 19 ps, so every round left a
# few endpoints short. A third round of the same kind would resize and move
# hundreds of cells. Here each load pin whose hold slack is under the margin
# gets delay buffers in front of it, placed beside it, with every other cell
# locked, and the nets around the new buffers are routed again. A whole
# reroute moves hold as an ECO round's does, so the margin is the ECO's
# 15 ps.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] route_check.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set margin_ps 15.0
# or the margin that the level sets, as in the ECO rounds, or one of the
# hold fix's own
if {[info exists ::env(POST_ROUTE_HOLD_MARGIN)] && $::env(POST_ROUTE_HOLD_MARGIN) ne ""} {
  set margin_ps $::env(POST_ROUTE_HOLD_MARGIN)
}
if {[info exists ::env(HOLD_FIX_MARGIN)] && $::env(HOLD_FIX_MARGIN) ne ""} {
  set margin_ps $::env(HOLD_FIX_MARGIN)
}
set most_buffers_a_pin 3
open_eco_stage

# Register data pins under the margin at either corner. A buffer at a port
# is the level above's, so a port under the margin is listed and left, and
# a port that misses hold stops the stage.
proc short_pins {margin} {
  set pins [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    if {[get_property $pin is_port]} {
      if {$slack < 0} {
        error "hold slack $slack ps at port [get_full_name $pin]: not a register pin"
      }
      puts "port [get_full_name $pin] at $slack ps hold slack, left to the level above"
      continue
    }
    dict set pins [get_full_name $pin] $slack
  }
  return $pins
}

set short [short_pins $margin_ps]
puts "[dict size $short] load pins under the $margin_ps ps hold margin"
if {![dict size $short]} {
  puts "no hold slack under the margin, nothing to change"
  write_unchanged
  exit
}

# New nets are timed on placement estimates, the others keep their
# extracted wires
est::set_parasitics_src placement
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set buffer_count 0
for {set pass 1} {$pass <= $most_buffers_a_pin && [dict size $short]} {incr pass} {
  dict for {name slack} $short {
    set term [sta::sta_to_db_pin [get_pins $name]]
    lassign [$term getAvgXY] found x y
    set buffer_name holdfix_${target}_[incr buffer_count]
    insert_buffer -buffer_cell $hold_buffer_cell -load_pins [list $name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "pass %d: %s at %.1f ps, %s" $pass $name $slack $buffer_name]
  }
  set short [short_pins $margin_ps]
}
if {[dict size $short]} {
  puts "still under the margin after $most_buffers_a_pin buffers a pin: [dict keys $short]"
}
report_stage ${target}_estimated

# Legalize the new buffers with every other cell locked, then fill again
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
legalize_and_fill $locked

# Route again the nets of the new buffers and the short nets of the cells
# within 0.6 um of one, on the kept wires, and where that does not end
# clean, every signal net on new guides. Before the clock wires were kept,
# a reroute of the buffers' own nets stopped at 113 spacing and short
# violations on M1 and M2 beside them, and one that took in their
# neighbours stopped three times in the router's third iteration with
# DRT-1231 on a kept net's pin.
set buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] || [[$inst getMaster] getName] in $fill_cells} continue
  lappend buffers $inst
}
puts "[llength $buffers] buffers"
reroute_around $buffers

write_rerouted
