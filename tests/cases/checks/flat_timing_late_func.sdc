# Bad input for scripts/flat_timing.tcl: the func constraints with the setup
# uncertainty of clk_core raised to a whole period, which no path can meet
source constraints/hj_top_func.sdc
set_clock_uncertainty -setup 943.3 [get_clocks clk_core]
