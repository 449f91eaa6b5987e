# Views of a hardened block for the level above

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set view_dir $build_dir/$::env(VIEW_NAME)
file mkdir $view_dir

set_thread_count $thread_count
read_physical_views
read_timing_views $corner
read_db $::env(SOURCE_DB)

# Read the flow's constraints without the driving cell, which write_timing_model
# would otherwise count into every arc, clock arcs included
set ::sdc_no_driving_cell 1
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)
set_flow_rc

# Take the final extraction for a routed source, or the extraction that
# SPEF_FILE names, else placement estimates
if {$::env(EXTRACTED)} {
  set spef $build_dir/parasitics/$corner.spef
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    set spef $::env(SPEF_FILE)
  }
  read_spef $spef
  puts "parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Write one Liberty file for this corner only
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# Write the LEF abstract once, every layer in use obstructed except the M6
# bands that the block keeps free for the level above
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {[llength $bands] && [regexp {\n(    LAYER M6 ;\n     RECT  (\S+) (\S+) (\S+) (\S+) ;\n)} $text -> old x1 y1 x2 y2]} {
    set new "    LAYER M6 ;\n"
    set low $y1
    foreach band [lsort -real -index 0 $bands] {
      lassign $band band_low band_high
      if {$band_low > $low} {
        append new "     RECT  $x1 $low $x2 $band_low ;\n"
      }
      set low [expr {max($low, $band_high)}]
    }
    if {$low < $y2} {
      append new "     RECT  $x1 $low $x2 $y2 ;\n"
    }
    set text [string map [list $old $new] $text]
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    puts "M6 left open in [llength $bands] bands"
  }
}
stage_log "views of $design at $corner written"
