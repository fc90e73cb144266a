# Hand-off views of one level, one step a session; run by scripts/views.py

source $::env(VIEW_ORFS_VARS)
set level $::env(VIEW_LEVEL)
set step $::env(VIEW_STEP)

# The kit's Liberty puts timing groups on output pins, once a cell
suppress_message STA 1212

# The sequential cells come from copies without the clock gates' arc
# condition, as in the sign-off command's timing: with the kit's files, the
# registers behind a clock gate are untimed in shift, and at_mean_arrival
# chose hclk's reference from the ungated registers alone, 80 ps earlier at
# SS than the one that the sign-off command chose (run 019).
source [file join [file dirname [info script]] ungated_liberty.tcl]

proc read_libraries { corners } {
  set cell_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [concat $::env([dict get $cell_libraries $corner]) $::env(VIEW_MACRO_LIBS_$corner)] {
      read_liberty -corner $corner [ungated_liberty $library $::env(VIEW_LIBERTY_DIR) scripts/views.tcl]
    }
  }
}

# The corners that a session reads: all three unless VIEW_CORNERS names some
proc session_corners { } {
  if { [info exists ::env(VIEW_CORNERS)] && $::env(VIEW_CORNERS) ne "" } {
    return $::env(VIEW_CORNERS)
  }
  return {slow typical fast}
}

# Fails on any warning, since OpenSTA only warns when an SDC object matches
# nothing and the constraint would silently vanish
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

proc read_parasitics { corners } {
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF)
  }
}

# Slack of every port at the worst corner loaded, so that two readings of the
# constraints can be compared
proc write_port_slacks { path } {
  set lines {}
  foreach port [get_ports *] {
    if { [get_property $port direction] in {input output inout} } {
      lappend lines "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
  }
  set out [open $path w]
  puts $out [join [lsort $lines] "\n"]
  close $out
}

# Standalone constraints
#
# The SDC is read a second time, command by command, in an interpreter of its
# own whose object queries return their own text and whose SDC commands are
# written out with every variable in place. Comments and blank lines are kept
# as they stand, and loops and conditions are unrolled, so each exception
# keeps the reason written above it.
namespace eval standalone {
  variable objects {}
  variable lines {}
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers}
}

