# Instances and terminals of a database

source [file join [file dirname [info script]] .. .. flow common.tcl]
set check_db $::env(CHECK_DB)
set result_file $::env(RESULT)
file delete $result_file

# Read the database, or a DEF over the kit's views
if {[file extension $check_db] eq ".def"} {
  foreach file [lef_files] {
    read_lef $file
  }
  read_def $check_db
} else {
  read_db $check_db
}
set block [ord::get_db_block]
puts "read [$block getName] from $check_db"

# List every instance with its master and class, then every block terminal
set out [open $result_file w]
puts $out "block [$block getName]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "instance [$inst getName]\t[$master getName]\t[$master getType]"
}
foreach term [$block getBTerms] {
  puts $out "terminal [$term getName]\t[$term getIoType]\t[$term getSigType]"
}
close $out
puts "[llength [$block getInsts]] instances and [llength [$block getBTerms]] terminals written to $result_file"
