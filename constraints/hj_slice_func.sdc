# hj_slice, mode func

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk_core -period 943.3 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 28 [get_clocks clk_core]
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
# scan_en is low in mission mode, so every flop takes its functional input and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# test_mode is high only during a scan test.
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Port budgets
#
# Slice inputs are captured by registers at the west edge and outputs leave
# registers at the east edge (rst_n aside), so the slice needs little of the
# cycle at its pins. We give the top what its side of each boundary path
# takes, plus margin. Figures are SS (0.63 V, 100 C), RVT, with wires on M7
# from the platform's layer RC and repeated where long:
#
#   top flop clock to QN (SDFHx2, 7 fF)        105
#   top flop setup                               55
#   DLLx1 lockup latch clock to Q                61
#   40 um, strip and channel beside a slice       5
#   320 um, mid-column stage to slice 0 or 7    190   (one BUFx8 repeater)
#   620 um, slice 7 to the south strip          370   (three BUFx8 repeaters)
#   clock skew between top and slice flops      100   (the flat limit)
#
#   group             top side                        need  budget  slice keeps
#   probe_*           105 + 5 + 100                    210     300          615
#   build_*, cfg_*,   105 + 190 + 100                  395     500          415
#     bist_start
#   rst_n             105 + 190 + 100                  395     450          465
#   res_*             5 + 55 + 100                     160     300          615
#   ins_*, bist_*     370 + 55 + 100                   525     600          315
#
# "Slice keeps" is 943.3 - 28 - budget. At the first placement (SS, clocks
# still ideal) the slice used at most 225 ps of it on an input and 215 on an
# output. rst_n is the synchronous reset of every flop and has no register at
# the edge, so it used 380 ps, and we give it 50 ps of the top's margin.
# Minimum delays are 0: hold across the boundary is judged flat.
#
# Scan ports run through lockup latches that are transparent while the clock
# is low, so both are referenced to the falling edge. scan_in comes from the
# top's entry latch, which must be placed beside the west edge (61 + 5 + 100
# = 166, budget 250). scan_out goes from the slice's exit latch to the top's
# scan_out pin in the south strip (up to 650 um, about 400 ps, plus 100 of
# skew) and then the tester's fifth of the period, so its budget is
# 500 + 943.3 / 5 = 689.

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
set_output_delay {*}$outside -clock_fall -max 689 [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports scan_out*]
# The tester strobes scan_out only during a shift, which the shift mode times.
# In this mode the exit latch passes the value of a flop that nobody samples.
set_false_path -to [get_ports scan_out*]
