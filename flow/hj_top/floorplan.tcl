# Top floorplan: the slices in one column between the west, east and south
# strips, pins by lane, scan flops and power grid

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(ORFS_RESULTS)/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
report_cell_mix "Synthesized"

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if { $site ne "NULL" } {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Slices by their index, found by master
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $slice_master && [regexp {([0-9]+)$} [$inst getName] -> index] } {
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if { [llength $slices] != $slice_count } {
  error "Expected $slice_count $slice_master instances, found [llength $slices]"
}
set master [$db findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]

# The slices repeat at a multiple of the strap pitch, so the M8 straps lie
# over the same M6 supply pins of every slice. That widens the planned
# channel to the next such multiple.
set slice_pitch [expr { $strap_pitch * ceil(($slice_height + $slice_channel) / $strap_pitch) }]
set channel [expr { $slice_pitch - $slice_height }]

# Outline on the site and row grid
set slice_x [expr { $site_width * ceil($west_strip / $site_width) }]
set slice_y [expr { $row_height * ceil($south_strip / $row_height) }]
set die_width [expr { $site_width * ceil(($slice_x + $slice_width + $east_strip) / $site_width) }]
# The top slice is snapped to the M4 tracks below, up to half a track higher
set die_height [expr { $slice_y + ($slice_count - 1) * $slice_pitch + $slice_height + $north_margin + 0.024 }]
set die_height [expr { $row_height * ceil($die_height / $row_height) }]
puts [format "Die %.3f x %.3f um; slices %.3f x %.3f um at a pitch of %.2f um, channels %.2f um" \
  $die_width $die_height $slice_width $slice_height $slice_pitch $channel]

set m $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr { $die_width - $m }] [expr { $die_height - $m }]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# One column, slice 0 at the south, all in the same orientation. Each slice
# sits on the M4 track grid, so its pins are on the top's tracks. That moves
# a channel by up to 0.048 um, which the 1.6 um M8 straps absorb.
set track 0.048
foreach entry $slices {
  lassign $entry index inst
  set y [expr { $track * round(($slice_y + $index * $slice_pitch) / $track) }]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $slice_x $y]
  $inst setPlacementStatus FIRM
}

# Pins. Lane i enters and leaves within the height of slice i; the clock and
# reset are at mid-height on the west edge, and the rest on the south edge.
proc lane_ports { prefix lane } {
  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match ${prefix}${lane}_* [$bterm getName]] } {
      lappend result $bterm
    }
  }
  return $result
}

proc spread { bterms low high layer x size { avoid {} } } {
  set count [llength $bterms]
  set pitch [expr { ($high - $low) / $count }]
  set index 0
  foreach bterm $bterms {
    set y [expr { $low + ($index + 0.5) * $pitch }]
    set y [expr { 0.012 + 0.048 * round(($y - 0.012) / 0.048) }]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

set mid_height [expr { $die_height / 2 }]
foreach entry $slices {
  lassign $entry lane inst
  set box [$inst getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  set west [lane_ports ing $lane]
  set east [lane_ports egr $lane]
  if { $low < $mid_height && $mid_height < $high } {
    # Leave the middle of this lane's span to the clock and reset
    set half [expr { [llength $west] / 2 }]
    spread [lrange $west 0 [expr { $half - 1 }]] $low [expr { $mid_height - 1.0 }] $pin_layer 0 $pin_size
    spread [lrange $west $half end] [expr { $mid_height + 1.0 }] $high $pin_layer 0 $pin_size
  } else {
    spread $west $low $high $pin_layer 0 $pin_size
  }
  spread $east $low $high $pin_layer $die_width $pin_size
}
place_pin -pin_name clk_core -layer $pin_layer -location [list 0 [expr { $mid_height - 0.24 }]] \
  -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer -location [list 0 [expr { $mid_height + 0.24 }]] \
  -pin_size $pin_size -force_to_die_boundary

# South edge in order: AHB, JTAG, scan
set south {}
foreach pattern {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp
                 tck tms tdi tdo tdo_en trst_n scan_in* scan_out* scan_en test_mode} {
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] && [lsearch -exact $south $bterm] < 0 } {
      lappend south $bterm
    }
  }
}
set pitch [expr { ($die_width - 2 * $m) / [llength $south] }]
set index 0
foreach bterm $south {
  set x [expr { $m + ($index + 0.5) * $pitch }]
  set x [expr { 0.012 + 0.048 * round(($x - 0.012) / 0.048) }]
  place_pin -pin_name [$bterm getName] -layer $south_pin_layer -location [list $x 0] \
    -pin_size $south_pin_size -force_to_die_boundary
  incr index
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
    error "Port [$bterm getName] has no place on any edge"
  }
}

# Taps and endcaps; rows are cut around each slice
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $slice_keepout -halo_width_y $slice_keepout

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/hj_top/pdn.tcl

report_cell_mix "Floorplan"
write_stage_db 2_floorplan
