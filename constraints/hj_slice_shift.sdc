# hj_slice, mode shift

set_units -time ps -capacitance fF

# Core clock, 100 MHz for scan shift
create_clock -name clk_core -period 10000 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical timing view, so it gets 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Test controls
# scan_en is high for the whole of a shift, so every flop takes its scan input
# and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole of a scan test.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Port budgets
#
# The boundary budgets are derived in hj_slice_func.sdc. They come from the
# top's flops and wires, so they do not depend on the period. Only scan_out
# carries a share of it: 500 + 10000 / 5 = 2500.

# Lane inputs from the ingress register
set_input_delay {*}$outside -max 300 [get_ports probe_*]
set_input_delay {*}$outside -min 0 [get_ports probe_*]

# Broadcast inputs from the mid-column stage
set broadcast [get_ports {build_* cfg_* bist_start}]
set_input_delay {*}$outside -max 500 $broadcast
set_input_delay {*}$outside -min 0 $broadcast
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Results to the egress register
set_output_delay {*}$outside -max 300 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# Insert and BIST status to the east and south strips
set status [get_ports {ins_* bist_done bist_fail*}]
set_output_delay {*}$outside -max 600 $status
set_output_delay {*}$outside -min 0 $status

# Scan
set_input_delay {*}$outside -clock_fall -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -clock_fall -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports scan_out*]
