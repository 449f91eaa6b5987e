# Steps shared by the ECO stages

# Open the ECO_SOURCE database on its extracted wires at both corners and
# report it. Sets source_db, source_spef, target and block for the stage.
proc open_eco_stage {} {
  global build_dir source_db source_spef target block
  set source_db $build_dir/$::env(ECO_SOURCE).odb
  set source_spef $build_dir/parasitics/$::env(ECO_SOURCE).spef
  set target $::env(ECO_TARGET)
  open_routing_stage $source_db
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    read_spef -corner $corner $source_spef
  }
  report_stage ${target}_before
}

# Pass the source database and its parasitics on as the target. The copy
# gets the present date, since file copy keeps the source's and make would
# then run the stage again at every call.
proc write_unchanged {} {
  global build_dir source_db source_spef target
  file copy -force $source_db $build_dir/$target.odb
  file mtime $build_dir/$target.odb [clock seconds]
  file copy -force $source_spef $build_dir/parasitics/$target.spef
  stage_log "$target written unchanged"
}

# Note every cell's master and location
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# The cells that are new, resized or moved since cell_places, fill left out
proc changed_cells {before} {
  global fill_cells
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed $inst
  }
  return $changed
}

# Legalize with the listed cells locked, then fill again. The caller takes
# the fill out first. Every locked cell but a macro or block is unlocked
# afterwards.
proc legalize_and_fill {locked} {
  global fill_cells
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement $fill_cells
  global_connect
  check_supply_pins
}

# Add a BUFx4f at (x, y) in database units that takes the sinks off their
# clock net, fed from that net
proc add_clock_buffer {name feed sinks x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach term $sinks {
    $term connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# Write the pins over their slew limit to a report and read them back, as
# a list of pin or port name and limit
proc slew_violators {report} {
  report_check_types -max_slew -violators -no_line_splits > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set violators {}
  foreach line $lines {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit]} {
      error "unparsed line in $report: $line"
    }
    lappend violators $name $limit
  }
  return $violators
}

proc is_dont_use {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The output pin that drives a net, or NULL where a port drives it
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# The worst slew over the cell pins of a net, at any corner. Ports carry
# no slew limit.
proc net_worst_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Endpoints whose slack of a kind (max or min) is under the margin, worst
# first
proc endpoints_under {kind margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  return $names
}

proc endpoint_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  return $pin
}

# The worst slack of a kind at an endpoint, over every path group
proc endpoint_slack {name {kind max}} {
  return [get_property [endpoint_pin $name] slack_$kind]
}

# The cells that drive the worst path of a kind to an endpoint, the clock
# network left out, and the launching register only where registers is 1
proc path_cells {name kind registers} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $kind -to [endpoint_pin $name] -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    error "no $kind path to $name"
  }
  set cells {}
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set term [sta::sta_to_db_pin $pin]
    if {![$term isOutputSignal] || [[$term getNet] getSigType] eq "CLOCK"} continue
    if {!$registers && [[[$term getInst] getMaster] isSequential]} continue
    lappend cells [$term getInst]
  }
  return $cells
}
