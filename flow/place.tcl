# Electrical repair, detailed placement and placed timing

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $level_dir/3_2_stitch.odb
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en and test_mode are held by case analysis in this mode, so repair
# would skip their nets, which switch in shift. They are freed for repair.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls
detailed_placement {*}$detailed_place_args
check_placement -verbose

# Timing: setup at SS, hold at FF, clocks still ideal
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/place_hold.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_cell_mix "Placed"
puts [format "Utilization %.1f%%" [expr { 100.0 * [core_utilization] }]]
write_stage_db 3_place

# Routability estimate, for the channel mouths in particular; the database
# is already written, so the guides stay out of it
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose
