# Top power grid: rails with M5 and M6 straps in the strips and channels, an
# M8/M9 mesh with its supply pins on M9, and M7 connectors between the mesh,
# the strips' M6 straps and the slices' M6 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 straps lie over the slices' M6 pins, VDD over VDD, so their offset
# comes from the lowest VDD pin of the slice's abstract
set slice_vdd ""
foreach mpin [[$master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if { [[$box getTechLayer] getName] eq "M6" } {
      set center [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      if { $slice_vdd eq "" || $center < $slice_vdd } {
        set slice_vdd $center
      }
    }
  }
}
if { $slice_vdd eq "" } {
  error "The $slice_master abstract has no VDD pin on M6"
}
set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
# A strap's offset is that of its centre line.
set mesh_offset [expr { fmod($slice_y + $slice_vdd - $core_bottom, $strap_pitch) }]

# The IR-drop solver draws the whole current of a slice pin at the pin's
# middle, and in run 009 about 5 mV of the slices' drop lay along the M6 pin
# from there to the nearest connector. One VDD and VSS connector pair therefore
# stands on either side of the slices' middle, on the M7 track grid.
set m7_pitch 0.064
set slice_middle [expr { $slice_x + $slice_width / 2 }]
set pair_left [expr { $m7_pitch * floor(($slice_middle - $connector_gap / 2 - $connector_width) / $m7_pitch) }]
set connector_offset [expr { fmod($pair_left + $connector_width / 2 - $core_left, $connector_pitch) }]
if { $connector_offset < 0 } {
  set connector_offset [expr { $connector_offset + $connector_pitch }]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strip_strap_width \
  -spacing [expr { $strap_pitch / 2 - $strip_strap_width }] -pitch $strap_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M7 -width $connector_width -spacing $connector_gap \
  -pitch $connector_pitch -offset $connector_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr { $strap_pitch / 2 - $mesh_width }] \
  -pitch $strap_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr { $mesh_pitch / 2 - $mesh_width }] \
  -pitch $mesh_pitch -offset 2.0

# No via stack runs from M5 to M8. Its M6 and M7 pads would take the 1.6 um
# height of the M8 strap, over the M6 width limit of 0.64 um, and its V7 cuts
# would have no M7 enclosure. The strips reach the mesh through their own M6
# straps and the M7 connectors instead.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 pins join the M7 connectors that cross them. The core grid
# stops inside the row keep-out, so that the last rail beside a slice still
# gets its via to M5.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master \
  -halo [lrepeat 4 $slice_grid_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen
