# Clock delays and shift hold repair on the routed top, measured on the
# extracted parasitics. Written to 5_3_eco_shift.odb, which eco_route.tcl
# routes.
#
# In shift the three clocks are one waveform. hclk's root is matched to
# clk_core's mean arrival in the tree stage, but once routed the south strip's
# taps, where the seed shadow registers sit, come 30 to 40 ps after that mean
# (run 013). Every seed register's only crossing is into its shadow, so each
# seed word's clock gate gets delay cells in front of it, as many as its
# worst shift hold slack needs at FF and SS. The egress taps come early
# against the port registers' mean at SS (port skew), and get delay cells in
# front of them too.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

# OpenSTA passes no edge through a clock gate whose enable is held at 1, so
# in shift every gated register would be untimed. The sequential libraries
# are read as run-time copies without the gates' condition on that arc.
proc read_libraries_ungated { } {
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  file mkdir $::level_dir/liberty
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if { [string match *_SEQ_* [file tail $lib]] } {
        set copy $::level_dir/liberty/[file tail $lib]
        set source [open $lib]
        set text [read $source]
        close $source
        if { [regsub -all -line {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {\1} text] == 0 } {
          error "No clock gate condition in $lib"
        }
        set sink [open $copy w]
        puts $sink "/* Written by flow/hj_top/eco_shift.tcl: [file tail $lib] without the clock gates' arc condition */"
        puts $sink $text
        close $sink
        set lib $copy
      }
      read_liberty -corner $corner $lib
    }
  }
}
read_libraries_ungated
read_db $level_dir/5_3_eco.odb
set ::clock_tree_built 1
strict read_sdc $::env(FLOW_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists signal_wire_layers] } {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Nets that the repair adds get estimates; every routed net keeps its
# extracted parasitics
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_2_route.spef
}
est::set_parasitics_src placement

# The session routes its changes globally, so that the guides of its nets
# are in the database for the detailed route after the func session
global_route -start_incremental

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

proc worst_hold { pins scene } {
  set paths [find_timing_paths -from $pins -path_delay min -scenes $scene -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Register clock pins below a clock net, through clock buffers
proc clock_sinks { net } {
  set sinks {}
  if { $net eq "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sta_pin { iterm } {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pins { iterms } {
  lmap iterm $iterms { sta_pin $iterm }
}

# Delay cells in front of a clock pin, each beside it
proc add_delay_cells { iterm count prefix } {
  set inst [$iterm getInst]
  lassign [center_of [$inst getBBox]] x y
  set pin [sta_pin $iterm]
  for { set stage 0 } { $stage < $count } { incr stage } {
    set name ${prefix}_$stage
    insert_buffer -buffer_cell $::clock_delay_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
  }
}

report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $report_dir/eco_shift_hold_before.rpt

# Seed word gates
lassign $clock_delay_steps slow_step fast_step
set seed_cells 0
foreach inst [$block getInsts] {
  if { ![string match {u_ahb_regs/g_seed*u_seed_gate/u_icg} [$inst getName]] } {
    continue
  }
  set registers [get_cells -of_objects [sta_pins [clock_sinks [[$inst findITerm GCLK] getNet]]]]
  set slow [worst_hold $registers slow]
  set fast [worst_hold $registers fast]
  set count [expr { max(0, int(ceil(($hold_margin - $fast) / $fast_step)),
                        int(ceil(($hold_margin - $slow) / $slow_step))) }]
  puts [format "ECO: %s, %d registers, shift hold %.1f / %.1f ps at SS / FF, %d delay cells" \
    [$inst getName] [llength $registers] $slow $fast $count]
  if { $count > 0 } {
    set index [regsub -all {\D} [lindex [split [$inst getName] .] 0] {}]
    add_delay_cells [$inst findITerm CLK] $count eco_seed_delay_$index
    incr seed_cells $count
  }
}
puts "ECO: $seed_cells delay cells in front of the seed word gates"

# Egress taps against the port registers' mean, at SS and FF
# Registers reached from the core's lane ports through logic alone
proc is_register { inst } {
  expr { [$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]] }
}

proc cone_registers { nets forward } {
  set found [dict create]
  set seen [dict create]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      if { [is_register $inst] } {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if { $forward ? [$other isOutputSignal] : [$other isInputSignal] } {
          lappend nets [$other getNet]
        }
      }
    }
  }
  dict values $found
}

