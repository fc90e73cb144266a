# Global route, and repair on its parasitics

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $level_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Critical nets go to the upper, less resistive layers. Without that, the
# top's long nets ran on M3 at 36 ohm/um and setup read 700 ps short.
pin_access
global_route -resistance_aware -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
align_port_references
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair on the routed estimate, then legalize and route what moved. The
# legalizer's moves cost a few ps of hold, so hold is repaired once more on
# the rerouted nets.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
foreach round {1 2} {
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement {*}$detailed_place_args
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
  estimate_parasitics -global_routing
}
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/global_route_hold.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_clock_arrivals
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_mix "Global route"
puts [format "Utilization %.1f%%" [expr { 100.0 * [core_utilization] }]]
write_stage_db 5_1_global_route
