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

# Hold: the cells of each path under its margin go one flavour slower, the
# launching flop first, while that helps the path and every setup check
# through the cell keeps the setup margin. The path objects are freed by the
# first swap, so the endpoints and cells are taken by name before it.
proc trim_hold { margin setup_margin } {
  set hold_paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $margin] {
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
    lappend hold_paths [list [get_full_name $end] [get_property $end is_port] $cells]
  }
  foreach hold_path $hold_paths {
    lassign $hold_path end_name is_port cells
    if { $is_port } {
      set end [sta::get_port_pin [get_ports $end_name]]
    } else {
      set end [get_pins $end_name]
    }
    foreach cell_name $cells {
      set cell [get_cells $cell_name]
      set inst [sta::sta_to_db_inst $cell]
      while { [get_property $end slack_min] < $margin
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
