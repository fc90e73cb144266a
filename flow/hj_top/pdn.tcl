# Top power grid: rails and M5 straps for the strips, an M8/M9 mesh with its
# supply pins on M9, and M7 connectors down to the slices' M6 pins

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
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set mesh_offset [expr { fmod($slice_y + $slice_vdd - $core_bottom, $strap_pitch) - $mesh_width / 2 }]
if { $mesh_offset < 0 } {
  set mesh_offset [expr { $mesh_offset + $strap_pitch }]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing [expr { $connector_pitch / 2 - 0.16 }] \
  -pitch $connector_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr { $strap_pitch / 2 - $mesh_width }] \
  -pitch $strap_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr { $mesh_pitch / 2 - $mesh_width }] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 pins join the M7 connectors that cross them
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master \
  -halo [lrepeat 4 $slice_keepout]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen
