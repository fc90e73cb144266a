# hj_top, mode shift

set_units -time ps -capacitance fF

# Clocks
# All three run at 100 MHz with one waveform and are timed together, so every
# crossing, and every lockup latch between domains, gets setup and hold
# checks.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 10000 [get_ports tck]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty, 3% of the period
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# A flat run reads the slices' netlists, whose SRAM has only a typical timing
# view, so it gets 10% there.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late 1.10 -cell_delay $sram
}

# Test controls
# scan_en is high for the whole of a shift, so every flop takes its scan input
# and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole of a scan test, so the resets bypass their
# synchronizers and the tester controls them.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival hclk]
set jtag [at_mean_arrival tck]

# Ingress lanes, from the column-scan unit
set ingress [get_ports {ing*_valid ing*_key* ing*_row* ing*_phase}]
set_input_delay {*}$core -max 425 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 375 [get_ports ing*_ready]
set_output_delay {*}$core -min 0 [get_ports ing*_ready]

# Egress lanes, to the aggregation unit
set_output_delay {*}$core -max 375 [get_ports egr*]
set_output_delay {*}$core -min 0 [get_ports egr*]

# AHB-Lite, half the period
# hresetn is released synchronously to hclk, so it is timed with the inputs.
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$ahb -max 5000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 5000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# JTAG, half the period
set_input_delay {*}$jtag -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]

# tdo and tdo_en are launched on the falling edge of tck (IEEE 1149.1). Their
# output delay is referenced to the falling edge, which leaves half a period
# from launch to pin. Against the rising edge no time would be left.
set_output_delay {*}$jtag -clock_fall -max 5000 [get_ports {tdo tdo_en}]
set_output_delay {*}$jtag -clock_fall -min 0 [get_ports {tdo tdo_en}]

# Scan channels, a fifth of the period for the tester
# Each channel ends on a slice's exit lockup latch, which passes data while
# clk_core is low, so scan_out is referenced to the falling edge.
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -clock_fall -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -clock_fall -min 0 [get_ports scan_out*]

# Asynchronous resets
# The input delays only anchor the bounds below at the pins. They start at
# the clock's edge, not at a register's clock arrival, because the bounds
# ignore clock latency at the far end.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# rst_core_n and trst_n stay asynchronous in shift. With test_mode high they
# bypass their synchronizers, and the tester holds them during a shift. We
# bound each to one shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
# The pin has no clock edge to hold against.
set_false_path -hold -from [get_ports rst_core_n]

# trst_n is bounded likewise, to one shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# The pin has no clock edge to hold against.
set_false_path -hold -from [get_ports trst_n]

