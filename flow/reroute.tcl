# Rerouting part of a routed database

proc take_wires_off {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The detailed router routes again every net that carries a non-default
# rule, whether or not its wires were taken off. Of the 96 nets whose routes
# changed in the slice's slew repair of run 043, 56 were the ones taken off,
# and 39 of the other 40 were clock nets under the tree builder's
# double-spacing rules: the roots, the gated roots and the delay nets, whose
# new routes moved the clock arrival of every register below them. The
# kept wires of those nets already keep the wider spacing, so the rule comes
# off every routed net before an ECO's detailed routing, and the router then
# keeps them. A net whose wires were taken off keeps its rule. The rule's
# name stays on the net as the property tree_rule, so that a later reroute
# of the net can put it back (restore_rule).
proc keep_rule_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      if {[odb::dbStringProperty_find $net tree_rule] eq "NULL"} {
        odb::dbStringProperty_create $net tree_rule [$rule getName]
      }
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "non-default rule taken off $count routed nets, whose wires the router keeps"
}

# Put the tree builder's rule back on a net whose wires come off
proc restore_rule {net} {
  set property [odb::dbStringProperty_find $net tree_rule]
  if {$property eq "NULL"} {
    return 0
  }
  set rule [[ord::get_db_block] findNonDefaultRule [$property getValue]]
  if {$rule eq "NULL"} {
    error "no rule [$property getValue] for net [$net getName]"
  }
  $net setNonDefaultRule $rule
  return 1
}

# The cells within reach (database units) of any of the given cells, those
# included, by name
proc cells_near {cells reach} {
  global fill_cells
  set bins [dict create]
  set bin_size 5000
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $fill_cells} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin_size}]} {$x <= [$box xMax] / $bin_size} {incr x} {
      for {set y [expr {[$box yMin] / $bin_size}]} {$y <= [$box yMax] / $bin_size} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  set nearby [dict create]
  foreach inst $cells {
    dict set nearby [$inst getName] $inst
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set x [expr {$x0 / $bin_size}]} {$x <= $x1 / $bin_size} {incr x} {
      for {set y [expr {$y0 / $bin_size}]} {$y <= $y1 / $bin_size} {incr y} {
        if {![dict exists $bins $x,$y]} continue
        foreach other [dict get $bins $x,$y] {
          set other_box [$other getBBox]
          if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
            dict set nearby [$other getName] $other
          }
        }
      }
    }
  }
  return $nearby
}

# Every signal net, clock and supply nets left out
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# The signal and clock nets on the given cells, supplies left out
proc nets_of {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# The nets to route again around changed cells: every net of a changed
# cell, and the short nets of the nearby cells (from cells_near), which free the pins beside the new cells. A long net of an unchanged
# neighbour keeps its wires: on the top, a port crossing beside a new hold
# buffer lost its 133 um of M6, came back as 120 um of M2 and 50 um of M3,
# and setup fell from +33.6 to -84.2 ps. A pin that the router then finds
# without access has its net taken off by the retries.
proc nets_around {changed nearby {short_um 20}} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets [dict create]
  foreach net [nets_of $changed] {
    dict set nets [$net getName] $net
  }
  set kept 0
  foreach net [nets_of [dict values $nearby]] {
    if {[dict exists $nets [$net getName]]} continue
    if {[net_span $net] > $short_um * $units} {
      incr kept
      continue
    }
    dict set nets [$net getName] $net
  }
  puts "[dict size $nets] nets around [llength $changed] cells, $kept long nets of their neighbours kept"
  return [dict values $nets]
}

# Half the perimeter of the box around a net's pins, in database units
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Route again the nets around the given cells on the kept wires, and where
# that does not end clean, every signal net on new guides
proc reroute_around {cells} {
  global reports target
  set nets [nets_around $cells [cells_near $cells 600]]
  take_wires_off $nets
  global_route -congestion_iterations 100 -congestion_report_file $reports/${target}_congestion.rpt
  if {![catch {route_with_access_retries $reports/${target}_drc.rpt $reports/${target}_route.log 3 0} message]} {
    return
  }
  puts "partial reroute failed: $message"
  set nets [signal_nets]
  puts "[llength $nets] signal nets rerouted"
  take_wires_off $nets
  global_route -congestion_iterations 100 -congestion_report_file $reports/${target}_congestion.rpt
  route_with_access_retries $reports/${target}_drc.rpt $reports/${target}_route.log 3
}

