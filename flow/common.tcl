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
  read_aligned_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { [info exists ::signal_wire_layers] } {
    set_wire_rc -signal -layers $::signal_wire_layers
  }
}

# The first alignment counts from the values in the file
proc read_aligned_sdc { path } {
  if { [array exists ::clock_arrival::chosen] } {
    array unset ::clock_arrival::chosen
  }
  set ::port_offsets_applied [dict create]
  strict read_sdc $path
  align_port_references
}

# How much later the register that at_mean_arrival chose for each clock is
# clocked than the one that it would choose with one corner loaded (ps), at
# the slow corner's late arrival and the fast corner's early one, which the
# -max and -min delays count from. With both corners loaded it takes the
# register nearest the mean at both, while the sign-off command reads one
# corner a session and takes the one nearest that corner's mean. On run 020's
# main build hclk's register here came 7.8 ps later at FF than the
# sign-off's. The choice is made as at_mean_arrival makes it: by the midway
# arrival, among the registers that the clock reaches upright, ties going to
# the first name.
proc port_reference_offsets { } {
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),} $key -> clock
    set chosen [sta::get_full_name $::clock_arrival::chosen($key)]
    lassign [::clock_arrival::measure $clock] name pins means
    set midway [dict create]
    set vertices [dict create]
    foreach pin [dict keys $pins] {
      set vertex [lindex [$pin vertices] 0]
      set arrivals [::clock_arrival::at_vertex $vertex rise 1]
      if { [dict exists $arrivals $clock] } {
        dict set midway [sta::get_full_name $pin] [dict get $arrivals $clock]
        dict set vertices [sta::get_full_name $pin] $vertex
      }
    }
    foreach {corner side} {slow max fast min} {
      if { ![dict exists $means $corner] } {
        continue
      }
      set mean [dict get $means $corner]
      set nearest ""
      foreach name [lsort [dict keys $midway]] {
        set time [dict get $midway $name $corner]
        if { $nearest eq "" || abs($time - $mean) < abs([dict get $midway $nearest $corner] - $mean) } {
          set nearest $name
        }
      }
      set times {}
      foreach name [list $chosen $nearest] {
        set edge [::clock_arrival::edges [dict get $vertices $name] rise $side]
        lappend times [sta::time_sta_ui [dict get $edge [list $clock $corner rise]]]
      }
      dict set offsets $clock $corner [expr { [lindex $times 0] - [lindex $times 1] }]
    }
  }
  return $offsets
}

# Port budgets as the sign-off command reads them. Every input and output
# delay against a chosen register moves by that register's offset, the -max
# delays by the slow corner's and the -min ones by the fast corner's, so that
# repair here sees the sign-off's port paths: an input starts that much
# earlier and an output's budget that much later. The offsets follow the
# parasitics, so a session aligns again once it has estimated or read them.
# With one corner loaded the offsets are zero. A bound that ignores clock
# latency (the reset pins into ing*_ready) still sees the moved delay, so
# this session reads those paths up to the offset away from sign-off.
proc align_port_references { } {
  if { [array size ::clock_arrival::chosen] == 0 } {
    return
  }
  set offsets [port_reference_offsets]
  dict for {clock corners} $offsets {
    puts [format "Port reference of %s: %s ps from the register nearest each corner's mean" $clock \
      [join [lmap {corner offset} $corners { format "%s %+.1f" $corner $offset }] ", "]]
  }
  set written [file join $::level_dir reports port_delays.sdc]
  write_sdc -no_timestamp $written
  set handle [open $written]
  set lines [split [read $handle] "\n"]
  close $handle
  set moved 0
  foreach line $lines {
    if { ![regexp {^(set_input_delay|set_output_delay) (\S+) (.*-reference_pin .*)$} $line -> command value rest] } {
      continue
    }
    if { ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock] || ![dict exists $offsets $clock] } {
      error "align_port_references: no offset for: $line"
    }
    if { [string match "* -max *" " $rest "] } {
      set side slow
    } elseif { [string match "* -min *" " $rest "] } {
      set side fast
    } else {
      error "align_port_references: neither -max nor -min in: $line"
    }
    set offset [dict get $offsets $clock $side]
    set applied 0.0
    if { [dict exists $::port_offsets_applied $clock $side] } {
      set applied [dict get $::port_offsets_applied $clock $side]
    }
    set sign [expr { $command eq "set_input_delay" ? -1 : 1 }]
    # Without -add_delay the value replaces the one of the same reference
    regsub { -add_delay} $rest {} rest
    eval $command [expr { $value + $sign * ($offset - $applied) }] $rest
    incr moved
  }
  set ::port_offsets_applied $offsets
  puts "Port references aligned: $moved delays moved"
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
