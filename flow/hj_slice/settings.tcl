# Slice settings by stage

# Floorplan
set target_utilization 0.54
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
set m6_strap_width 0.288

# Placement
set place_density 0.60
set signal_layers M2-M6
set clock_layers M4-M6
