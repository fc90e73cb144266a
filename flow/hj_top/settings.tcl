# Top settings by stage

# Floorplan
set slice_master hj_slice
set slice_count 8
set west_strip 12.0
set east_strip 12.0
set south_strip 30.0
set north_margin 1.08
set core_margin 1.08
set slice_channel 4.0
set slice_keepout 0.54
set top_layer M7
set pin_layer M4
set south_pin_layer M5
set pin_size {0.192 0.024}
set south_pin_size {0.024 0.192}

# Power grid. The M5 straps stand every 2.7 um, as in the slice, since the
# rails are about 50 ohm/um and the strips hold the clock taps. The M6 straps
# of the strips and channels lie under the M8 straps. M7 connectors and M9
# straps come in a VDD and VSS pair every 5.4 um, so that each 16 um bump pad
# covers three straps of its rail.
set rail_pitch 0.54
set strap_pitch 5.4
set m5_strap_pitch 2.7
set strip_strap_width 0.288
set connector_width 0.544
set connector_gap 0.128
set connector_pitch 5.4
set mesh_width 1.6
set mesh_pitch 5.4
# Core grid edge around a slice, inside its row keep-out (um)
set slice_grid_halo 0.27

# Placement. Units go to their strips by instance name, the first pattern
# that matches deciding; the broadcast stage sits in a band at mid-column.
set strip_units {
  u_ingress/* west
  u_scan_entry_* west
  u_build_bcast/* broadcast
  u_egress/* east
  u_* south
}
set broadcast_band 40.0
set place_density 0.60

# Timing-driven placement adds buffers that join no region, and the placer
# keeps them out of every region, so they would land in the channels far
# from their nets. Repair after placement puts them where the nets run.
set global_place_args {}
set signal_layers M2-M7
set clock_layers M4-M7

# The nets that repair cares about run the column's length on M7 and cross
# the strips on M6, so wires are estimated on those layers until they are
# routed
set signal_wire_layers {M6 M7}

# Repair buffers on the long nets across the column land over a slice, up to
# half a slice from the nearest channel or strip, so legalization may move
# them that far (um)
set detailed_place_args {-max_displacement {80 45}}

# Clock tree. The builder's own balance reads the slices' insertion delay
# wrongly, so their clock pins get a branch of their own, balanced against
# that delay afterwards in steps of one delay buffer (ps at SS and FF; a BUFx4
# stage in front of a tap measured 25.7 and 13.4 ps in run 009).
set detached_clock_masters [list $slice_master]
set detached_clock_pin clk_core
set detached_clock_mode branch
set block_timing_view $::env(SLICE_DIR)/${slice_master}_slow.lib
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_steps {25.7 13.4}
set clock_delay_stages_max 16
# hclk and tck are delayed at their roots to clk_core's mean arrival, for
# shift, where the three clocks are one waveform
set matched_clocks {hclk tck}
set matched_clock_stages_max 40
# What routing adds to the placement estimates that the tree stage reads (ps
# at SS and FF), from run 015's routed top read both ways: shift hold from the
# seed registers into their shadows came out 18 / 13 ps lower on average
# (24 / 18 at most), and the south strip's registers 52 / 35 ps later against
# the rest of the top's registers.
set routed_seed_allowance {20 15}
set routed_south_allowance {52 35}
# Where the slices' branch aims their latest flop against the mean of the
# top's clk_core registers at the tree stage's estimate (ps at SS and FF).
# In run 019 the tree stage had it 16.2 ps before the mean at SS and 13.4 ps
# after it at FF, and flat timing of the routed block 44.5 / 19.2 ps before
# it: routing moved the slices 28.3 / 32.6 ps earlier against the top's
# registers. Flat skew through both levels is least when the slices' flops
# (41 ps from first to last at SS, 40 at FF) sit in the middle of the
# top's (67 / 46 ps), which puts the slices' latest flop about 10 ps after
# the top's mean at both corners; run 019's figures put the flat skew at
# 126.7 ps at SS against 75 ps once centred. The allowance is that target
# plus the drift: 10 + 28.3 and 9 + 32.6.
set routed_block_allowance {38 42}
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 30
set cts_cluster_diameter 30
# The top's own clk_core tree, in bands of about a slice pitch along the strips
set clock_tree_script $::env(FLOW_DIR)/hj_top/clock_tree.tcl
set clock_band 86.4
set south_clock_bands 4
set clock_repeater_distance 60.0

# Timing repair margins (ps)
set setup_margin 10
set hold_margin 5
# The ECO's repairs in shift and func are followed by a full route, which
# lowered hold by 4.2 to 7.4 ps on the paths nearest the margin (run 019),
# and sign-off wants 3 ps to spare. The trims on the final route then work
# to the trim margin.
set eco_hold_margin 8
set trim_hold_margin 3.5
# The kit's limit is 320 ps. The ECO works to 300 ps, since the full route
# raised one pin from 193 to 349 ps (run 020) and left the worst at 316 ps.
set eco_max_slew 300

# Routing
set routing_adjustment 0.25
# Fill of each threshold voltage, since a row takes the implant of its cells
set fill_cells $::env(FILL_CELLS)
set block_gds [list $::env(SLICE_DIR)/final/6_final.gds]
