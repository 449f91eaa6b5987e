# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set vt_flavors {L R SL}
set clock_period_ps 1000
set thread_count 4

# Corners and the kit's name for them
set corners {slow SS typical TT fast FF}

# Macros of the kit, each with only a typical view, timed with a 10% derate
set macro_cells {fakeram_256x128 fakeregfile_128x64}

# Cells kept out of mapping and repair. DFFHQx4 and DFFLQx4 have no scan twin,
# so every flop must come out as DFFHQN to be swapped for SDFH later.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
set synth_dont_use_cells [concat $dont_use_cells {SDF* DHL* DLL*}]

set tap_cell TAPCELL_ASAP7_75t_R
set hold_buffer_cell BUFx2_ASAP7_75t_R
set lockup_latch_cell DLLx1_ASAP7_75t_R
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(S?L|R)$}
set scan_flop_twin {SDFHx\1_ASAP7_75t_\2}

proc vt_name {flavor} {
  return [dict get {L LVT R RVT SL SLVT} $flavor]
}

# Standard cell Liberty files of one corner, every flavor
proc liberty_files {corner} {
  global corners lib_dir vt_flavors
  set kit [dict get $corners $corner]
  set files {}
  foreach flavor $vt_flavors {
    set vt [vt_name $flavor]
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  return $files
}

proc macro_liberty_files {} {
  global macro_cells lib_dir
  set files {}
  foreach cell $macro_cells {
    lappend files $lib_dir/$cell.lib
  }
  return $files
}

proc lef_files {} {
  global lef_dir vt_flavors macro_cells
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavor $vt_flavors {
    lappend files $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach cell $macro_cells {
    lappend files $lef_dir/$cell.lef
  }
  return $files
}

# Hardened blocks listed in BLOCKS come from their own build folders, from
# the views that BLOCK_VIEWS names (the routed block's by default)
proc block_view {block kind {corner ""}} {
  set views abstract
  if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
    set views $::env(BLOCK_VIEWS)
  }
  if {$kind eq "lef"} {
    return build/$block/$views/$block.lef
  }
  return build/$block/$views/${block}_$corner.lib
}

proc blocks {} {
  if {[info exists ::env(BLOCKS)]} {
    return $::env(BLOCKS)
  }
  return {}
}

# Read the technology, cells, macros and blocks into OpenROAD
proc read_physical_views {} {
  foreach file [lef_files] {
    read_lef $file
  }
  foreach block [blocks] {
    read_lef [block_view $block lef]
  }
}

# Read the timing views, without corner names when there is only one corner
proc read_timing_views {corner_list} {
  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
  }
  foreach corner $corner_list {
    set option {}
    if {[llength $corner_list] > 1} {
      set option [list -corner $corner]
    }
    # Read standard cells first, so that the SDC is in their ps and fF
    foreach file [liberty_files $corner] {
      read_liberty {*}$option $file
    }
    foreach file [macro_liberty_files] {
      read_liberty {*}$option $file
    }
    foreach block [blocks] {
      read_liberty {*}$option [block_view $block lib $corner]
    }
  }
}

# Parasitic estimates. Clock wires are estimated on M5, which the clock
# routes on, where the kit's average is 2.7 times too resistive.
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Open a stage's database with libraries, corners and constraints
proc open_stage {odb corner_list {sdc ""}} {
  global thread_count dont_use_cells
  set_thread_count $thread_count
  read_physical_views
  read_timing_views $corner_list
  read_db $odb
  if {$sdc ne ""} {
    read_constraints $sdc
  }
  set_dont_use $dont_use_cells
  set_flow_rc
}

# Read an SDC and fail on any warning while it is read, so that a
# constraint naming an object that does not exist stops the flow
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_quiet
  proc ::sta::sta_warn {id message} {
    ::sta::sta_warn_quiet $id $message
    error "STA-[format %04d $id] in the constraints: $message"
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_quiet ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

# Fail on any supply pin that global_connect left unconnected
proc check_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] supply pins unconnected, first [lrange $missing 0 9]"
  }
  puts "every supply pin connected"
}

# Fail on a macro that is unplaced, off the core or the manufacturing grid,
# or that overlaps another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other lx ly ux uy} $boxes {
      if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "[expr {[llength $boxes] / 5}] macros placed legally"
}

# Fail on an unconstrained endpoint, an unclocked register, a missing port
# delay or a combinational loop
proc check_timing_setup {} {
  if {![check_setup -verbose]} {
    error "the constraints leave paths untimed"
  }
  puts "every endpoint constrained"
}

# Share of each threshold flavor among the standard cells, taps left out
proc report_vt_share {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(S?L|R)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
      incr total
    }
  }
  set lines {}
  foreach flavor {L R SL} {
    lappend lines [format "%-5s %7d cells %6.1f%%" [vt_name $flavor] [dict get $counts $flavor] \
      [expr {100.0 * [dict get $counts $flavor] / $total}]]
  }
  return [join $lines \n]
}

proc stage_log {message} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] $message"
}

# Environment of every stage
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
