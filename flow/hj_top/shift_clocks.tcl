# Shift clocking of the top, shared by the tree stage (shift_hold.tcl) and
# the ECO (eco_shift.tcl): hclk's seed word gates delayed against their
# shadow registers, and the east taps against the mean of the top's clk_core
# registers. Each takes an allowance {SS FF} in ps for what routing adds.

# OpenSTA passes no edge through a clock gate whose enable is held at 1, so
# in shift every gated register would be untimed. The sequential libraries
# are read as run-time copies without the gates' condition on that arc, the
# same copies that the flat check and the hand-off views read.
source [file join [file dirname $::env(FLOW_DIR)] scripts ungated_liberty.tcl]
proc read_libraries_ungated { } {
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner [ungated_liberty $lib $::level_dir/liberty flow/hj_top/shift_clocks.tcl]
    }
  }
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

# Each seed word gate gets delay cells in front of its clock pin, as many as
# bring the worst shift hold from its registers to the margin plus the
# allowance at SS and at FF. Every seed register's only crossing is into its
# shadow in clk_core.
proc delay_seed_gates { allowance prefix } {
  lassign $::clock_delay_steps slow_step fast_step
  lassign $allowance slow_allowance fast_allowance
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match {u_ahb_regs/g_seed*u_seed_gate/u_icg} [$inst getName]] } {
      continue
    }
    set registers [get_cells -of_objects [sta_pins [clock_sinks [[$inst findITerm GCLK] getNet]]]]
    set slow [worst_hold $registers slow]
    set fast [worst_hold $registers fast]
    set count [expr { max(0, int(ceil(($::hold_margin + $fast_allowance - $fast) / $fast_step)),
                          int(ceil(($::hold_margin + $slow_allowance - $slow) / $slow_step))) }]
    puts [format "Shift clocks: %s, %d registers, shift hold %.1f / %.1f ps at SS / FF, %d delay cells" \
      [$inst getName] [llength $registers] $slow $fast $count]
    if { $count > 0 } {
      set index [regsub -all {\D} [lindex [split [$inst getName] .] 0] {}]
      add_delay_cells [$inst findITerm CLK] $count ${prefix}_seed_delay_$index
      incr cells $count
    }
  }
  puts "Shift clocks: $cells delay cells in front of the seed word gates"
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

# Port budgets stand at the mean arrival of the top's clk_core registers, so
# the registers on the lane ports are held against that mean. The south
# strip's registers count with the allowance, and the east taps, which
# clock the egress registers, get the delay cells that bring the port
# registers closest to the mean at SS.
proc delay_east_taps { allowance prefix } {
  set block [ord::get_db_block]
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
  set port_names [dict create]
  foreach inst [concat [cone_registers $input_nets 1] [cone_registers $output_nets 0]] {
    dict set port_names "[$inst getName]/CLK" 1
  }
  set east_taps [dict create]
  set south_taps [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_tap_east_\d+$} [$inst getName]] } {
      dict set east_taps [$inst getName] 1
    } elseif { [regexp {^clkbuf_tap_south_} [$inst getName]] } {
      dict set south_taps [$inst getName] 1
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lassign [pin_arrivals $pin] slow fast
    if { [clock_group_of $iterm $south_taps] ne "" } {
      set slow [expr { $slow + [lindex $allowance 0] }]
      set fast [expr { $fast + [lindex $allowance 1] }]
    }
    set east [expr { [clock_group_of $iterm $east_taps] ne "" }]
    set port [dict exists $port_names "[[$iterm getInst] getName]/CLK"]
    lappend arrivals [list $slow $fast $east $port]
  }
  set best 0
  set best_skew [port_skew $arrivals 0 $::clock_delay_steps]
  puts [format "Shift clocks: %d port registers of %d, %d under %d east taps; port skew %.1f / %.1f ps at SS / FF" \
    [llength [lsearch -all -index 3 $arrivals 1]] [llength $arrivals] [llength [lsearch -all -index 2 $arrivals 1]] \
    [dict size $east_taps] {*}$best_skew]
  for { set stages 1 } { $stages <= 3 } { incr stages } {
    set skew [port_skew $arrivals $stages $::clock_delay_steps]
    puts [format "Shift clocks: east taps %d cells later, port skew %.1f / %.1f ps at SS / FF" $stages {*}$skew]
    if { [lindex $skew 0] < [lindex $best_skew 0] - 1.0 } {
      set best $stages
      set best_skew $skew
    }
  }
  puts "Shift clocks: $best delay cells in front of each east tap"
  foreach name [dict keys $east_taps] {
    add_delay_cells [[$block findInst $name] findITerm A] $best ${prefix}_[regsub {^clkbuf_} $name {}]_delay
  }
}