proc standalone::query { command args } {
  variable objects
  set found [uplevel #0 [list $command {*}$args]]
  if { [llength $found] == 0 } {
    if { "-quiet" ni $args } {
      error "$command $args matches nothing"
    }
    return {}
  }
  set text "\[[join [concat $command [lmap word $args { list $word }]]]\]"
  dict set objects $text 1
  return $text
}

proc standalone::reference { clock } {
  variable objects
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if { [llength $chosen] != 1 } {
    error "at_mean_arrival $clock chose [llength $chosen] registers in the first reading"
  }
  regexp {^[^,]+,(.*)$} [lindex $chosen 0] -> label
  set pin "\[get_pins [list $label]\]"
  dict set objects $pin 1
  return [list -clock $clock -reference_pin $pin]
}

proc standalone::library { path } {
  if { $path ne "/opt/signoff/sdc.tcl" } {
    error "the constraints source $path"
  }
}

proc standalone::record { args } {
  variable objects
  variable lines
  set words {}
  # No expr here, which would turn 0.90 into 0.9
  foreach word $args {
    if { [dict exists $objects $word] } {
      lappend words $word
    } else {
      lappend words [list $word]
    }
  }
  lappend lines [join $words]
  return {}
}

proc standalone::emit { script } {
  variable lines
  set command {}
  foreach line [split $script "\n"] {
    append command $line "\n"
    if { ![info complete $command] } {
      continue
    }
    set text [string trim $command]
    set command {}
    if { $text eq "" || [string index $text 0] eq "#" } {
      lappend lines $text
      continue
    }
    regexp {^(\S+)} $text -> first
    switch $first {
      foreach {
        if { [llength $text] != 4 } {
          error "unsupported loop: $text"
        }
        lassign $text - variable list body
        foreach value [sdc eval [list subst $list]] {
          sdc eval [list set $variable $value]
          emit $body
        }
      }
      if {
        if { [llength $text] != 3 } {
          error "unsupported condition: $text"
        }
        lassign $text - condition body
        if { [sdc eval [list expr $condition]] } {
          emit $body
        } else {
          lappend lines "# Not applied at this level, where \"$condition\" is false:"
          foreach command_line [split [string trim $body] "\n"] {
            lappend lines "#   [string trim $command_line]"
          }
        }
      }
      set - source {
        sdc eval $text
        # A timer setting stays in the copy, as the timer reads it there
        if { [regexp {^set\s+::sta_\w+\s+\S+$} $text] } {
          lappend lines $text
        }
      }
      default {
        set before [llength $lines]
        sdc eval $text
        if { [llength $lines] == $before } {
          error "no constraint came of: $text"
        }
      }
    }
  }
}

proc standalone::write { source target } {
  variable objects {}
  variable lines {}
  variable queries
  interp create sdc
  foreach command $queries {
    sdc alias $command standalone::query $command
  }
  sdc alias at_mean_arrival standalone::reference
  sdc alias source standalone::library
  sdc alias unknown standalone::record
  sdc eval { set ::clock_tree_built 1 }
  set handle [open $source]
  set script [read $handle]
  close $handle
  set failed [catch { emit $script } message]
  interp delete sdc
  if { $failed } {
    error "$source: $message"
  }

  # Runs of blank lines fold into one
  set out [open $target w]
  set blank 0
  foreach line $lines {
    if { $line eq "" && $blank } {
      continue
    }
    set blank [expr { $line eq "" }]
    puts $out $line
  }
  close $out
}

switch $step {
  physical {
    read_db $::env(VIEW_DB)
    set block [ord::get_db_block]

    # Taps, fill and decap have no signal pin and stay out of the netlist
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
      set signals 0
      foreach pin [$master getMTerms] {
        incr signals [expr { [$pin getSigType] ni {POWER GROUND} }]
      }
      if { !$signals } {
        lappend physical [$master getName]
      }
    }
    write_verilog -remove_cells $physical $::env(VIEW_VERILOG)

    # The platform has one set of extraction rules, so one SPEF serves every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEW_SPEF)

    if { [info exists ::env(VIEW_LEF)] } {
      write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    }
  }

  resolve {
    # The proc picks the register whose clock arrival lies nearest the mean
    # at every corner loaded, so all three are read together for the
    # hand-off. The sign-off command reads one corner a session and so picks
    # a register for each; the flat timing check resolves each corner alone.
    set corners [session_corners]
    read_libraries $corners
    read_db $::env(VIEW_DB)
    read_parasitics $corners
    set ::clock_tree_built 1
    strict read_sdc $::env(VIEW_SDC)

    foreach key [lsort [array names ::clock_arrival::chosen]] {
      regexp {^([^,]+),(.*)$} $key -> clock label
      puts "VIEW reference $clock $label"
      lassign [::clock_arrival::measure $clock] name pins means
      set pin $::clock_arrival::chosen($key)
      set own [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
      dict for {corner mean} $means {
        puts [format "VIEW arrival %s %s %.1f %.1f" $clock $corner \
          [sta::time_sta_ui $mean] [sta::time_sta_ui [dict get $own $corner]]]
      }
    }
    write_port_slacks $::env(VIEW_SLACKS)
    standalone::write $::env(VIEW_SDC) $::env(VIEW_STANDALONE)
  }

  check {
    set corners [session_corners]
    read_libraries $corners
    read_db $::env(VIEW_DB)
    read_parasitics $corners
    strict read_sdc $::env(VIEW_SDC)
    write_port_slacks $::env(VIEW_SLACKS)
  }

  liberty {
    set corner $::env(VIEW_CORNER)
    read_libraries $corner
    read_db $::env(VIEW_DB)
    read_parasitics $corner
    strict read_sdc $::env(VIEW_SDC)
    write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEW_LIBERTY)
  }

  default {
    error "views.tcl: unknown step $step"
  }
}
