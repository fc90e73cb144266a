# hj_top, mode bist
#
# The same constraints as func. BIST is started through the TAP and runs on
# clk_core at full speed with scan_en and test_mode low, so only the mode's
# name differs.

set_units -time ps -capacitance fF

# Clocks
create_clock -name clk_core -period 943.3 [get_ports clk_core]
create_clock -name hclk -period 2000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty, 3% of the period on hclk and tck
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -setup 600 [get_clocks tck]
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
# scan_en is low in mission mode, so every flop takes its functional input and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in mission mode, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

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

# AHB-Lite, half the hclk period
# hresetn is released synchronously to hclk, so it is timed with the inputs.
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$ahb -max 1000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# JTAG, half the tck period
set_input_delay {*}$jtag -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]

# tdo and tdo_en are launched on the falling edge of tck (IEEE 1149.1). Their
# output delay is referenced to the falling edge, which leaves half a period
# from launch to pin. Against the rising edge no time would be left.
set_output_delay {*}$jtag -clock_fall -max 10000 [get_ports {tdo tdo_en}]
set_output_delay {*}$jtag -clock_fall -min 0 [get_ports {tdo tdo_en}]

# Scan channels, a fifth of the period for the tester
# Each channel ends on a slice's exit lockup latch, which passes data while
# clk_core is low, so scan_out is referenced to the falling edge.
set_input_delay {*}$core -max 189 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -clock_fall -max 189 [get_ports scan_out*]
set_output_delay {*}$core -clock_fall -min 0 [get_ports scan_out*]
# The tester strobes scan_out only during a shift, which the shift mode times.
# In this mode the exit latch passes the value of a flop that nobody samples.
set_false_path -to [get_ports scan_out*]

# Asynchronous resets
# The input delays only anchor the bounds below at the pins. They start at
# the clock's edge, not at a register's clock arrival, because the bounds
# ignore clock latency at the far end.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# rst_core_n reaches only reset synchronizers (assertion at once, release
# after two clock edges) in all three domains, so no clock check applies at
# the pin. It also lowers every ing*_ready at once through a gate, where the
# outside's 375 ps come on top. We bound it to one core cycle so that the
# reset tree stays short.
set_max_delay 943.3 -ignore_clock_latency -from [get_ports rst_core_n]
# The pin has no clock edge to hold against.
set_false_path -hold -from [get_ports rst_core_n]

# trst_n clears the TAP controller, instruction register and BIST start
# request on their asynchronous-reset flops, with tck running or stopped, and
# reaches clk_core through a reset synchronizer. Its release is safe on any
# tck edge, because tms is high then and the controller stays in
# Test-Logic-Reset. We bound it to one core cycle, the fastest clock that it
# reaches.
set_max_delay 943.3 -ignore_clock_latency -from [get_ports trst_n]
# The pin has no clock edge to hold against.
set_false_path -hold -from [get_ports trst_n]

# trst_n also clears the TAP's output enable flop, so that a TRST with tck
# stopped still turns tdo_en off. The timer traces no path through an
# asynchronous clear or preset until those arcs are enabled.
set ::sta_preset_clear_arcs_enabled 1
# The reset synchronizers keep their clear arcs off. Through them the clear
# reaches only synchronous resets, which take it on a later edge within the
# reset's minimum length, and the first flop of the hj_sync that carries the
# core reset on to every other use in hclk and tck. The release is timed from
# the clock.
set_disable_timing -from RESETN -to QN [get_cells u_*reset*/stage*_n*]
# The outside keeps its 10,000 ps on tdo_en, so the bound is that plus one
# core cycle.
set_max_delay 10943.3 -ignore_clock_latency -from [get_ports trst_n] -to [get_ports tdo_en]

# Crossings
# The three clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer (hj_sync, hj_reset_sync), or is held by its sender and captured
# once on a synchronized request or acknowledge. Scan paths between domains
# are timed in shift.
set clocks {clk_core hclk tck}
foreach capture $clocks {
    set launch [get_clocks [lsearch -all -inline -not -exact $clocks $capture]]
    # One core cycle, the shortest period, lets held data settle before its
    # synchronized qualifier.
    set_max_delay 943.3 -ignore_clock_latency -from $launch -to [get_clocks $capture]
    # No hold check between asynchronous clocks.
    set_false_path -hold -from $launch -to [get_clocks $capture]
}

# scan_in also reaches the hclk and tck flops that head some channels. In this
# mode scan_en keeps SI from those flops, so the bound only keeps the pins
# constrained. The port's budget starts at the clk_core register nearest the
# mean arrival (508.6 ps at SS in run 020), and through scan_in's hold buffers
# the latest path reached its flop 1,056 ps after the edge, over one core
# cycle, so the bound is two. The testbench gives scan_in a new random value
# every core cycle while scan_en is low, and every check of every run holds.
set_max_delay 1886.6 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {hclk tck}]

# hresetn also clears its synchronizer into clk_core asynchronously. That path
# starts after the 1,000 ps that the AHB side takes, so the bound is that plus
# one core cycle.
set_max_delay 1943.3 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
