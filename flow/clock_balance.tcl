# Clock cells that the flow adds by hand, and the balance between the roots
# of a clock's groups.

proc center_of { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc add_buffer { master name input output x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Insertion delay inside a hardened block, as its timing view states it (ps)
proc block_insertion { path } {
  set view [open $path]
  set text [read $view]
  close $view
  if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion] } {
    error "No max_clock_tree_path in $path"
  }
  return $insertion
}

# Early arrivals at FF against late ones at SS, both read in one session with
# the two corners: arrival_max_rise is the slow corner's late arrival and
# arrival_min_rise the fast corner's early one.
proc pin_arrivals { pin } {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Delay cells that bring a group closest to its target at both corners at
# once: the count that makes the larger of the two errors smallest. Early
# pins are raised by cells, which scale from SS to FF unlike wires do, so
# the counts for SS and FF alone can differ.
proc balance_stages { deficits steps stages_max } {
  lassign $deficits slow fast
  lassign $steps slow_step fast_step
  set best 0
  set best_error [expr { max(abs($slow), abs($fast)) }]
  for { set stages 1 } { $stages <= $stages_max } { incr stages } {
    set error [expr { max(abs($slow - $stages * $slow_step), abs($fast - $stages * $fast_step)) }]
    if { $error < $best_error - 0.5 } {
      set best $stages
      set best_error $error
    }
  }
  return $best
}

# The balance between the roots of a clock's groups: each tap of the top's own
# trunk and the branch that feeds the slices' clock pins. A group's arrival is
# the mean arrival at the register clock pins below its root, at SS (late)
# and at FF (early), plus the insertion delay inside a slice for a slice's
# pin. Groups that are early against the latest are delayed by delay cells
# put in front of their roots, as many as bring them closest at both corners.
#
# The port budgets are set at the mean arrival of the top's registers, so a
# group clocked away from that mean misses at its ports: in run 008 the north
# bands of both strips were 60 to 100 ps off it and missed hold at the egress
# pins and setup at the ingress pins.

# The group root above a register clock pin, found by following the clock
# upwards through buffers, inverters and clock gates; empty if none
proc clock_group_of { iterm roots } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [dict exists $roots [$inst getName]] } {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean arrivals of each group (ps): a dict from root name to {slow fast}.
# insertion is the blocks' own insertion {slow fast}.
proc clock_group_arrivals { roots block_masters insertion } {
  set sums [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    set root [clock_group_of $iterm $roots]
    if { $root eq "" } {
      continue
    }
    lassign [pin_arrivals $pin] slow fast
    if { [[[$iterm getInst] getMaster] getName] in $block_masters } {
      set slow [expr { $slow + [lindex $insertion 0] }]
      set fast [expr { $fast + [lindex $insertion 1] }]
    }
    dict incr counts $root
    if { ![dict exists $sums $root] } {
      dict set sums $root {0.0 0.0}
    }
    lassign [dict get $sums $root] slow_sum fast_sum
    dict set sums $root [list [expr { $slow_sum + $slow }] [expr { $fast_sum + $fast }]]
  }
  set means [dict create]
  dict for {root count} $counts {
    lassign [dict get $sums $root] slow_sum fast_sum
    dict set means $root [list [expr { $slow_sum / $count }] [expr { $fast_sum / $count }]]
  }
  return $means
}

# Group roots: the instances whose names match one of the patterns
proc clock_balance_roots { patterns } {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        dict set roots [$inst getName] 1
      }
    }
  }
  if { [dict size $roots] < 2 } {
    error "Clock balance: [dict size $roots] group roots match $patterns"
  }
  return $roots
}

# One round on the present parasitics: reports each group and, when cells
# are allowed, puts delay cells ahead of the early ones, at most stages_max
# in front of a root in all. The target is the latest group at each corner,
# fixed at the first round, so that rounds don't ratchet upwards as the new
# cells load the trunk. Returns the number of cells added.
proc clock_balance_round { patterns block_masters insertion cell steps stages_max label } {
  set block [ord::get_db_block]
  set roots [clock_balance_roots $patterns]
  set means [clock_group_arrivals $roots $block_masters $insertion]
  if { [dict size $means] != [dict size $roots] } {
    error "Clock balance: [dict size $roots] group roots, but only [dict size $means] with registers below them"
  }
  if { ![info exists ::clock_balance_target($patterns)] } {
    set ::clock_balance_target($patterns) [list \
      [tcl::mathfunc::max {*}[lmap mean [dict values $means] { lindex $mean 0 }]] \
      [tcl::mathfunc::max {*}[lmap mean [dict values $means] { lindex $mean 1 }]]]
  }
  lassign $::clock_balance_target($patterns) latest_slow latest_fast
  set added 0
  dict for {root mean} $means {
    lassign $mean slow fast
    set inst [$block findInst $root]
    set present 0
    while { [$block findInst clkbuf_balance_${root}_$present] ne "NULL" } {
      incr present
    }
    set deficits [list [expr { $latest_slow - $slow }] [expr { $latest_fast - $fast }]]
    set stages [balance_stages $deficits $steps [expr { $stages_max - $present }]]
    puts [format "Clock balance, %s: %-26s SS %6.1f ps (%5.1f early), FF %6.1f ps (%5.1f early), %d delay cells, %d added" \
      $label $root $slow [lindex $deficits 0] $fast [lindex $deficits 1] $present $stages]
    lassign [center_of [$inst getBBox]] x y
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set input [$inst findITerm A]
      set name clkbuf_balance_${root}_[expr { $present + $stage }]
      add_buffer $cell $name [$input getNet] ${name}_net $x $y
      $input connect [$block findNet ${name}_net]
      incr added
    }
  }
  return $added
}
