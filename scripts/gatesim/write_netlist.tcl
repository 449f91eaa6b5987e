# Netlist of a stage database

source [file join [file dirname [info script]] .. .. flow common.tcl]

# Read the views and the database, then write the netlist without supplies
read_physical_views
read_db $::env(SOURCE_DB)
write_verilog $::env(NETLIST)
puts "gatesim: wrote $::env(NETLIST) from $::env(SOURCE_DB)"
