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
