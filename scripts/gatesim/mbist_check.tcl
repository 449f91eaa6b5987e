# MBIST result check

# Take the simulation log, the expected outcome (clean, ram:ROW:BIT or
# rf:ROW:BIT) and the cycle limit
lassign $argv log_path expectation limit

proc fail {message} {
  puts "gatesim: FAIL $message"
  exit 1
}

# Field of the status string, which holds bit 0 first
proc field {bits low width} {
  set value 0
  for {set i [expr {$low + $width - 1}]} {$i >= $low} {incr i -1} {
    set value [expr {($value << 1) | [string index $bits $i]}]
  }
  return $value
}

if {![regexp {^(clean|ram|rf)(:(\d+):(\d+))?$} $expectation -> kind - fault_row fault_bit]} {
  fail "expected outcome $expectation not understood"
}
if {$kind ne "clean" && $fault_row eq ""} {
  fail "expected outcome $expectation has no row and bit"
}

# Read MBIST_STATUS from the log
if {![file readable $log_path]} {
  fail "simulation log $log_path not found"
}
set channel [open $log_path]
set log [read $channel]
close $channel
if {![string match "*gatesim: MBIST run complete*" $log]} {
  fail "the simulation did not finish, see $log_path"
}
if {![regexp -line {^gatesim: MBIST_STATUS ([01x]+)$} $log -> bits]} {
  fail "no MBIST_STATUS in $log_path"
}
if {[string length $bits] != 262} {
  fail "MBIST_STATUS has [string length $bits] bits, expected 262"
}
if {[string first x $bits] >= 0} {
  fail "MBIST_STATUS holds unknown bits"
}

# Decode the register
set done [field $bits 0 1]
set failed [field $bits 1 1]
set cycles [field $bits 250 12]
set macros {}
foreach slice {0 1 2 3} {
  foreach {index name} {0 fine0 1 fine1 2 coarse} {
    set low [expr {2 + 48 * $slice + 16 * $index}]
    lappend macros [list "slice$slice $name" ram [field $bits $low 1] [field $bits [expr {$low + 1}] 8] [field $bits [expr {$low + 9}] 7]]
  }
}
foreach tracker {0 1 2 3} {
  set low [expr {194 + 14 * $tracker}]
  lappend macros [list "tracker$tracker" rf [field $bits $low 1] [field $bits [expr {$low + 1}] 7] [field $bits [expr {$low + 8}] 6]]
}

# Compare every macro with the expected outcome
set failures {}
puts [format "%-16s %-4s %5s %6s %5s  %s" macro kind fail row bit result]
foreach macro $macros {
  lassign $macro name macro_kind macro_fail row bit
  set result PASS
  if {$macro_kind eq $kind} {
    if {!$macro_fail || $row != $fault_row || $bit != $fault_bit} {
      set result FAIL
      lappend failures "$name reports fail $macro_fail row $row bit $bit, expected fail at row $fault_row bit $fault_bit"
    }
  } elseif {$macro_fail} {
    set result FAIL
    lappend failures "$name failed at row $row bit $bit"
  }
  puts [format "%-16s %-4s %5d %6d %5d  %s" $name $macro_kind $macro_fail $row $bit $result]
}
puts "gatesim: MBIST done $done, fail $failed, $cycles clk cycles from start to done (limit $limit)"

if {!$done} {
  lappend failures "MBIST not done"
}
if {$failed != ($kind ne "clean")} {
  lappend failures "MBIST fail bit $failed"
}
if {$cycles == 0 || $cycles > $limit} {
  lappend failures "MBIST took $cycles cycles, limit $limit"
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "gatesim: PASS MBIST, expected outcome $expectation"
