# Port timing of a level or of its Liberty view

source [file join [file dirname [info script]] .. .. flow common.tcl]
set view $::env(VIEW)
set corner $::env(CORNER)
set result_file $::env(RESULT)
file delete $result_file
puts "timing the $view of $::env(TOP) at the $corner corner"

# Read the cells of this corner, the kit's macros and the Liberty views
# that the netlist instantiates
foreach file [liberty_files $corner] {
  read_liberty $file
}
foreach file [macro_liberty_files] {
  read_liberty $file
}
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Read the parasitics of the layout, which the Liberty view has inside
if {$::env(SPEF) ne "none"} {
  sta::redirect_string_begin
  set failed [catch {read_spef $::env(SPEF)} message]
  set spef_warnings [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {^Warning}]
  if {$failed} {
    error $message
  }
  if {[llength $spef_warnings]} {
    puts [join [lrange $spef_warnings 0 3] \n]
    error "[llength $spef_warnings] warnings while reading $::env(SPEF)"
  }
  puts "parasitics from $::env(SPEF)"
}
read_constraints $::env(SDC)

# Search both sides once before reading figures off the graph, since a
# pin's arrival read first finds no search and crashes the tool
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "worst setup slack %.1f, worst hold slack %.1f" $worst_setup $worst_hold]

# Clock sources are left out of the port list
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Format a slack or arrival, none where no constrained path reaches it
proc figure {value} {
  if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

proc worst {values pick} {
  set kept [lsearch -all -inline -not -exact $values none]
  if {![llength $kept]} {
    return none
  }
  return [format %.2f [tcl::mathfunc::$pick {*}$kept]]
}

# Worst setup and hold slack from every input, latest and earliest
# arrival at every output
set out [open $result_file w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $out "port $name clock"
    continue
  }
  set pin [sta::get_port_pin $port]
  if {$direction eq "input"} {
    puts $out "port $name input [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]"
  } elseif {$direction eq "output"} {
    set late [worst [list [figure [get_property $pin arrival_max_rise]] [figure [get_property $pin arrival_max_fall]]] max]
    set early [worst [list [figure [get_property $pin arrival_min_rise]] [figure [get_property $pin arrival_min_fall]]] min]
    puts $out "port $name output $late $early"
  } else {
    puts $out "port $name $direction"
  }
  incr count
}

# Clock arrivals at the pins that port delays refer to
foreach name $::env(REFERENCE_PINS) {
  set pin [get_pins $name]
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend arrivals [figure [get_property $pin $property]]
  }
  puts $out "reference $name [join $arrivals]"
}
close $out
puts "$count ports timed, figures written to $result_file"
