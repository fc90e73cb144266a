# Shift clocking and hold on the routed top, measured on the extracted
# parasitics, after the threshold-voltage swaps of eco.tcl. The tree stage
# delays the seed word gates and the east taps with an allowance for what
# routing adds; this session adds what the routed database still needs and
# repairs shift hold. Written to 5_3_eco_shift.odb, which eco_route.tcl routes.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/hj_top/shift_clocks.tcl
read_libraries_ungated
read_db $level_dir/5_3_eco.odb
set ::clock_tree_built 1
read_aligned_sdc $::env(FLOW_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists signal_wire_layers] } {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Nets that the repair adds get estimates; every routed net keeps its
# extracted parasitics
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_2_route.spef
}
align_port_references
est::set_parasitics_src placement

# The session routes its changes globally, so that the guides of its nets
# are in the database for the detailed route after the func session
global_route -start_incremental

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $report_dir/eco_shift_hold_before.rpt

delay_seed_gates {0 0} eco
delay_east_taps {0 0} eco

report_worst_slack -min
report_tns -min
if { ![info exists hold_repair_args] } {
  set hold_repair_args {}
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose {*}$hold_repair_args

# Only new and resized cells move
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    lappend changed $name
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement {*}$detailed_place_args
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on changed cells lose their wires and get new guides
set rerouted [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
}
puts "ECO: [dict size $rerouted] nets to route again after shift"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_shift.rpt

set list [open $level_dir/reports/eco_shift_changed.txt w]
puts $list [join $changed \n]
close $list
puts "ECO: [llength $changed] cells added or resized in shift"

report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $report_dir/eco_shift_hold.rpt
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_cell_mix "ECO shift"
write_stage_db 5_3_eco_shift
