# Slice floorplan, scan flops and power grid

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(ORFS_RESULTS)/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
report_cell_mix "Synthesized"

proc area_um2 { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

# Area to place, with flops counted as the scan flops they become
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_um2 $master] }]
    continue
  }
  set area [area_um2 $master]
  if { [regsub {^DFF(H|L)QN(x[0-9])} [$master getName] {SDF\1\2} scan_name] } {
    set area [area_um2 [$db findMaster $scan_name]]
  }
  set cell_area [expr { $cell_area + $area }]
}

# Outline: a 2:1 die, its core inset by the margin on every side, so that
# (2 h + 2 m) h = area for a core of height h
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if { $site ne "NULL" } {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set core_target [expr { ($cell_growth * $cell_area + $macro_area) / $target_utilization }]
set m $core_margin
set core_height [expr { (-2.0 * $m + sqrt(4.0 * $m * $m + 8.0 * $core_target)) / 4.0 }]
set core_height [expr { 2 * $row_height * round($core_height / (2 * $row_height)) }]
set die_height [expr { $core_height + 2 * $m }]
set die_width [expr { $die_aspect * $die_height }]
set core_width [expr { $die_width - 2 * $m }]
puts [format "Cells %.1f um2 (scan flops counted), %.1f um2 expected when routed, macros %.1f um2" \
  $cell_area [expr { $cell_growth * $cell_area }] $macro_area]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr { $die_width - $m }] [expr { $die_height - $m }]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros, ordered by the way index in their names
set ways {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $macro_master } {
    continue
  }
  if { ![regexp {way[^0-9]*([0-9]+)} [$inst getName] -> way] } {
    error "No way index in macro name [$inst getName]"
  }
  lappend ways [list $way $inst]
}
set ways [lsort -integer -index 0 $ways]
if { [llength $ways] < 3 || [llength $ways] > 5 } {
  error "Expected 3 to 5 $macro_master macros, one a way, found [llength $ways]"
}
set macro [[lindex $ways 0 1] getMaster]
set macro_width [ord::dbu_to_microns [$macro getWidth]]
set macro_height [ord::dbu_to_microns [$macro getHeight]]

# Channel width from what it must hold for its two facing macros
set inputs 0
set outputs 0
foreach iterm [[lindex $ways 0 1] getITerms] {
  if { [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [[$iterm getMTerm] getName] eq "clk" } {
    continue
  }
  if { [$iterm isInputSignal] } {
    incr inputs
  } elseif { [$iterm isOutputSignal] } {
    incr outputs
  }
}
set buffer_area [area_um2 [$db findMaster $::env(HOLD_BUF_CELL)]]
set mux_area [area_um2 [$db findMaster $channel_mux_cell]]
set compare_area [area_um2 [$db findMaster $channel_compare_cell]]
set per_macro [expr { $inputs * ($hold_buffers_per_pin * $buffer_area + $mux_area) + $outputs * $compare_area }]
set channel [expr { 2 * $per_macro / ($macro_height * $channel_fill) + 2 * $macro_keepout }]
set channel [expr { $site_width * ceil($channel / $site_width) }]
puts [format "Channel: %d inputs and %d outputs a macro, %.1f um2 of cells a macro, %.3f um wide" \
  $inputs $outputs $per_macro $channel]

# Facing pairs along the north edge, centred west to east. Even ways are
# mirrored (FN) so that their pins face the next odd way across a channel,
# and pairs stand back to back. With an odd count the last way is mirrored
# too, its pins facing the logic east of it. The bottom edge sits on the M4
# track grid, so the pins are on tracks.
set track 0.048
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set macro_y [expr { $track * floor(($core_top - $macro_height) / $track) }]
set gaps {}
for { set index 0 } { $index < [llength $ways] - 1 } { incr index } {
  lappend gaps [expr { $index % 2 == 0 ? $channel : 2 * $macro_keepout }]
}
set group_width [expr { [llength $ways] * $macro_width + [tcl::mathop::+ {*}$gaps] }]
set x [expr { ($die_width - $group_width) / 2 }]
foreach entry $ways gap [concat $gaps 0] {
  lassign $entry way inst
  set x [expr { $core_left + $site_width * round(($x - $core_left) / $site_width) }]
  set orient [expr { $way % 2 == 0 ? "MY" : "R0" }]
  place_macro -macro_name [$inst getName] -orientation $orient -location [list $x $macro_y]
  $inst setPlacementStatus FIRM
  puts [format "Way %d: %s at %.3f %.3f %s" $way [$inst getName] $x $macro_y $orient]
  set x [expr { $x + $macro_width + $gap }]
}

# Pins in data-flow order, south to north: inputs on the west edge with the
# clock and reset at mid-height, outputs on the east edge
proc ports_matching { direction patterns } {
  set result {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      regsub {\[[0-9]+\]$} [$bterm getName] {} base
      if { [$bterm getIoType] eq $direction && [string match $pattern $base]
           && [lsearch -exact $result $bterm] < 0 } {
        lappend result $bterm
      }
    }
  }
  return $result
}

proc place_edge { bterms x } {
  global pin_layer pin_size core_margin die_height
  set count [llength $bterms]
  set pitch [expr { ($die_height - 2 * $core_margin) / $count }]
  set index 0
  foreach bterm $bterms {
    set y [expr { $core_margin + ($index + 0.5) * $pitch }]
    set y [expr { 0.012 + 0.048 * round(($y - 0.012) / 0.048) }]
    place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

set west [ports_matching INPUT {probe_* build_* cfg_* bist_* scan_* test_mode}]
set middle [expr { [llength $west] / 2 }]
set west [linsert $west $middle {*}[ports_matching INPUT {clk_core rst_n}]]
set east [ports_matching OUTPUT {res_* ins_* bist_* scan_*}]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [lsearch -exact [concat $west $east] $bterm] < 0 } {
    error "Port [$bterm getName] belongs to no edge group"
  }
}
place_edge $west 0
place_edge $east $die_width
puts "Pins: [llength $west] west, [llength $east] east"

# Taps and endcaps; rows are cut around each macro by the keep-out
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/hj_slice/pdn.tcl

report_cell_mix "Floorplan"
puts [format "Utilization %.1f%%" [expr { 100.0 * [core_utilization] }]]
write_stage_db 2_floorplan
