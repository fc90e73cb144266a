# Slew and func timing repair on the routed top after the shift session, and
# the detailed route of every net again. Reads
# 5_3_eco_shift.odb and writes 5_3_eco.odb.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hj_top/eco_procs.tcl
read_libraries
read_db $level_dir/5_3_eco_shift.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Nets that the shift session added have no extracted parasitics. They are
# short, and the final stage extracts every net again.
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_2_route.spef
}
align_port_references
est::set_parasitics_src placement

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# The shift session's cells have their guides and no wires yet, so the
# detailed route below takes them with the func session's
set changed {}

proc report_eco { title } {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [utl::teeStringEnd]
  puts "ECO, $title: [regexp -all -line {\(VIOLATED\)$} $report] slew, capacitance and fanout violators"
}
report_eco "after the shift session"

# Slew with 30% of the limit to spare, capacitance and fanout with a fifth.
# The repair finds its nets on the route stage's extraction, but the full
# route below routes every net again: on run 017's top, the slew of the pins
# over 220 ps at the route stage came out up to 1.41 times as high once routed
# again (1.35 at the 99th percentile), and 7 pins that had 230 to 248 ps,
# under a fifth's margin, broke the 320 ps limit. A margin of 30% (224 ps)
# takes those nets in.
#
# The repair estimates the nets that it rebuilds, and on M6 and M7 the long
# nets into the end slices, which the router put lower, looked clean while
# 47 broke the limit once extracted (run 015). The extraction of the crowded
# west strip reads more per micron than any one layer's figure, so the
# repair estimates with the wire RC measured there (kohm/um and fF/um, as
# setRC.tcl gives them). On run 017's extracted route
# at SS, net1518, the west strip's net into u_slice_0/build_key[18] with the
# worst slew, had 36.7 fF and 6.0 kohm over the 156 um that the placement
# estimate gives it, where M3 and M4 give 28.2 ohm/um and 0.172 fF/um. With
# these figures the estimate of the 1,448 slice inputs came within 11% of
# the extraction at the 99th percentile of the pins over 150 ps, and read
# 342 ps for the 349 ps of that pin.
set_wire_rc -signal -resistance 0.0385 -capacitance 0.235
repair_design -slew_margin 30 -cap_margin 20 -verbose
set_wire_rc -signal -layers $signal_wire_layers
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
report_eco "repaired, new nets estimated"

# Only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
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
puts "ECO: [llength $changed] cells added or resized in func"

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Every signal and clock net loses its wires and is routed again from its
# guides. Routed only where the cells changed, the detailed route met the
# old wires in the crowded strips and stopped with 3,568 (run 015) and 4,971
# markers; the full route of the same placements ends clean.
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route again"

detailed_route_retrying $report_dir/eco_drc.rpt

report_cell_mix "ECO"
write_stage_db 5_3_eco
