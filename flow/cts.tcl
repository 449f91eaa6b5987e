# Clock tree

source [file join [file dirname [info script]] common.tcl]
open_stage $build_dir/3_place.odb {slow fast} $::env(SDC_FILE)
set block [ord::get_db_block]
set reports $build_dir/reports

# Take the SRAM clock pins off the clock nets. The tree builder would put
# them on a macro tree of their own, clocked well ahead of the registers that
# send and take their data, so they join the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $macro_cells [$master getName]] < 0} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {clk rclk wclk}} {
      set net [$term getNet]
      if {$net eq "NULL"} continue
      lappend macro_clock_pins $term [$net getName]
      $term disconnect
    }
  }
}
puts "[expr {[llength $macro_clock_pins] / 2}] SRAM clock pins taken off the clock nets"

# Take the hardened blocks' clock pins off too. Each block's registers lie
# one block tree behind its pin, so the pin is fed from the root after the
# tree is built, as early as the top can clock it.
set block_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $macro_cells [$master getName]] >= 0} continue
  set term [$inst findITerm clk]
  lappend block_clock_pins $term [[$term getNet] getName]
  $term disconnect
}
puts "[expr {[llength $block_clock_pins] / 2}] block clock pins taken off the clock nets"

# Build the tree on LVT buffers, clustered near the sinks
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets
stage_log "clock tree built"

# Hang every register or clock gate that the tree builder left far from its
# leaf buffer on the nearest leaf net of the same branch. On the top's run
# 045 the tree left 36 such clock pins over 60 um from their driver, up to
# 113 um (TAP shift registers in the spine) and 83 um for a fill skid
# register on a port path, with no later stage to repair them before
# routing. A pin moves only to a leaf of its own branch (the nets below one
# clock gate or root, reached through buffers only) whose driver's clock
# arrival lies within far_sink_ps of its own driver's on placement
# estimates, so that it keeps its latency: the tree builder's delay
# buffers put some leaves of a branch later than others. A pin with no
# such leaf within reach gets a buffer of its own beside it.
set far_sink_um 45
set far_sink_ps 10.0
proc clock_branch_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock branch deeper than 64 buffers above [$net getName]"
}

# The latest clock arrival at the output of a net's driver, in ps
proc driver_arrival {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      return [get_property $pin arrival_max_rise]
    }
  }
  error "no driver on clock net [$net getName]"
}

proc rehang_far_sinks {limit_um window_ps} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set limit [expr {$limit_um * 1000}]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set location [driver_location $net]
    if {$location eq ""} continue
    lassign $location driver_x driver_y
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[string match BUF* [$master getName]] || [$master isBlock]} continue
      lassign [$term getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $limit} {
        lappend far [list $term $distance]
      }
    }
  }
  set moved 0
  set buffered 0
  foreach item $far {
    lassign $item term distance
    set net [$term getNet]
    lassign [$term getAvgXY] found x y
    set best ""
    set best_distance $distance
    set own_arrival [driver_arrival $net]
    foreach leaf [ungated_leaf_nets [clock_branch_root $net]] {
      set location [driver_location $leaf]
      if {$location eq ""} continue
      if {abs([driver_arrival $leaf] - $own_arrival) > $window_ps} continue
      # Leave out the nets of the SRAMs' and blocks' own clock buffers,
      # which are clocked apart from the registers
      set feeds_macro 0
      foreach load [$leaf getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set feeds_macro 1 }
      }
      if {$feeds_macro} continue
      lassign $location leaf_x leaf_y
      set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
      }
    }
    set pin_name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {$best ne "" && $best_distance <= $limit} {
      $term disconnect
      $term connect $best
      incr moved
      puts [format "far clock pin %s: %.1f um from %s, moved to %s at %.1f um (driver %+.1f ps)" $pin_name \
              [expr {$distance / 1000.0}] [$net getName] [$best getName] [expr {$best_distance / 1000.0}] \
              [expr {[driver_arrival $best] - $own_arrival}]]
      continue
    }
    set name clkbuf_far_[incr buffered]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    $term disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $term connect $new_net
    $buffer setLocation [expr {int($x) - 1000}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "far clock pin %s: %.1f um from %s, no leaf of its branch and latency within %d um, buffer %s beside it" \
            $pin_name [expr {$distance / 1000.0}] [$net getName] $limit_um $name]
  }
  puts "[llength $far] clock pins over $limit_um um from their driver: $moved moved to a nearer leaf, $buffered buffered"
}

