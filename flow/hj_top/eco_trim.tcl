# Setup, slew and func hold on the ECO's final route, by threshold voltage
# alone. The flavours share their layout, so no wire moves. The full route
# after the repairs made one 600 um net from slice 7 to the south strip 58 ps
# slower and left 7 slice inputs over the slew limit (run 016).

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $level_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_3_eco.spef
}
align_port_references
set db [ord::get_db]
source $::env(FLOW_DIR)/hj_top/vt_trim.tcl
report_worst_slack -max
report_worst_slack -min

# Setup: the cells of each path under the margin. A swap updates the timing
# and frees the path objects, and reading one after it crashed the session
# (run 018), so the endpoints and driver pins are taken by name first.
set setup_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin] {
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" || [get_property $pin is_port]
         || [[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock] } {
      continue
    }
    lappend drivers [get_full_name $pin]
  }
  set end [get_property $path endpoint]
  lappend setup_paths [list [get_full_name $end] [get_property $end is_port] $drivers]
}
foreach setup_path $setup_paths {
  lassign $setup_path end_name is_port drivers
  if { $is_port } {
    set end [sta::get_port_pin [get_ports $end_name]]
  } else {
    set end [get_pins $end_name]
  }
  foreach name $drivers {
    speed_up [get_pins $name] { get_property $end slack_max }
  }
}

# Slew: the driver of each pin over the ECO's limit
set_max_transition $eco_max_slew [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
  set pin [get_pins $name]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if { [$inst isBlock] } {
      continue
    }
    while { [set faster [faster_master [set master [[$inst getMaster] getName]]]] ne "" } {
      $inst swapMaster [$db findMaster $faster]
      if { [worst_hold_through $cell] < $hold_margin } {
        $inst swapMaster [$db findMaster $master]
        break
      }
      puts "Trim: [$inst getName] $master to $faster for the slew at $name"
    }
  }
}

# Func hold last, since the full route before these sessions moved hold by
# up to 7.4 ps from what the repair left (run 019)
trim_hold $trim_hold_margin $setup_margin

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_cell_mix "Trim"
write_stage_db 5_3_eco
