# Register inputs behind the reset synchronizers' disabled clear arcs, for the
# Integration notes' table of timing exceptions
# Run: sta -no_init -exit scripts/reset_arc_fanout.tcl (after make signoff)

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set netlist build/signoff/hj_top/layout/final.v

foreach path [list $netlist build/hj_slice/hj_slice_slow.lib] {
  if { ![file exists $path] } {
    puts "reset arc fanout: FAILED, $path is missing"
    exit 1
  }
}

suppress_msg 1212
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty build/hj_slice/hj_slice_slow.lib
read_verilog $netlist
link_design hj_top
read_sdc constraints/hj_top_func.sdc

# Both flops of each of the five synchronizers; the second drives the
# domain's copy
set total 0
set copies [get_cells -quiet u_*reset*/stage*_n*]
if { [llength $copies] != 10 } {
  puts "reset arc fanout: FAILED, [llength $copies] flops of reset synchronizers, expected 10"
  exit 1
}
foreach cell $copies {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set endpoints [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled]
  set flops [lsort -unique [lmap pin $endpoints { get_full_name [get_cells -of_objects $pin] }]]
  puts [format "%-40s %5d register inputs of %5d cells" [get_full_name $cell] [llength $endpoints] [llength $flops]]
  incr total [llength $endpoints]
}
puts "reset arc fanout: $total register inputs"
