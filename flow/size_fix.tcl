# Cell sizing on the extracted wires, ahead of the hold fix, for a level
# that sets EXTRACTED_SIZING = 1 (the top)
#
# The ECO round repairs slew and setup on placement estimates, since its new
# nets have no wires yet. On the top's run 040 those estimates showed no
# slew miss and no setup miss, while the extracted wires showed 65 slew
# misses at the slow corner (50 of them the BUFx2 output-port buffers at
# the spine's edge, which drive 115 to 157 um of wire across slices 0 and 1
# to the west edge's ports, worst 455.4 ps against 320) and 11 setup misses
# (worst -27.3 ps, fill_data[39] through its BUFx2 input-port buffer).
#
# Here cells are swapped for larger cells of the same function and
# threshold voltage, so every net keeps its extracted wire and each swap is
# judged on it. Only the changed cells are legalized, with every other cell
# locked, and the nets around them are routed again at the end. The one
# kind of net added is a clock buffer's, for clock sinks whose slew is over
# the target; those short nets are timed with no wire until then.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] route_check.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

open_eco_stage

# A swapped net must come out this far under its slew limit, since the hold
# fix routes it again; setup endpoints are repaired up to this slack (ps)
set slew_target 0.9
set setup_margin_ps 10.0
set setup_passes 6

# Masters of the same function and threshold voltage as a master, larger
# than it, smallest first. The kit names a cell FUNCTIONxDRIVE_ASAP7_75t_VT.
set masters_by_family [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+)x([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} continue
    if {[is_dont_use $name] || [$master getType] ne "CORE"} continue
    dict lappend masters_by_family $function/$vt [list [$master getWidth] $name]
  }
}
proc larger_masters {name} {
  global masters_by_family
  if {![regexp {^(.+)x([0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive - vt]} {
    return {}
  }
  if {![dict exists $masters_by_family $function/$vt]} {
    return {}
  }
  set width [[[ord::get_db] findMaster $name] getWidth]
  set larger {}
  foreach entry [lsort -integer -index 0 [dict get $masters_by_family $function/$vt]] {
    lassign $entry entry_width entry_name
    if {$entry_width > $width || ($entry_width == $width && $entry_name ne $name && [string match *f_* $entry_name])} {
      lappend larger $entry_name
    }
  }
  return $larger
}

set swaps [dict create]
# Clock sinks over the clock slew target at the slow corner get a buffer of
# their own at their centre, fed from their net, whose wire comes off so
# that it is routed again. Sign-off allows 60 ps at the typical
# corner. On run 040, four registers of slice 0's queue and two of the
# MBIST sequencer hung about 50 um south of their BUFx16f leaf buffer: 105
# ps at the typical corner in sign-off's trial, 107 to 110 ps here, under
# the ECO's 60 um reach for far clock pins. Wire delay sets such a slew,
# which is close at both corners, so the slow corner's 55 ps holds margin.
set clock_sink_slew_ps 55.0
set clock_buffer_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set late {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || ![[[$term getInst] getMaster] isSequential]} continue
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {[get_property $pin slew_max] > $clock_sink_slew_ps} {
      lappend late $term
    }
  }
  if {![llength $late]} continue
  set x 0.0
  set y 0.0
  foreach term $late {
    lassign [$term getAvgXY] found term_x term_y
    set x [expr {$x + $term_x / [llength $late]}]
    set y [expr {$y + $term_y / [llength $late]}]
  }
  set name clkbuf_${target}_[incr clock_buffer_count]
  add_clock_buffer $name $net $late $x $y
  dict set swaps $name ""
  take_wires_off [list $net]
  puts [format "clock: %d sinks of %s over %.1f ps, on %s at (%.1f, %.1f)" [llength $late] [$net getName] \
    $clock_sink_slew_ps $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "$clock_buffer_count clock buffers for sinks over $clock_sink_slew_ps ps"


proc swap_master {inst master} {
  global swaps
  set name [$inst getName]
  if {![dict exists $swaps $name]} {
    dict set swaps $name [[$inst getMaster] getName]
  }
  replace_cell $name $master
}

# Slew: the driver of each net with a pin over its limit is swapped up
# until the whole net is under the target, and kept only if the count of
# pins over their limits falls. A net driven from a port or a register is
# left to the slew repair.
set slew_report $reports/${target}_slew_before.txt
set over [dict create]
foreach {name limit} [slew_violators $slew_report] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no pin or port $name in $slew_report"
    }
    set net [$bterm getNet]
  }
  if {![dict exists $over [$net getName]]} {
    dict set over [$net getName] $limit
  }
}
set left_nets {}
dict for {net_name limit} $over {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    puts [format "slew: %s is driven from a port, %.1f ps, left" $net_name [net_worst_slew $net]]
    lappend left_nets $net_name
    continue
  }
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  set start [net_worst_slew $net]
  if {[[$inst getMaster] isSequential]} {
    puts [format "slew: %s is driven from register %s, %.1f ps, left" $net_name [$inst getName] $start]
    lappend left_nets $net_name
    continue
  }
  set count [sta::max_slew_violation_count]
  set chosen ""
  foreach master [larger_masters $original] {
    swap_master $inst $master
    if {[net_worst_slew $net] <= $slew_target * $limit && [sta::max_slew_violation_count] < $count} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [$inst getName] $original
    puts [format "slew: %s at %.1f ps, no larger %s brings it under %.1f ps, left" $net_name $start $original \
      [expr {$slew_target * $limit}]]
    lappend left_nets $net_name
  } else {
    puts [format "slew: %s at %.1f ps, %s %s -> %s, %.1f ps" $net_name $start [$inst getName] $original $chosen \
      [net_worst_slew $net]]
  }
}
puts "[dict size $over] nets over their slew limits, [llength $left_nets] left to the slew repair"

