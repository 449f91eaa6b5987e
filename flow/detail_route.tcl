# Detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] route_check.tcl]

open_routing_stage $build_dir/5_1_grt.odb

# Route in detail
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build_dir/5_2_route.odb
stage_log "detailed route written"
check_routed

# Extract after writing, since extraction drops the router's patches from
# the database in memory
file mkdir $build_dir/parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/parasitics/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/parasitics/5_2_route.spef
}
report_stage 5_2_route
