# Clock tree, timing repair on the built tree, and detailed placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
read_libraries
read_db $level_dir/3_place.odb
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The platform's clock wire is M2-like at 51 ohm/um. The tree runs on M5 and
# M6, at 19 ohm/um and less.
set_wire_rc -clock -layer M5

# The builder would put macro clock pins on a tree of their own, clocked well
# ahead of the flops, so they leave the net here and join the register tree
# once it is built.
set detached {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $detached_clock_masters } {
    continue
  }
  set iterm [$inst findITerm $detached_clock_pin]
  set net [$iterm getNet]
  if { $net ne "NULL" } {
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock pins detached for the tree: [llength $detached]"

proc drives_flops { inst } {
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { [string match SDF* [[[$load getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Mean arrival at SS (late) and FF (early)
proc mean_arrivals { pins } {
  if { [llength $pins] == 0 } {
    error "Clock balance: no pins to average"
  }
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [pin_arrivals $pin] pin_slow pin_fast
    set slow [expr { $slow + $pin_slow }]
    set fast [expr { $fast + $pin_fast }]
  }
  return [list [expr { $slow / [llength $pins] }] [expr { $fast / [llength $pins] }]]
}

# Registers of clocks other than the one that a level's tree balances
set other_clock_pins [dict create]
if { ![info exists matched_clocks] } {
  set matched_clocks {}
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# A binary tree of buffers, built by halving the pins along their longer
# spread, each buffer at the middle of the pins that it drives, so that it
# is balanced by its shape
set branch_count 0
proc build_branch { pins net prefix } {
  if { [llength $pins] <= 2 } {
    foreach iterm $pins {
      $iterm connect $net
    }
    return
  }
  set xs [lmap iterm $pins { lindex [center_of [$iterm getBBox]] 0 }]
  set ys [lmap iterm $pins { lindex [center_of [$iterm getBBox]] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set pins [lsort -command [list apply { { axis a b } {
    expr { [lindex [center_of [$a getBBox]] $axis] < [lindex [center_of [$b getBBox]] $axis] ? -1 : 1 }
  } } $axis] $pins]
  set half [expr { [llength $pins] / 2 }]
  foreach part [list [lrange $pins 0 [expr { $half - 1 }]] [lrange $pins $half end]] {
    set x 0
    set y 0
    foreach iterm $part {
      lassign [center_of [$iterm getBBox]] pin_x pin_y
      set x [expr { $x + $pin_x / [llength $part] }]
      set y [expr { $y + $pin_y / [llength $part] }]
    }
    set name ${prefix}_[incr ::branch_count]
    add_buffer [lindex $::cts_buffers end] $name $net ${name}_net [expr { round($x) }] [expr { round($y) }]
    build_branch $part [[ord::get_db_block] findNet ${name}_net] $prefix
  }
}

# A level's settings may add options of their own, or name a script that
# builds the tree in place of the tree builder
foreach name {cts_level_args hold_repair_args} {
  if { ![info exists $name] } {
    set $name {}
  }
}
if { [info exists clock_tree_script] } {
  source $clock_tree_script
} else {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_level_args
}

if { $detached_clock_mode eq "leaf" } {
  # Each macro clock pin gets a buffer of its own beside it, fed by the net
  # that feeds the nearest register leaf, so that it is clocked with the
  # flops around it. Hung on a leaf net instead, the pin would sit 50 um and
  # more from that leaf's buffer, since it is at the macro's far corner.
  foreach entry $detached {
    lassign $entry iterm root
    set macro [$iterm getInst]
    lassign [center_of [$iterm getBBox]] pin_x pin_y
    set leaf ""
    set leaf_distance 0
    foreach inst [$block getInsts] {
      if { ![string match "clkbuf_leaf_*_${root}*" [$inst getName]] || ![drives_flops $inst] } {
        continue
      }
      lassign [center_of [$inst getBBox]] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $leaf eq "" || $distance < $leaf_distance } {
        set leaf $inst
        set leaf_distance $distance
      }
    }
    if { $leaf eq "" } {
      error "No register leaf of $root for [$macro getName]"
    }

    # Just outside the keep-out on the pin's side, one row below the core top
    set box [$macro getBBox]
    set halo [ord::microns_to_dbu $macro_keepout]
    if { $pin_x < ([$box xMin] + [$box xMax]) / 2 } {
      set x [expr { [$box xMin] - $halo - [[$leaf getMaster] getWidth] }]
    } else {
      set x [expr { [$box xMax] + $halo }]
    }
    set y [expr { min($pin_y, [$core yMax] - $row_height) }]
    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    if { [info exists macro_clock_buffer] } {
      set master $macro_clock_buffer
    } else {
      set master [[$leaf getMaster] getName]
    }
    add_buffer $master $name [[$leaf findITerm A] getNet] ${name}_net $x $y
    $iterm connect [$block findNet ${name}_net]
    puts [format "  %s/%s on %s, fed like %s (%.1f um from the pin)" [$macro getName] \
      [[$iterm getMTerm] getName] $name [$leaf getName] [ord::dbu_to_microns $leaf_distance]]
  }
} elseif { [llength $detached] > 0 } {
  # Hardened blocks: their clock pins get a tree of their own from the root.
  # Then the early side, that tree or the registers' one, is delayed until
  # the blocks' flops, at the pin's arrival plus the insertion delay that the
  # block's timing views state, are clocked with the top's registers at SS
  # and at FF.
  set insertion [list [block_insertion $block_timing_view] \
    [block_insertion [string map {_slow.lib _fast.lib} $block_timing_view]]]
  set pins [lmap entry $detached { lindex $entry 0 }]
  if { [info exists block_root_net] } {
    set root [$block findNet $block_root_net]
  } else {
    set root [$block findNet [lindex $detached 0 1]]
  }
  set drivers [lmap iterm [$root getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
  if { [llength $drivers] } {
    lassign [center_of [[[lindex $drivers 0] getInst] getBBox]] port_x port_y
  } else {
    lassign [center_of [[lindex [$root getBTerms] 0] getBBox]] port_x port_y
  }
  set port_x [expr { max($port_x, [$core xMin]) }]
  set branch [add_buffer [lindex $cts_buffers end] clkbuf_blocks_root $root clknet_blocks $port_x $port_y]
  build_branch $pins [$block findNet clknet_blocks] clkbuf_blocks

  set block_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    if { [lsearch -exact $block_pins $pin] < 0 && ![dict exists $other_clock_pins $pin] } {
      lappend register_pins $pin
    }
  }
  set_wire_rc -clock -layer M5
  set added 0
  # Where the blocks' latest flop is aimed against the registers' mean at
  # this stage's estimate (ps at SS and FF); none unless the settings give it
  set allowance [expr { [info exists routed_block_allowance] ? $routed_block_allowance : {0 0} }]
  for { set round 1 } { $round <= 4 } { incr round } {
    estimate_parasitics -placement
    lassign [mean_arrivals $register_pins] registers_slow registers_fast
    lassign [mean_arrivals $block_pins] blocks_slow blocks_fast
    set blocks_slow [expr { $blocks_slow + [lindex $insertion 0] }]
    set blocks_fast [expr { $blocks_fast + [lindex $insertion 1] }]
    set deficits [list [expr { $registers_slow + [lindex $allowance 0] - $blocks_slow }] \
      [expr { $registers_fast + [lindex $allowance 1] - $blocks_fast }]]
    set late_blocks [balance_stages $deficits $clock_delay_steps [expr { $clock_delay_stages_max - $added }]]
    set late_registers [balance_stages [lmap deficit $deficits { expr { -$deficit } }] $clock_delay_steps \
      [expr { $clock_delay_stages_max - $added }]]
    puts [format "Clock balance, round %d: registers %.1f / %.1f ps, block flops %.1f / %.1f ps at SS / FF (%.1f / %.1f ps inside, aimed %.1f / %.1f ps after the registers), %d cells before the blocks, %d before the registers" \
      $round $registers_slow $registers_fast $blocks_slow $blocks_fast {*}$insertion {*}$allowance $late_blocks $late_registers]
    if { $late_blocks + $late_registers == 0 } {
      break
    }
    for { set stage 0 } { $stage < $late_blocks + $late_registers } { incr stage } {
      if { $late_blocks > 0 } {
        set name clkbuf_delay_blocks_$added
        add_buffer $clock_delay_cell $name [[$branch findITerm A] getNet] ${name}_net $port_x $port_y
        [$branch findITerm A] connect [$block findNet ${name}_net]
      } else {
        # One cell in front of each trunk, since one in front of the root
        # drove all three trunks' nets and cost 67 ps in run 010, not 26
        foreach iterm [$root getITerms] {
          set load [[$iterm getInst] getName]
          if { ![$iterm isInputSignal] || [string match clkbuf_delay_blocks_* $load] || $load eq "clkbuf_blocks_root" } {
            continue
          }
          set name clkbuf_delay_registers_${added}_[regsub -all {[^A-Za-z0-9]+} $load _]
          lassign [center_of [[$iterm getInst] getBBox]] x y
          add_buffer $clock_delay_cell $name $root ${name}_net $x $y
          $iterm disconnect
          $iterm connect [$block findNet ${name}_net]
        }
      }
      incr added
    }
  }

  # In shift the three clocks run as one waveform. Undelayed, hclk's and
  # tck's registers were clocked at about 300 and 270 ps at SS against 690 ps
  # for clk_core's (run 009), which their asynchronous crossings in func don't
  # mind but shift hold does. Their roots are delayed to clk_core's registers'
  # mean arrival at SS and FF.
  foreach name $matched_clocks {
    set clock_pins [all_registers -clock [get_clocks $name] -clock_pins]
    set port_root [port_net $name]
    set loads [lmap iterm [$port_root getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    lassign [center_of [[$block findBTerm $name] getBBox]] x y
    set x [expr { min(max($x, [$core xMin]), [$core xMax]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax]) }]
    set chain 0
    for { set round 1 } { $round <= 3 } { incr round } {
      estimate_parasitics -placement
      lassign [mean_arrivals $register_pins] target_slow target_fast
      lassign [mean_arrivals $clock_pins] slow fast
      set stages [balance_stages [list [expr { $target_slow - $slow }] [expr { $target_fast - $fast }]] \
        $clock_delay_steps $matched_clock_stages_max]
      puts [format "Clock balance, %s round %d: %.1f / %.1f ps against clk_core's %.1f / %.1f ps at SS / FF, %d cells added" \
        $name $round $slow $fast $target_slow $target_fast $stages]
      if { $stages == 0 } {
        break
      }
      for { set stage 0 } { $stage < $stages } { incr stage } {
        set cell_name clkbuf_root_delay_${name}_$chain
        set input [expr { $chain == 0 ? $port_root : [$block findNet clkbuf_root_delay_${name}_[expr { $chain - 1 }]_net] }]
        add_buffer $clock_delay_cell $cell_name $input ${cell_name}_net $x $y
        incr chain
      }
      set last [$block findNet clkbuf_root_delay_${name}_[expr { $chain - 1 }]_net]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $last
      }
    }
  }
}
global_connect

# Timing on the tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
align_port_references
report_clock_arrivals
report_checks -path_delay min -scenes fast -group_path_count 50 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/cts_hold_before_repair.rpt
report_checks -path_delay max -scenes slow -group_path_count 50 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/cts_setup_before_repair.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair: setup at SS, hold at FF with a margin
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose {*}$hold_repair_args
detailed_placement {*}$detailed_place_args
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/cts_hold.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_clock_arrivals
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_cell_mix "Clock tree"
puts [format "Utilization %.1f%%" [expr { 100.0 * [core_utilization] }]]
write_stage_db 4_cts