# Setup: along the worst path to each endpoint under the margin, each cell
# is swapped up where that raises the endpoint's slack and lowers the total
# negative slack, one cell a path in each pass, the launching register
# left out
for {set pass 1} {$pass <= $setup_passes} {incr pass} {
  set endpoints [endpoints_under max $setup_margin_ps]
  puts "setup pass $pass: [llength $endpoints] endpoints under $setup_margin_ps ps"
  set changed 0
  foreach endpoint $endpoints {
    set slack [endpoint_slack $endpoint]
    if {$slack >= $setup_margin_ps} continue
    set best_gain 0.0
    set best {}
    foreach inst [path_cells $endpoint max 0] {
      set original [[$inst getMaster] getName]
      foreach master [larger_masters $original] {
        set tns [sta::total_negative_slack_cmd max]
        set worst [sta::worst_slack_cmd max]
        swap_master $inst $master
        set gain [expr {[endpoint_slack $endpoint] - $slack}]
        if {$gain > $best_gain + 0.5 && [sta::total_negative_slack_cmd max] >= $tns
            && [sta::worst_slack_cmd max] >= $worst} {
          set best_gain $gain
          set best [list $inst $master]
        }
        replace_cell [$inst getName] $original
      }
    }
    if {![llength $best]} {
      puts [format "setup pass %d: %s at %.1f ps, no swap on its path raises it" $pass $endpoint $slack]
    } else {
      lassign $best inst master
      set original [[$inst getMaster] getName]
      swap_master $inst $master
      incr changed
      puts [format "setup pass %d: %s at %.1f ps, %s %s -> %s, %.1f ps" $pass $endpoint $slack [$inst getName] \
        $original $master [endpoint_slack $endpoint]]
    }
  }
  if {!$changed} break
}

# Keep only real changes, then legalize the swapped cells with every other
# cell locked, and fill again
set changed_insts {}
dict for {name original} $swaps {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $original} {
    lappend changed_insts $inst
  }
}
puts "[llength $changed_insts] cells swapped"
set changed_names [dict create]
foreach inst $changed_insts {
  dict set changed_names [$inst getName] 1
}
if {![llength $changed_insts]} {
  write_unchanged
  exit
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
legalize_and_fill $locked
report_stage ${target}_estimated

# Route again the swapped cells' nets, whose pins moved. With the hold fix
# rerouting only around its own buffers, two nets of a swapped buffer were
# left open at sign-off.
reroute_around $changed_insts
write_rerouted
