# Slew on the ECO's full route. The ECO's repair finds its nets on the route
# stage's extraction with 30% of the limit to spare, and then every net is
# routed again. On run 020's main build one net came out 1.81 times slower
# than at the route stage (net1564, from wire1564 in the west strip to the
# build_payload[2] pins of slices 5 to 7: 192.7 ps at u_slice_7 at the route
# stage, 348.9 ps after the full route), beyond the 1.41 times of run 017,
# and the driver was already the fastest BUFx16f. Each pin over the ECO's limit on
# the extracted full route therefore gets a buffer of its own halfway along
# its wire from the driver, only the new cells are legalized, and only the
# nets that changed are routed again. Reads 5_3_eco.odb and 5_3_eco.spef and
# writes 5_3_eco.odb when it changed something; eco_extract_slew.tcl then
# extracts again.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/hj_top/eco_procs.tcl
read_libraries
read_db $level_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_3_eco.spef
}
align_port_references
set block [ord::get_db_block]

set_max_transition $eco_max_slew [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set pins [lsort -unique [lmap {line name} [regexp -all -inline -line \
  {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] { set name }]]
if { [llength $pins] == 0 } {
  puts "ECO slew: no pin over its limit on the full route"
  exit 0
}

global_route -start_incremental
set buffer_master BUFx16f_ASAP7_75t_R
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend slices $inst
  }
}
set halo [ord::microns_to_dbu $slice_keepout]
set buffer_width [[[ord::get_db] findMaster $buffer_master] getWidth]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set nets {}
foreach name $pins {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if { [$candidate isOutputSignal] } {
      set driver $candidate
    }
  }
  if { $driver eq "" } {
    error "ECO slew: the net of $name has no driving cell"
  }
  lassign [center_of [$driver getBBox]] driver_x driver_y
  lassign [center_of [$iterm getBBox]] pin_x pin_y
  set x [expr { ($driver_x + $pin_x) / 2 }]
  set y [expr { ($driver_y + $pin_y) / 2 }]

  # Halfway may fall inside a slice, which the net goes round through a side
  # strip. The legalizer would move such a buffer to the slice's nearest
  # edge, next to one end of the net (run 024: 40 um south, beside the load,
  # and 0.39 ns on the buffer's input), so it goes into the strip of the
  # shorter way round.
  foreach macro $slices {
    set box [$macro getBBox]
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      set west [expr { $driver_x + $pin_x - 2 * [$box xMin] }]
      set east [expr { 2 * [$box xMax] - $driver_x - $pin_x }]
      set x [expr { $west <= $east ? [$box xMin] - $halo - $buffer_width : [$box xMax] + $halo }]
    }
  }
  # The tool appends a number to the names that it is given
  insert_buffer -buffer_cell $buffer_master -load_pins [list [get_pins $name]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew -net_name eco_slew_net
  lappend nets $net [$iterm getNet]
  puts [format "ECO slew: %s on a buffer of its own at %.1f %.1f (driver %s)" $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[$driver getInst] getName]]
}

# Only the new buffers move
set added {}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend added $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if { [llength $added] != [llength $pins] } {
  error "ECO slew: [llength $added] new cells for [llength $pins] pins"
}
detailed_placement {*}$detailed_place_args
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [lsort -unique $nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_slew.rpt
detailed_route_retrying $report_dir/eco_slew_drc.rpt
puts "ECO slew: [llength $added] buffers added, [llength [lsort -unique $nets]] nets routed again"
report_cell_mix "ECO slew"
write_stage_db 5_3_eco