# Clock each SRAM from a buffer of its own beside its clock pin, fed from
# the net above the ungated leaf buffer nearest to it. The SRAM is then
# clocked a little ahead of the registers around it, which helps the 50 ps
# hold of its inputs and the setup of its read data.
proc ungated_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffered 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
          set buffered 1
        }
      }
    }
    if {!$buffered} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set box [[$term getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

set leaves_of [dict create]
set macro_buffer_count 0
foreach {term net_name} $macro_clock_pins {
  if {![dict exists $leaves_of $net_name]} {
    set candidates {}
    foreach net [ungated_leaf_nets [$block findNet $net_name]] {
      set location [driver_location $net]
      if {$location ne ""} {
        lappend candidates [list $net {*}$location]
      }
    }
    if {![llength $candidates]} {
      error "no leaf net of $net_name for the SRAM clock pins"
    }
    dict set leaves_of $net_name $candidates
  }
  lassign [$term getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach candidate [dict get $leaves_of $net_name] {
    lassign $candidate net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver ""
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_driver [$driver getInst]
    }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set name clkbuf_macro_[incr macro_buffer_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $term connect $net
  $buffer setLocation [expr {int($x) - 2000}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, fed from %s" [[$term getInst] getName] [[$term getMTerm] getName] $name [$feed getName]]
}

# Feed each block's clock pin from a buffer beside it, on the net ahead of
# the root buffer of its clock
set block_buffer_count 0
foreach {term net_name} $block_clock_pins {
  set root [$block findInst clkbuf_0_$net_name]
  if {$root eq "NULL"} {
    error "no root buffer clkbuf_0_$net_name for the block clock pins"
  }
  set feed [[$root findITerm A] getNet]
  set name clkbuf_block_[incr block_buffer_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $term connect $net
  lassign [$term getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on %s, fed from %s" [[$term getInst] getName] $name [$feed getName]]
}
rehang_far_sinks $far_sink_um $far_sink_ps
global_connect
if {[llength $block_clock_pins]} {
  estimate_parasitics -placement
  repair_clock_nets
}

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_flow_rc
estimate_parasitics -placement

# Bring the registers on port paths to within the port-skew window of their
# clock's mean arrival (sign-off: 5% of the period, 50 ps at 1 GHz). The tree
# builder balances a gated branch against the free ones only coarsely: on the
# top it put four delay buffers ahead of the gates of the lookup request's
# skid registers, which arrived 70 ps after the mean, and clocked the update
# skid registers 36 ps before it. A register is off when it arrives more than
# port_balance_ps from the mean. On its clock path, the highest branch whose
# port registers are all off on the same side by at least half of that, and
# make up at least half of the registers that it clocks, is taken, no higher
# than the first clock gate, so that other registers keep their place in the
# tree. A late branch moves one buffer nearer the root, onto the input net of
# the buffer that drives it, unless a port register under it would then be
# off early; an early branch gets a clock buffer ahead of it, kept unless a
# port register under it would then be off late. Only the functional clock
# is balanced: the window of the slower clocks is ten times wider.
set port_balance_ps 30.0
set port_balance_rounds 6
set port_balance_clocks {clk}
set port_balance_buffer BUFx8_ASAP7_75t_L
set port_balance_buffers 0

proc port_registers {} {
  set registers [dict create]
  # Scan and reset inputs reach every register but carry no data in the
  # functional modes, where sign-off measures port skew with scan_en held
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![string match scan_* $name] && $name ni {rst_n trst_n presetn}} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  # A search's path ends last only until the next search
  foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    add_port_register registers [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1000000] {
    add_port_register registers [get_property $path_end startpoint]
  }
  return $registers
}

proc add_port_register {registers_name pin} {
  upvar 1 $registers_name registers
  if {[get_property $pin is_port]} return
  set cell [get_cells -of_objects $pin]
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] == 1} {
    dict set registers [get_full_name $cell] [get_full_name $clock_pins]
  }
}

# The clock cells from a register's clock pin to the root, leaf first, each
# as {instance input-iterm}
proc clock_path {iterm} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set input $term }
    }
    if {$input eq ""} break
    lappend path [list $driver $input]
    set iterm $input
  }
  return $path
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Registers clocked through each clock cell, over every register's clock pin
proc registers_under {} {
  set count [dict create]
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    foreach step [clock_path [sta::sta_to_db_pin $pin]] {
      dict incr count [[lindex $step 0] getName]
    }
  }
  return $count
}

