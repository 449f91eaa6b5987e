# Netlist edits for the negative cases

# Take the source netlist, the chain order of its level, the output and one edit
set edit [lassign $argv source chains output]

proc fail {message} {
  puts "gatesim: FAIL $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "$path not found"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set netlist [read_file $source]

# Instance names of every chain position, from the chain order
set positions [dict create]
foreach line [split [read_file $chains] \n] {
  if {[regexp {^(\d+)\s+(\d+)\s+\S+\s+\S+\s+(\S+)} $line -> chain position instance]} {
    dict set positions $chain,$position $instance
  }
}

# Text range of one instance statement. The netlist writer escapes names
# that hold brackets or dots.
proc statement_range {instance} {
  global netlist
  foreach pattern [list "\\$instance " " $instance "] {
    set start [string first "$pattern (" $netlist]
    if {$start < 0} {
      set start [string first "$pattern\(" $netlist]
    }
    if {$start >= 0} {
      set end [string first ");" $netlist $start]
      return [list $start [expr {$end + 1}]]
    }
  }
  fail "instance $instance not found in the netlist"
}

proc pin_net {instance pin} {
  global netlist
  lassign [statement_range $instance] start end
  if {![regexp "\\.$pin\\(\\s*(\[^)\]*?)\\s*\\)" [string range $netlist $start $end] -> net]} {
    fail "pin $pin of $instance not found"
  }
  return $net
}

proc set_pin {instance pin net} {
  global netlist
  lassign [statement_range $instance] start end
  set text [string range $netlist $start $end]
  if {![regsub "\\.$pin\\(\[^)\]*\\)" $text ".$pin\($net \)" text]} {
    fail "pin $pin of $instance not found"
  }
  set netlist [string replace $netlist $start $end $text]
}

proc position_instance {chain position} {
  global positions
  if {![dict exists $positions $chain,$position]} {
    fail "chain $chain has no position $position"
  }
  return [dict get $positions $chain,$position]
}

# Nets driven by each cell output
proc driver_map {} {
  global netlist
  set drivers [dict create]
  foreach statement [split $netlist ";"] {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell instance pins]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $pins] {
      if {$pin in {Y QN Q GCLK CON SN H L}} {
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
    foreach net $outputs {
      dict set drivers $net [list $cell $instance $inputs]
    }
  }
  return $drivers
}

switch [lindex $edit 0] {
  skip {
    # Link the flop at a position past the given number of flops
    lassign $edit - chain position count
    set target [position_instance $chain $position]
    set source_flop [position_instance $chain [expr {$position - 1 - $count}]]
    set net [pin_net $source_flop QN]
    set_pin $target SI $net
    puts "gatesim: $target on chain $chain now shifts from $source_flop, $count flops bypassed"
  }
  swap {
    # Exchange the scan inputs of two flops
    lassign $edit - chain_a position_a chain_b position_b
    set flop_a [position_instance $chain_a $position_a]
    set flop_b [position_instance $chain_b $position_b]
    set net_a [pin_net $flop_a SI]
    set net_b [pin_net $flop_b SI]
    set_pin $flop_a SI $net_b
    set_pin $flop_b SI $net_a
    puts "gatesim: scan inputs of $flop_a (chain $chain_a) and $flop_b (chain $chain_b) exchanged"
  }
  float {
    # Leave open the D input of the scan flop nearest to a port
    set port [lindex $edit 1]
    set drivers [driver_map]
    set queue [list $port]
    set seen [dict create]
    set flop ""
    while {[llength $queue] && $flop eq ""} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net] || ![dict exists $drivers $net]} {
        continue
      }
      dict set seen $net 1
      lassign [dict get $drivers $net] cell instance inputs
      if {[string match SDF* $cell]} {
        set flop [string trimleft $instance \\]
        break
      }
      lappend queue {*}$inputs
    }
    if {$flop eq ""} {
      fail "no scan flop drives $port"
    }
    set_pin $flop D gatesim_open
    if {![regsub {\n(\s*wire )} $netlist "\n wire gatesim_open;\n\\1" netlist]} {
      fail "no wire declarations in $source"
    }
    puts "gatesim: D input of $flop, which drives $port, left open"
  }
  default {
    fail "edit $edit not understood"
  }
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $netlist
close $channel
puts "gatesim: wrote $output"
