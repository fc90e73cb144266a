# Detailed route

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $level_dir/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

write_stage_db 5_2_route
