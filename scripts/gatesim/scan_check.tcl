# Scan chain lengths against the chain order

set margin 300

proc fail {message} {
  puts "gatesim: FAIL $message"
  exit 1
}

# Read one chain file into flop counts and inverting counts per chain, with
# the hardened blocks that each chain passes through
proc read_chains {path} {
  if {![file readable $path]} {
    fail "chain file $path not found"
  }
  set channel [open $path]
  set chains [dict create]
  foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string match chain* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line chain position inverting cell instance
    dict lappend chains $chain [list $inverting $cell $instance]
  }
  close $channel
  if {[dict size $chains] == 0} {
    fail "no chains in $path"
  }
  return $chains
}

# Flops, inverting flops and latches of one chain, slice chains expanded
proc count_chain {rows slice_counts chain} {
  set flops 0
  set inverting 0
  set latches 0
  set blocks 0
  foreach row $rows {
    lassign $row invert cell instance
    if {$invert eq "block"} {
      if {![dict exists $slice_counts $chain]} {
        fail "block chain $chain missing from the slice chain order"
      }
      lassign [dict get $slice_counts $chain] block_flops block_inverting block_latches
      incr flops $block_flops
      incr inverting $block_inverting
      incr latches $block_latches
      incr blocks
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
      incr flops
      if {$invert eq "yes"} {
        incr inverting
      }
    } elseif {[regexp {^(DLL|DHL)} $cell]} {
      incr latches
    } else {
      fail "unexpected cell $cell on chain $chain"
    }
  }
  return [list $flops $inverting $latches $blocks]
}

# Take cycles or check, the chain orders of the slice and, for a top run, of
# the top, and for check the simulation log
lassign $argv command slice_path top_path log_path
if {$command eq "check" && $log_path eq ""} {
  set log_path $top_path
  set top_path ""
}

# Expected length and polarity of every chain. A top chain runs through the
# top's own segment and then through the same chain of every slice.
set slice_counts [dict create]
dict for {chain rows} [read_chains $slice_path] {
  dict set slice_counts $chain [count_chain $rows {} $chain]
}
set expected $slice_counts
if {$top_path ne ""} {
  set expected [dict create]
  dict for {chain rows} [read_chains $top_path] {
    dict set expected $chain [count_chain $rows $slice_counts $chain]
  }
}

set longest 0
dict for {chain counts} $expected {
  set longest [expr {max($longest, [lindex $counts 0])}]
}
if {$command eq "cycles"} {
  puts [expr {$longest + $margin}]
  exit 0
}

# Measured lengths from the simulation log
if {![file readable $log_path]} {
  fail "simulation log $log_path not found"
}
set channel [open $log_path]
set log [read $channel]
close $channel
if {![string match "*gatesim: scan run complete*" $log]} {
  fail "the simulation did not finish, see $log_path"
}
set measured [dict create]
foreach {- chain length inverting} [regexp -all -inline -line {^gatesim: chain (\d+) length (\S+) inverting (\S+)} $log] {
  dict set measured $chain [list $length $inverting]
}

# Compare every chain
set failures {}
puts [format "%-6s %8s %8s %8s %10s %10s  %s" chain flops latches measured inverting measured result]
dict for {chain counts} $expected {
  lassign $counts flops inverting latches
  set polarity [expr {$inverting % 2}]
  if {![dict exists $measured $chain]} {
    lappend failures "chain $chain not reported"
    puts [format "%-6s %8d %8d %8s %10d %10s  %s" $chain $flops $latches - $polarity - FAIL]
    continue
  }
  lassign [dict get $measured $chain] length measured_polarity
  set result PASS
  if {$length ne $flops} {
    set result FAIL
    lappend failures "chain $chain length $length, expected $flops"
  } elseif {$measured_polarity ne $polarity} {
    set result FAIL
    lappend failures "chain $chain inverting $measured_polarity, expected $polarity"
  }
  puts [format "%-6s %8d %8d %8s %10d %10s  %s" $chain $flops $latches $length $polarity $measured_polarity $result]
}
dict for {chain -} $measured {
  if {![dict exists $expected $chain]} {
    lappend failures "chain $chain measured but not in the chain order"
  }
}

# Report the balance as information
set shortest $longest
dict for {chain counts} $expected {
  set shortest [expr {min($shortest, [lindex $counts 0])}]
}
puts [format "gatesim: longest chain %.2f%% over the shortest" [expr {100.0 * ($longest - $shortest) / $shortest}]]

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "gatesim: PASS scan, [dict size $expected] chains"