proc balance_port_registers {threshold rounds clocks} {
  set block [ord::get_db_block]
  set inserted [dict create]
  set moved 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set registers [port_registers]
    set all_under [registers_under]
    set by_clock [dict create]
    set arrival [dict create]
    set path_of [dict create]
    dict for {name clock_pin} $registers {
      set pin [get_pins $clock_pin]
      set pin_clocks [get_property $pin clocks]
      if {[llength $pin_clocks] != 1} continue
      set clock [get_full_name [lindex $pin_clocks 0]]
      if {$clock ni $clocks} continue
      dict set arrival $name [get_property $pin arrival_max_rise]
      dict lappend by_clock $clock $name
      dict set path_of $name [clock_path [sta::sta_to_db_pin $pin]]
    }
    set moves 0
    dict for {clock names} $by_clock {
      set sum 0.0
      foreach name $names { set sum [expr {$sum + [dict get $arrival $name]}] }
      set mean [expr {$sum / [llength $names]}]
      # Port registers under each clock cell
      set under [dict create]
      foreach name $names {
        foreach step [dict get $path_of $name] {
          dict lappend under [[lindex $step 0] getName] $name
        }
      }
      set late {}
      set early {}
      set chosen [dict create]
      foreach name $names {
        set offset [expr {[dict get $arrival $name] - $mean}]
        if {abs($offset) <= $threshold} continue
        set sign [expr {$offset > 0 ? 1 : -1}]
        if {$sign > 0} { lappend late $name } else { lappend early $name }
        set pick ""
        foreach step [dict get $path_of $name] {
          set inst [lindex $step 0]
          if {[dict exists $inserted [$inst getName]]} break
          set port_names [dict get $under [$inst getName]]
          if {2 * [llength $port_names] < [dict get $all_under [$inst getName]]} break
          set all_off 1
          foreach other $port_names {
            if {$sign * ([dict get $arrival $other] - $mean) <= $threshold / 2} { set all_off 0; break }
          }
          if {!$all_off} break
          set pick $step
          if {![is_clock_buffer $inst]} break
        }
        if {$pick ne ""} { dict set chosen [[lindex $pick 0] getName] [list $sign {*}$pick] }
      }
      puts [format "port balance round %d, clock %s: %d port registers, mean %.1f ps, %d more than %.0f ps after it, %d before" \
              $round $clock [llength $names] $mean [llength $late] $threshold [llength $early]]
      dict for {inst_name choice} $chosen {
        lassign $choice sign inst input
        set times {}
        foreach other [dict get $under $inst_name] {
          lappend times [dict get $arrival $other]
        }
        set times [lsort -real $times]
        if {$sign < 0} {
          # An early branch gets a clock buffer ahead of it, kept only if
          # none of its port registers then arrives too late
          set before_ps [get_property [sta_pin $input] arrival_max_rise]
          set name clkbuf_port_balance_[incr ::port_balance_buffers]
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_balance_buffer] $name]
          set net [odb::dbNet_create $block ${name}_net]
          $net setSigType CLOCK
          set feed [$input getNet]
          [$buffer findITerm A] connect $feed
          $input disconnect
          $input connect $net
          [$buffer findITerm Y] connect $net
          lassign [$input getAvgXY] found x y
          $buffer setLocation [expr {int($x)}] [expr {int($y)}]
          $buffer setPlacementStatus PLACED
          estimate_parasitics -placement
          set step_ps [expr {[get_property [sta_pin $input] arrival_max_rise] - $before_ps}]
          if {[lindex $times end] + $step_ps > $mean + $threshold} {
            $input disconnect
            $input connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            puts [format "  %s: a buffer (%.1f ps) ahead would put a register %.1f ps after the mean; left" \
                    $inst_name $step_ps [expr {[lindex $times end] + $step_ps - $mean}]]
            continue
          }
          dict set inserted $inst_name 1
          incr moves
          puts [format "  %s (%d port registers of %d) behind new buffer %s, %.1f ps later" \
                  $inst_name [llength $times] [dict get $all_under $inst_name] $name $step_ps]
          continue
        }
        # A late branch moves onto the input net of the buffer that drives it
        set feed_driver ""
        foreach term [[$input getNet] getITerms] {
          if {[$term isOutputSignal]} { set feed_driver [$term getInst] }
        }
        if {$feed_driver eq "" || ![is_clock_buffer $feed_driver]} {
          puts "  $inst_name: not fed by a buffer; left"
          continue
        }
        set out_pin [get_pins [$feed_driver getName]/Y]
        set in_pin [get_pins [$feed_driver getName]/A]
        set step_ps [expr {[get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
        if {[lindex $times 0] - $step_ps < $mean - $threshold} {
          puts [format "  %s: one buffer (%.1f ps) earlier would put a register %.1f ps before the mean; left" \
                  $inst_name $step_ps [expr {$mean - ([lindex $times 0] - $step_ps)}]]
          continue
        }
        set new_net [[$feed_driver findITerm A] getNet]
        $input disconnect
        $input connect $new_net
        incr moves
        puts [format "  %s (%d port registers of %d) moved from %s to %s, %.1f ps earlier" \
                $inst_name [llength $times] [dict get $all_under $inst_name] \
                [$feed_driver getName] [$new_net getName] $step_ps]
      }
      if {!$moves || $round == $rounds} {
        foreach name $names {
          set offset [expr {[dict get $arrival $name] - $mean}]
          if {abs($offset) > $threshold} {
            puts [format "  left %+.1f ps from the mean: %s" $offset $name]
          }
        }
      }
    }
    incr moved $moves
    if {!$moves} break
  }
  return $moved
}

