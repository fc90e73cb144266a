# Top settings by stage

# Floorplan
set slice_master hj_slice
set slice_count 8
set west_strip 12.0
set east_strip 12.0
set south_strip 24.0
set north_margin 1.08
set core_margin 1.08
set slice_channel 4.0
set slice_keepout 0.54
set top_layer M7
set pin_layer M4
set south_pin_layer M5
set pin_size {0.192 0.024}
set south_pin_size {0.024 0.192}

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4
set connector_pitch 10.8
set mesh_width 1.6
set mesh_pitch 10.8

# Placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7