set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^ing\d+_(valid|key|row|phase)} $name] } {
    lappend input_nets [$bterm getNet]
  } elseif { [regexp {^(ing\d+_ready|egr)} $name] } {
    lappend output_nets [$bterm getNet]
  }
}
set port_clock_pins {}
foreach inst [lsort -unique [concat [cone_registers $input_nets 1] [cone_registers $output_nets 0]]] {
  lappend port_clock_pins [sta_pin [$inst findITerm CLK]]
}
set east_taps [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_tap_east_\d+$} [$inst getName]] } {
    dict set east_taps [$inst getName] 1
  }
}
# Port budgets stand at the mean arrival of the top's clk_core registers, so
# each port register is held against that mean
set port_names [dict create]
foreach pin $port_clock_pins {
  dict set port_names [get_full_name $pin] 1
}
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set east [expr { [clock_group_of $iterm $east_taps] ne "" }]
  set port [dict exists $port_names [get_full_name $pin]]
  lappend register_arrivals [list {*}[pin_arrivals $pin] $east $port]
}
proc port_skew { arrivals stages steps } {
  set worst {}
  foreach corner {0 1} {
    set values {}
    set ports {}
    foreach entry $arrivals {
      lassign $entry slow fast east port
      set value [expr { [lindex $entry $corner] + ($east ? $stages * [lindex $steps $corner] : 0) }]
      lappend values $value
      if { $port } {
        lappend ports $value
      }
    }
    set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
    lappend worst [tcl::mathfunc::max {*}[lmap value $ports { expr { abs($value - $mean) } }]]
  }
  return $worst
}
set arrivals $register_arrivals
set best 0
set best_skew [port_skew $arrivals 0 $clock_delay_steps]
for { set stages 1 } { $stages <= 3 } { incr stages } {
  set skew [port_skew $arrivals $stages $clock_delay_steps]
  puts [format "ECO: egress taps %d cells later, port skew %.1f / %.1f ps at SS / FF" $stages {*}$skew]
  if { [lindex $skew 0] < [lindex $best_skew 0] - 1.0 } {
    set best $stages
    set best_skew $skew
  }
}
puts [format "ECO: %d port registers of %d, %d under %d east taps; port skew %.1f / %.1f ps at SS / FF now, %d cells chosen" \
  [llength [lsearch -all -index 3 $arrivals 1]] [llength $arrivals] [llength [lsearch -all -index 2 $arrivals 1]] \
  [dict size $east_taps] {*}[port_skew $arrivals 0 $clock_delay_steps] $best]
if { $best > 0 } {
  foreach name [dict keys $east_taps] {
    add_delay_cells [[$block findInst $name] findITerm A] $best eco_[regsub {^clkbuf_} $name {}]_delay
  }
}

# What the delays leave, and shift hold elsewhere
report_worst_slack -min
report_tns -min
if { ![info exists hold_repair_args] } {
  set hold_repair_args {}
}
repair_timing -hold -hold_margin $hold_margin -verbose {*}$hold_repair_args

# Only new and resized cells move
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    lappend changed $name
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement {*}$detailed_place_args
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on changed cells lose their wires and get new guides
set rerouted [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
}
puts "ECO: [dict size $rerouted] nets to route again after shift"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_shift.rpt

set list [open $level_dir/reports/eco_shift_changed.txt w]
puts $list [join $changed \n]
close $list
puts "ECO: [llength $changed] cells added or resized in shift"

report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $report_dir/eco_shift_hold.rpt
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_cell_mix "ECO shift"
write_stage_db 5_3_eco_shift
