# Flat timing across the hierarchy

source [file join [file dirname [info script]] .. .. flow common.tcl]
set view $::env(VIEW)
set corner $::env(CORNER)
set block_name $::env(BLOCK)
set report_dir $::env(REPORT_DIR)
set result_file $report_dir/${view}_$corner.txt
file delete $result_file
if {$corner eq "slow"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}
puts "timing the $view view at the $corner corner for $check"

# Read the cells of this corner only
foreach file [liberty_files $corner] {
  read_liberty $file
}
foreach file [macro_liberty_files] {
  read_liberty $file
}

# Link the top over the block's netlist, or over its Liberty view
if {$view eq "flat"} {
  read_verilog $::env(BLOCK_NETLIST)
} else {
  read_liberty $::env(BLOCK_LIBERTY)
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set blocks [get_cells * -filter "ref_name == $block_name"]
if {![llength $blocks]} {
  error "no instance of $block_name in $::env(TOP)"
}
puts "[llength $blocks] instances of $block_name: [lmap cell $blocks {get_full_name $cell}]"

# Read the top's parasitics, then the block's once for every instance,
# keeping the warnings of nets that the netlist lacks
set parasitics [expr {$::env(TOP_SPEF) ne "none"}]
set spef_warnings {}
if {$parasitics} {
  sta::redirect_string_begin
  set failed [catch {
    read_spef $::env(TOP_SPEF)
    if {$view eq "flat"} {
      foreach cell $blocks {
        read_spef -path [get_full_name $cell] $::env(BLOCK_SPEF)
      }
    }
  } message]
  set spef_warnings [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {^Warning}]
  if {$failed} {
    error $message
  }
  foreach line [lrange $spef_warnings 0 3] {
    puts $line
  }
} else {
  puts "note: no parasitics read, every wire is ideal"
}

# Read the mode's constraints. After the clock tree they place the port
# budgets against the mean clock arrival, which they measure with
# propagated clocks. Before the tree the clock nets are unbuffered, so the
# clocks stay ideal.
set clocks $::env(CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_constraints $::env(SDC_FILE)} message]
set warnings [sta::redirect_string_end]
if {$failed} {
  error $message
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: ideal clocks"
}

# Keep the warnings of the constraints. An exception that names a block
# pin as an endpoint holds on the block's Liberty view and is dropped in
# the flat view, where the pin is hierarchical.
set dropped [lsearch -all -inline -regexp [split $warnings \n] {^Warning}]
foreach line [lrange $dropped 0 3] {
  puts $line
}
if {[llength $dropped] > 4} {
  puts "and [expr {[llength $dropped] - 4}] more warnings like these"
}

# Derate the block's macros as its own constraints do. The top's
# constraints leave them to the block, whose typical-only view needs 10%.
if {$view eq "flat"} {
  foreach cell $::env(BLOCK_MACROS) {
    set masters [get_lib_cells -quiet */$cell]
    if {[llength $masters]} {
      set_timing_derate -early -cell_delay 0.90 $masters
      set_timing_derate -late -cell_delay 1.10 $masters
    }
  }
}

# Check that every endpoint is constrained
if {![check_setup -verbose -unconstrained_endpoints -loops -generated_clocks]} {
  error "the constraints leave paths untimed in the $view view"
}

# Worst and total slack of the whole design
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set out [open $result_file w]
puts $out "parasitics $parasitics"
puts $out "clocks $clocks"
puts $out "warnings [llength $dropped]"
puts $out "spef_warnings [llength $spef_warnings]"
puts $out [format "worst %.1f" $worst]
puts $out [format "total %.1f" $total]
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/${view}_${corner}_paths.txt

# Block pins that data can cross, clock pins left out
set crossings {}
foreach cell $blocks {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in $::env(BLOCK_CLOCK_PINS)} continue
    lappend crossings $pin
  }
}

# The block pin that a path crosses first, the pin of the block that it
# enters where there is one. Inside a block the leaf pin next to the
# boundary is on the port's own net, which has the port's name.
proc crossed_pin {path_end} {
  set previous_pin ""
  set previous_level ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set level ""
    regexp {^([^/]+)/.*/} [get_full_name $pin] -> level
    if {$previous_pin ne "" && $level ne $previous_level} {
      foreach inside [list $pin $previous_pin] side [list $level $previous_level] {
        if {$side eq ""} continue
        set port_pin [get_pins -quiet [get_full_name [get_nets -of_objects $inside]]]
        if {[llength $port_pin]} {
          return [get_full_name $port_pin]
        }
      }
    }
    set previous_pin $pin
    set previous_level $level
  }
  return ""
}

if {$view eq "flat"} {
  # List the worst path through each of the 20 worst block pins. A pin
  # often reaches several registers, so more paths are taken than listed.
  set path_ends [find_timing_paths -path_delay $side -through $crossings -group_path_count 500 \
    -endpoint_path_count 1 -sort_by_slack]
  set listed {}
  foreach path_end $path_ends {
    set pin [crossed_pin $path_end]
    if {$pin eq ""} {
      error "no block pin found on the path to [get_full_name [get_property $path_end endpoint]]"
    }
    if {[dict exists $listed $pin]} continue
    dict set listed $pin 1
    puts $out [format "crossing %s %.1f %s %s" $pin [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    if {[dict size $listed] == 20} break
  }
  report_checks -path_delay $side -through $crossings -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
    > $report_dir/${view}_${corner}_crossings.txt
} else {
  # Time the same block pins on the block's view: an input pin ends a path
  # at the view's setup or hold arc, and an output pin lies on one
  set flat [open $report_dir/flat_$corner.txt]
  set lines [split [read $flat] \n]
  close $flat
  foreach line $lines {
    if {[lindex $line 0] ne "crossing"} continue
    set pin [get_pins [lindex $line 1]]
    if {[get_property $pin direction] eq "input"} {
      set path_ends [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
    } else {
      set path_ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
    }
    set slack none
    if {[llength $path_ends]} {
      set slack [format %.1f [get_property [lindex $path_ends 0] slack]]
    }
    puts $out "crossing [get_full_name $pin] $slack"
  }
}
close $out
puts "figures written to $result_file"
