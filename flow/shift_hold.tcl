# Hold repair in shift, after the tree. In shift the three clocks are one
# 100 MHz waveform, so the crossings between them and the scan paths get hold
# checks that the func constraints never make. The roots of hclk and tck are
# delayed to clk_core's arrival in the tree stage. Here the seed word gates
# and the east taps get their delay cells, with the allowance for routing
# that the settings give, and shift hold is repaired. The session reads the
# shift constraints alone, since OpenSTA can't replace the func constraints'
# input delays in one session.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/hj_top/shift_clocks.tcl
read_libraries_ungated
read_db $level_dir/4_cts.odb
set ::clock_tree_built 1
read_aligned_sdc $::env(FLOW_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists signal_wire_layers] } {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
align_port_references

report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/shift_hold_before_repair.rpt
report_worst_slack -min
report_tns -min

delay_seed_gates $routed_seed_allowance cts
delay_east_taps $routed_south_allowance cts
estimate_parasitics -placement
align_port_references
report_worst_slack -min
report_tns -min

if { ![info exists hold_repair_args] } {
  set hold_repair_args {}
}
repair_timing -hold -hold_margin $hold_margin -verbose {*}$hold_repair_args
detailed_placement {*}$detailed_place_args
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/shift_hold.rpt
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_cell_mix "Shift hold"
write_stage_db 4_cts
