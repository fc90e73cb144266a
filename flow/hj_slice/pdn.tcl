# Slice power grid: M1/M2 rails, M5/M6 straps, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells. The M6 straps become the block's supply pins, where the
# top's M8 straps land. VDD and VSS alternate half a pitch apart, so that
# a wide M8 strap can cover each of them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing [expr { $strap_pitch / 2 - $m6_strap_width }] \
  -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their supply pins are M4 bars across the whole macro, crossed here
# by M5 straps that the core's M6 straps join
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [lrepeat 4 $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch [expr { $strap_pitch / 2 }] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
