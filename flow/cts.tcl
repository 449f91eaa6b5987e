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
detailed_placement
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
