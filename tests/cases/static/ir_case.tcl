# Database of the drop failure case

source [file join [file dirname [info script]] .. .. .. flow common.tcl]
set case_dir [file dirname [info script]]
read_physical_views
foreach file [concat [liberty_files typical] [macro_liberty_files]] {
  read_liberty $file
}
read_verilog $case_dir/ir_case.v
link_design ir_case

# Place the macro in a die that has room for it and a few rows
initialize_floorplan -die_area {0 0 40 100} -core_area {2.16 2.16 37.84 97.84} -site asap7sc7p5t
set block [ord::get_db_block]
set macro [$block findInst u_macro]
$macro setLocation 4320 8100
$macro setPlacementStatus FIRM
detailed_placement

# Feed the macro through two thin M5 straps and the M6 supply pins, far
# less metal than the slice's grid gives each of its macros
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 20 -offset 5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 40 -offset 10
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 1 1 1}
add_pdn_connect -grid macro -layers {M4 M5}
pdngen

write_db $::env(CASE_DB)
