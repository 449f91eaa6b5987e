# Check of the routed database

# Fail on a signal net with two or more pins and no wires
proc check_routed {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "[llength $open] nets unrouted, first [lrange $open 0 9]"
  }
  puts "every signal net routed"
}
