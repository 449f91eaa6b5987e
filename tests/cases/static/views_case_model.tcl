# Liberty view of the views case

source [file join [file dirname [info script]] .. .. .. flow common.tcl]
set corner $::env(CORNER)

# Time the case as the flow times a block before writing its view
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design views_case
read_spef $::env(SPEF)
read_constraints $::env(SDC)

write_timing_model -library_name views_case_$corner -cell_name views_case $::env(LIBERTY)
puts "view of views_case at $corner written to $::env(LIBERTY)"
