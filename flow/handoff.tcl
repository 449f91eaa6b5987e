# Constraints for hand-off

source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Write the mode's constraints resolved against the final layout, with the
# port budgets as plain numbers, so that the file needs no script of ours
open_stage $build_dir/6_final.odb slow
read_spef $build_dir/parasitics/slow.spef
set ::clock_tree_built 1
read_constraints flow/sdc/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $handoff_dir/${design}_$mode.sdc
stage_log "constraints of $design in $mode written"

# Write the chain order once, with each cell's master from the final layout,
# since timing repair resized some lockup latches after stitching
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set source [open $build_dir/scan_chains.txt]
  set target [open $handoff_dir/${design}_scan_chains.txt w]
  foreach line [split [string trimright [read $source]] \n] {
    if {[string match "#*" $line] || [lindex $line 0] eq "chain"} {
      puts $target $line
      continue
    }
    lassign $line chain position inverting cell name
    # The database keeps a bus bit's brackets escaped in the name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "chain $chain position $position: no instance $name in the final layout"
    }
    puts $target [format "%-6d %-8d %-10s %-24s %s" $chain $position $inverting [[$inst getMaster] getName] $name]
  }
  close $source
  close $target
  stage_log "chain order of $design written"
}

# Write the TAP's instruction codes and data register lengths from the RTL
if {$mode eq "func" && $design eq "l2p_top"} {
  set channel [open rtl/top/l2p_tap.sv]
  set text [read $channel]
  close $channel
  set channel [open rtl/top/l2p_top_pkg.sv]
  regexp {MBIST_STATUS_W\s*=\s*(\d+)} [read $channel] -> status_length
  close $channel
  set lengths [dict create IDCODE 32 SCAN_MODE 1 MBIST_RUN 1 MBIST_STATUS $status_length]
  regexp {IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)} $text -> idcode
  set target [open $handoff_dir/${design}_tap_codes.txt w]
  puts $target "# TAP instructions of $design, 4-bit IR; every other code selects BYPASS (1 bit)"
  puts $target "# IDCODE 0x[string map {_ ""} $idcode]"
  puts $target [format "%-14s %-6s %s" instruction code length]
  set found 0
  foreach {-> name code} [regexp -all -inline {IR_(\w+)\s*=\s*4'b([01]{4})} $text] {
    puts $target [format "%-14s %-6s %d" $name $code [dict get $lengths $name]]
    incr found
  }
  close $target
  if {$found != [dict size $lengths]} {
    error "found $found TAP instructions in the RTL, expected [dict size $lengths]"
  }
  stage_log "TAP codes written"
}
