# Abstract and timing view of the placed slice, one corner a session, for
# CI's check of the top's constraints before the slice is routed. Clocks are
# ideal and wires estimated, so these views are not for the top's timing.

source $::env(FLOW_DIR)/common.tcl
set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db $level_dir/3_place.odb
read_constraints
estimate_parasitics -placement

set views $level_dir/placed_views
file mkdir $views
write_timing_model -library_name ${level}_${corner} -cell_name $level $views/${level}_${corner}.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