puts "[balance_port_registers $port_balance_ps $port_balance_rounds $port_balance_clocks] clock branches moved for port skew"
global_connect
estimate_parasitics -placement

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb
tee -quiet -file $reports/4_cts_skew.txt {report_clock_skew -digits 1}
tee -quiet -file $reports/4_cts_skew.txt -append {report_clock_latency -digits 1}

# Repair setup at SS, then hold at both corners. Hold keeps 5 ps of margin,
# since a hold path inside a hardened block reads a few ps worse in flat
# timing than alone.
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
if {[llength [blocks]]} {
  # A repair buffer on a bus that crosses a slice lands over the slice,
  # which has no rows, up to 55 um from the strip or the spine
  detailed_placement -max_displacement {60 60}
} else {
  detailed_placement
}
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
check_timing_setup

report_worst_slack -max -digits 1 > $reports/4_cts_wns.txt
report_tns -digits 1 >> $reports/4_cts_wns.txt
report_worst_slack -min -digits 1 >> $reports/4_cts_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $reports/4_cts_paths.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $reports/4_cts_paths.txt
tee -quiet -file $reports/4_cts_area.txt {report_design_area}
set channel [open $reports/4_cts_vt.txt w]
puts $channel [report_vt_share]
close $channel
foreach file {4_cts_wns.txt 4_cts_area.txt 4_cts_vt.txt} {
  puts [exec cat $reports/$file]
}

write_db $build_dir/4_cts.odb
stage_log "clock tree written"
