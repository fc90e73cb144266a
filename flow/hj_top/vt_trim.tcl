# Threshold-voltage trims on a routed database, shared by the ECO's last
# sessions (eco_trim_shift.tcl and eco_trim.tcl). The flavours share their
# layout, so a swap moves no wire. Needs ::db, the session's database.

proc faster_master { name } {
  if { [regsub {_R$} $name {_L} faster] || [regsub {_L$} $name {_SL} faster] } {
    return $faster
  }
  return ""
}

proc worst_hold_through { cell } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# A cell goes one flavour faster while that helps its check and keeps every
# hold check through it above the margin
proc speed_up { pin check } {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  while { [set faster [faster_master [[$inst getMaster] getName]]] ne "" } {
    set master [[$inst getMaster] getName]
    set before [uplevel 1 $check]
    $inst swapMaster [$::db findMaster $faster]
    if { [uplevel 1 $check] <= $before + 0.5 || [worst_hold_through $cell] < $::hold_margin } {
      $inst swapMaster [$::db findMaster $master]
      return
    }
    puts "Trim: [$inst getName] $master to $faster"
  }
}

proc slower_master { name } {
  if { [regsub {_SL$} $name {_L} slower] || [regsub {_L$} $name {_R} slower] } {
    return $slower
  }
  return ""
}

proc worst_setup_through { cell } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# How much later, at FF, the register that this session's at_mean_arrival
# chose for each clock arrives than the one nearest FF's mean (ps). The sign-off
# command reads one corner a session, so at FF its port budgets count from
# the register nearest FF's own mean, while a session with both corners
# takes the one nearest the mean at both. A path from an input port then
# reads hold here better than in sign-off by this much, and one into an
# output port worse: on run 020's main build the trim read +4.4 ps at
# hwdata[11] and the sign-off -3.3 ps, with hclk's register here 7.8 ps
# later at FF than the sign-off's.
proc port_reference_offsets { } {
  # Arrivals are read from the search, which must be up to date
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),} $key -> clock
    set pin $::clock_arrival::chosen($key)
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $arrivals $clock fast] } {
      error "no FF arrival of $clock at its port reference [get_full_name $pin]"
    }
    set own [dict get $arrivals $clock fast]
    # The register that a session with FF alone would choose: the one whose
    # arrival lies nearest FF's mean
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means fast]
    set nearest ""
    dict for {register corners} $pins {
      if { [dict exists $corners fast]
           && ($nearest eq "" || abs([dict get $corners fast] - $mean) < abs($nearest - $mean)) } {
        set nearest [dict get $corners fast]
      }
    }
    dict set offsets $clock [expr { [sta::time_sta_ui $own] - [sta::time_sta_ui $nearest] }]
  }
  dict for {clock offset} $offsets {
    puts [format "Trim: %s's port reference %+.1f ps from the register nearest its mean at FF" $clock $offset]
  }
  return $offsets
}

# The hold that a path needs here: the margin, and for a path from or to a
# port, the offset of its clock's reference where it favours this session
proc hold_needed { path margin offsets } {
  set needed $margin
  foreach {side property sign} {startpoint startpoint_clock 1 endpoint endpoint_clock -1} {
    if { ![get_property [get_property $path $side] is_port] } {
      continue
    }
    set clock [get_property $path $property]
    if { $clock eq "" || $clock eq "NULL" } {
      continue
    }
    set name [get_property $clock name]
    if { [dict exists $offsets $name] } {
      set needed [expr { $needed + max(0.0, $sign * [dict get $offsets $name]) }]
    }
  }
  return $needed
}

# Hold: the cells of each path under its margin go one flavour slower, the
# launching flop first, while that helps the path and every setup check
# through the cell keeps the setup margin. The path objects are freed by the
# first swap, so the endpoints and cells are taken by name before it.
proc trim_hold { margin setup_margin } {
  set offsets [port_reference_offsets]
  set widest $margin
  foreach offset [dict values $offsets] {
    set widest [expr { max($widest, $margin + abs($offset)) }]
  }
  set hold_paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $widest] {
    set needed [hold_needed $path $margin $offsets]
    if { [get_property $path slack] >= $needed } {
      continue
    }
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" || [get_property $pin is_port]
           || [[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock] } {
        continue
      }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set end [get_property $path endpoint]
    lappend hold_paths [list [get_full_name $end] [get_property $end is_port] $cells $needed]
  }
  foreach hold_path $hold_paths {
    lassign $hold_path end_name is_port cells needed
    if { $is_port } {
      set end [sta::get_port_pin [get_ports $end_name]]
    } else {
      set end [get_pins $end_name]
    }
    foreach cell_name $cells {
      set cell [get_cells $cell_name]
      set inst [sta::sta_to_db_inst $cell]
      while { [get_property $end slack_min] < $needed
              && [set slower [slower_master [set master [[$inst getMaster] getName]]]] ne "" } {
        set before [get_property $end slack_min]
        $inst swapMaster [$::db findMaster $slower]
        if { [get_property $end slack_min] <= $before + 0.1 || [worst_setup_through $cell] < $setup_margin } {
          $inst swapMaster [$::db findMaster $master]
          break
        }
        puts "Trim: $cell_name $master to $slower for the hold at $end_name"
      }
    }
  }
}