# The router's last iteration for a whole reroute, or for a partial one. A
# partial reroute with the clock wires kept ended in three to seven
# iterations on the slice, while one that stalls (the top's, before the
# clock wires were kept, stood at 229 violations from its 6th iteration to
# its 64th) is better stopped early and routed whole.
proc end_iteration {whole} {
  return [expr {$whole ? 64 : 20}]
}

# The net that the router names, with or without the escapes of its
# bus brackets, or an error naming the source of the name
proc router_net {name source} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name, which $source names"
  }
  return $net
}

# The size of the stage's log, which make writes from the stage's output,
# and the text written to it since a given size. The router prints its
# connectivity check's findings to the output but not through its logger,
# so tee does not catch them.
proc stage_log_size {} {
  global build_dir target
  flush stdout
  set log_file $build_dir/logs/$target.log
  return [expr {[file exists $log_file] ? [file size $log_file] : 0}]
}

proc stage_log_since {offset} {
  global build_dir target
  flush stdout
  after 2000
  set log_file $build_dir/logs/$target.log
  if {![file exists $log_file]} {
    return ""
  }
  set channel [open $log_file]
  seek $channel $offset
  set text [read $channel]
  close $channel
  return $text
}

# The nets to route again after the detailed router stopped, from its
# output: the nets of the pins that it names in DRT-1231 (a pin without an
# access point), and the nets that its connectivity check before DRT-0206
# names. The top's ECO round of run 049 stopped there on two port-crossing
# nets whose kept wires it had left with a piece not joined to the rest.
proc nets_of_failed_routes {output} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach {-> name} [regexp -all -inline {checkConnectivity break, net (\S+)} $output] {
    set net [router_net $name "the router's connectivity check"]
    dict set nets [$net getName] $net
  }
  foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    set pin [string map {\\ ""} $pin]
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "no instance for pin $pin"
    }
    set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$term eq "NULL"} {
      error "no pin $pin"
    }
    set net [$term getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# The violations that the detailed router counted in its last iteration,
# from its output
proc last_violation_count {output} {
  set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $output]
  if {![llength $counts]} {
    error "no violation count in the detailed router's output"
  }
  return [lindex $counts end]
}

# The violations in a report of the detailed router or of its checker, each
# as its box in database units and the non-supply nets that it names
proc violations_in {drc_report} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set violations {}
  foreach {-> sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [router_net $name $drc_report]
      if {![$net isSpecial]} {
        lappend nets $net
      }
    }
    lappend violations [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}] $nets]
  }
  if {[llength $violations] != [regexp -all {violation type:} $text]} {
    error "cannot read every violation of $drc_report"
  }
  return $violations
}

# Whether a box, grown by reach, overlaps any of the violations' boxes
proc near_violation {box violations reach} {
  lassign $box x0 y0 x1 y1
  foreach violation $violations {
    lassign [lindex $violation 0] vx0 vy0 vx1 vy1
    if {$x1 >= $vx0 - $reach && $x0 <= $vx1 + $reach && $y1 >= $vy0 - $reach && $y0 <= $vy1 + $reach} {
      return 1
    }
  }
  return 0
}

