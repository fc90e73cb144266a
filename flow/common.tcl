# Shared by the stages: libraries, constraints and reports

source $::env(ORFS_VARS)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports

# Reads both corners, or the one named, ahead of the database.
proc read_libraries { {corners {slow fast}} } {
  source $::env(PLATFORM_TCL)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Runs a command and fails on any warning that it prints. OpenSTA only warns
# when an SDC object matches nothing, so a constraint would silently vanish.
proc strict { args } {
  utl::teeStringBegin
  set failed [catch { uplevel 1 $args } message]
  set output [utl::teeStringEnd]
  if { $failed } {
    error $message
  }
  set warnings [regexp -all -line {^(\[WARNING|Warning:)} $output]
  if { $warnings > 0 } {
    error "$warnings warning(s) from: $args"
  }
}

proc read_constraints { } {
  strict read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { [info exists ::signal_wire_layers] } {
    set_wire_rc -signal -layers $::signal_wire_layers
  }
}

# Cell counts by kind and threshold voltage, macros apart
proc report_cell_mix { title } {
  set counts [dict create]
  set total 0
  set area 0.0
  set macro_area 0.0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if { [$master isBlock] } {
      incr macros
      set macro_area [expr { $macro_area + $width * $height }]
      continue
    }
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
      continue
    }
    incr total
    set area [expr { $area + $width * $height }]
    if { ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
      set vt other
    }
    dict incr counts $vt
  }
  puts "$title: $total cells, [format %.1f $area] um2, $macros macros [format %.1f $macro_area] um2"
  foreach vt {L R SL other} {
    set count [expr { [dict exists $counts $vt] ? [dict get $counts $vt] : 0 }]
    puts [format "  %-6s %6d  %5.1f%%" ${vt}VT $count [expr { 100.0 * $count / max($total, 1) }]]
  }
}

# Cells, taps and macros over the core, as signoff counts utilization
proc core_utilization { } {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER} } {
      continue
    }
    set used [expr { $used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  set core [$block getCoreArea]
  set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  return [expr { $used / $core_area }]
}

proc write_stage_db { name } {
  write_db $::level_dir/$name.odb
  puts "Wrote $::level_dir/$name.odb"
}

# Late clock arrival at every clock pin of a register or macro, which is the
# slow corner's: spread, and the spread of the middle nine tenths
proc report_clock_arrivals { } {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set low [lindex $arrivals [expr { $count / 20 }]]
  set high [lindex $arrivals [expr { $count - 1 - $count / 20 }]]
  puts [format "Clock arrival at %d pins: %.1f to %.1f ps, middle 90%% %.1f to %.1f ps" \
    $count [lindex $arrivals 0] [lindex $arrivals end] $low $high]
}
