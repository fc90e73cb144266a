# Slice settings by stage

# Floorplan
set target_utilization 0.54
# Standard-cell area grows from the synthesized netlist (scan flops counted)
# to the routed slice by taps, the clock tree, hold buffers and repair:
# 2,260 to 2,717 um2 in run 004. The core is sized for the routed area.
set cell_growth 1.20
set die_aspect 2.0
set core_margin 1.08
set top_layer M6
set pin_layer M4
set pin_size {0.192 0.024}
set macro_master fakeram_256x64
set macro_keepout 1.08

# Each channel between facing ways holds, for its two macros, five hold
# buffers and one mux cell for every input pin and a compare cell for every
# output pin. The floorplan sizes it for that at this fill, plus both keep-outs.
set hold_buffers_per_pin 5
set channel_mux_cell AO22x1_ASAP7_75t_L
set channel_compare_cell XOR2x1_ASAP7_75t_L
set channel_fill 0.5

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4
# The M1 and M2 rails are thin (about 50 ohm/um together), so the M5 straps
# stand every 2.7 um; at 5.4 um a clock buffer between two straps dropped
# 5 mV along the rails.
set m5_strap_pitch 2.7
# The core grid stops this far from the SRAMs, inside their keep-out, so that
# the straps pass the last rail below a macro and take a via there
set sram_grid_halo 0.54
set m6_strap_width 0.288

# Placement
set global_place_args {-timing_driven}
set place_density 0.60
set signal_layers M2-M6
set clock_layers M4-M6
set detailed_place_args {}

# Clock tree. The SRAM clock pins join the register tree after it is built.
set detached_clock_masters [list $macro_master]
set detached_clock_pin clk
set detached_clock_mode leaf
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 30
set cts_cluster_diameter 30
# Each SRAM clock pin has a buffer of its own. A leaf's BUFx16f there, on the
# core's top row, drew the slice's worst VSS drop (0.636% in run 009, at
# clkbuf_macro_g_way_0) while it drives one pin a few um away; a BUFx4f
# drives that load and draws a quarter of the current.
set macro_clock_buffer BUFx4f_ASAP7_75t_L

# Timing repair margins (ps). Hold inside a block reads a few ps worse in
# flat timing than alone, so the block keeps that much in hand.
set setup_margin 10
set hold_margin 5

# Routing
set routing_adjustment 0.25
# Fill of each threshold voltage, since a row takes the implant of its cells
set fill_cells $::env(FILL_CELLS)
set block_gds {}
