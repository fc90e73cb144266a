# Abstract and timing view of the routed slice, one corner a session, since
# with both loaded the fast view gets the slow clock-to-output

source $::env(FLOW_DIR)/common.tcl
set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db $level_dir/final/6_final.odb

# The top drives the pins itself, and a driving cell in the view would be
# counted into every arc, so the view is written from the SDC without it.
set source [open $::env(FLOW_SDC)]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set view_sdc $level_dir/reports/abstract_${corner}.sdc
set sink [open $view_sdc w]
puts $sink "# Written by flow/abstract.tcl from $::env(FLOW_SDC) without set_driving_cell"
puts $sink $constraints
close $sink
set ::clock_tree_built 1
strict read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The final stage's parasitics. Extracted here, they would not reach the
# timer, and the views came out 90 ps fast at the outputs.
read_spef $level_dir/final/6_final.spef

write_timing_model -library_name ${level}_${corner} -cell_name $level $level_dir/${level}_${corner}.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
