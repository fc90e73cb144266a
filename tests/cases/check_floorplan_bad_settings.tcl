# Slice settings that break the floorplan targets, for scripts/check_floorplan.tcl
source flow/hj_slice/settings.tcl
set target_utilization 0.60
set top_layer M7
set signal_layers M2-M7
