# Correlation of global-route parasitics with extraction on a routed
# database: the 20 worst setup and the 20 worst hold endpoints of either
# estimate, each timed on both. SOURCE (a stage name, such as 5_2_route)
# names the database and its extracted parasitics in the build folder. The
# global routes are made again in this session with the flow's layer
# settings, on the same netlist and placement as the detailed routes.
# Writes reports/SOURCE_correlation.txt.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set source $::env(SOURCE)
set spef $build_dir/parasitics/$source.spef
if {![file exists $spef]} {
  error "no extracted parasitics $spef"
}
open_routing_stage $build_dir/$source.odb
set path_count 20

proc worst_endpoints {kind count} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_full_name [get_property $path_end endpoint]]
    if {[llength $names] >= $count} break
  }
  return $names
}

proc slacks {names kind} {
  set result [dict create]
  foreach name $names {
    dict set result $name [expr {[endpoint_slack $name $kind]}]
  }
  return $result
}

# Global routes and their parasitics
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set worst [dict create]
foreach kind {max min} {
  dict set worst $kind grt [worst_endpoints $kind $path_count]
}

# Extracted parasitics, one extraction for both corners as in the flow
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set names [dict create]
set extracted [dict create]
foreach kind {max min} {
  dict set names $kind [lsort -unique [concat [dict get $worst $kind grt] [worst_endpoints $kind $path_count]]]
  dict set extracted $kind [slacks [dict get $names $kind] $kind]
}

# Global-route parasitics again for the same endpoints
estimate_parasitics -global_routing
set grt [dict create]
foreach kind {max min} {
  dict set grt $kind [slacks [dict get $names $kind] $kind]
}

set channel [open $reports/${source}_correlation.txt w]
puts $channel "Slack on global-route parasitics against extraction, $source, ps"
foreach kind {max min} label {setup hold} {
  set rows {}
  foreach name [dict get $names $kind] {
    set g [dict get $grt $kind $name]
    set e [dict get $extracted $kind $name]
    lappend rows [list $name $g $e [expr {$e - $g}]]
  }
  set rows [lsort -real -index 2 $rows]
  set n [llength $rows]
  set sum 0.0
  set sum_abs 0.0
  set worst_delta 0.0
  set sg 0.0; set se 0.0; set sgg 0.0; set see 0.0; set sge 0.0
  foreach row $rows {
    lassign $row name g e d
    set sum [expr {$sum + $d}]
    set sum_abs [expr {$sum_abs + abs($d)}]
    if {abs($d) > abs($worst_delta)} { set worst_delta $d }
    set sg [expr {$sg + $g}]; set se [expr {$se + $e}]
    set sgg [expr {$sgg + $g * $g}]; set see [expr {$see + $e * $e}]; set sge [expr {$sge + $g * $e}]
  }
  set var_g [expr {$n * $sgg - $sg * $sg}]
  set var_e [expr {$n * $see - $se * $se}]
  set r [expr {$var_g > 0 && $var_e > 0 ? ($n * $sge - $sg * $se) / sqrt($var_g * $var_e) : "undefined"}]
  puts $channel ""
  puts $channel [format "%s: %d endpoints (the %d worst of either), extracted minus global route: mean %+.1f, mean absolute %.1f, largest %+.1f, correlation %s" \
                   $label $n $path_count [expr {$sum / $n}] [expr {$sum_abs / $n}] $worst_delta \
                   [expr {[string is double $r] ? [format %.3f $r] : $r}]]
  puts $channel [format "%-70s %10s %10s %8s" endpoint "grt" "extracted" "delta"]
  foreach row $rows {
    lassign $row name g e d
    puts $channel [format "%-70s %10.1f %10.1f %+8.1f" $name $g $e $d]
  }
}
close $channel
puts [exec cat $reports/${source}_correlation.txt]
