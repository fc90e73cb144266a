# Hand-off views of one level, one step a session; run by scripts/views.py

source $::env(VIEW_ORFS_VARS)
set level $::env(VIEW_LEVEL)
set step $::env(VIEW_STEP)

# The kit's Liberty puts timing groups on output pins, once a cell
suppress_message STA 1212

proc read_libraries { corners } {
  set cell_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [concat $::env([dict get $cell_libraries $corner]) $::env(VIEW_MACRO_LIBS_$corner)] {
      read_liberty -corner $corner $library
    }
  }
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
    # at every corner loaded, so all three are read together
    set corners {slow typical fast}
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
  }

  check {
    set corners {slow typical fast}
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