# The nets to route again at violations that the router left: the nets that
# they name, the short nets of the cells within reach, and every clock net
# whose pins span a violation, with its tree rule put back. The slice's hold
# fix of a clean build stood at 12 violations against the M3 and M4 pads of
# the supply via stacks whether the nets at them or every signal net came
# off, and routed clean once the clock wires came off too: the kept clock
# wires leave a signal pin or wire end beside a via stack only one place.
proc nets_at_violations {violations reach {short_um 20}} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets [dict create]
  foreach violation $violations {
    foreach net [lindex $violation 1] {
      dict set nets [$net getName] $net
    }
  }
  set named [dict size $nets]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[near_violation [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $violations $reach]} {
      lappend cells $inst
    }
  }
  set short 0
  foreach net [nets_of $cells] {
    if {![dict exists $nets [$net getName]] && [net_span $net] <= $short_um * $units} {
      dict set nets [$net getName] $net
      incr short
    }
  }
  set clocks 0
  set rules 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set box [pin_box $net]
    if {![llength $box] || ![near_violation $box $violations $reach]} continue
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr clocks
    }
    incr rules [restore_rule $net]
  }
  puts "[llength $violations] violations: $named nets named in them, $short short nets of the [llength $cells] cells\
        beside them, $clocks clock nets across them ($rules with their tree rule put back)"
  return [dict values $nets]
}

# The box around a net's pins, in database units, or an empty list
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Run the detailed router once more with nothing to route, which checks the
# whole design and repairs what it finds, and return the violations that it
# leaves. A partial reroute of the slice's ECO round ended with no violation
# reported and left a data wire against a supply pad on M4, which the router
# found when it was run again. The router's separate checker (check_drc)
# is no substitute: on the slice's clean detailed routes it reported 298
# spacing and end-of-line violations of single nets that the router does
# not count.
proc whole_design_violations {drc_report output_file} {
  file delete -force $drc_report
  tee -file $output_file [list detailed_route -output_drc $drc_report -droute_end_iter [end_iteration 0] -verbose 1]
  set channel [open $output_file]
  set output [read $channel]
  close $channel
  set count [last_violation_count $output]
  puts "whole-design check: $count violations"
  return $count
}

# Route detail on the kept wires. Where the router stops on a pin without an
# access point, which it did on untouched flops beside new buffers, or on a
# broken net, that net comes off too and the router runs again. Where it ends with
# violations, the nets at them come off (nets_at_violations, within a
# micron more in each attempt) and the router runs again. A route that was
# not whole ends with the whole-design check. Any other failure, or
# violations left in the last attempt, stop the stage.
proc route_with_access_retries {drc_report output_file attempts {whole 1}} {
  keep_rule_wires
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $drc_report
    set log_start [stage_log_size]
    set failed [catch {tee -file $output_file [list detailed_route -output_drc $drc_report \
                                                 -droute_end_iter [end_iteration $whole] -verbose 1]} message]
    set channel [open $output_file]
    set output [read $channel]
    close $channel
    if {!$failed} {
      set violations [last_violation_count $output]
      if {$violations == 0} {
        if {![file exists $drc_report]} {
          error "the detailed router wrote no report $drc_report"
        }
        if {!$whole} {
          set violations [whole_design_violations $drc_report [file rootname $output_file]_check.log]
        }
        if {$violations == 0} {
          puts "detailed routing ended with no violation"
          return
        }
      }
      file copy -force $drc_report [file rootname $drc_report]_attempt_$attempt.rpt
      if {$attempt >= $attempts} {
        error "detailed routing left $violations violations in attempt $attempt, see $drc_report"
      }
      set nets [nets_at_violations [violations_in $drc_report] [expr {1000 * $attempt}]]
      take_wires_off $nets
      global_route -congestion_iterations 100
      set whole 0
      puts "attempt $attempt: $violations violations left, [llength $nets] nets at them taken off"
      continue
    }
    set nets [nets_of_failed_routes "$output\n[stage_log_since $log_start]"]
    if {![llength $nets] || $attempt >= $attempts} {
      error "detailed routing failed in attempt $attempt: $message"
    }
    take_wires_off $nets
    global_route -congestion_iterations 100
    puts "attempt $attempt: [llength $nets] nets of pins without access taken off"
  }
}

# Write the rerouted target, check it and report it on its extracted wires.
# Extraction comes after writing, since it drops the router's patches.
proc write_rerouted {} {
  global build_dir target platform_dir
  write_db $build_dir/$target.odb
  stage_log "$target written"
  check_routed

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/parasitics/$target.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/parasitics/$target.spef
  }
  report_stage ${target}_after
}
