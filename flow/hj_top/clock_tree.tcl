# Top clock trees, in place of the tree builder's own. The top's registers lie
# in thin strips beside and below the column, where the builder's H-tree ran
# branch nets of 500 um and clocked some leaves 150 ps late (run 008). Here
# clk_core's sinks are cut into bands along the strips, each band gets a tap
# buffer, a trunk of buffers at the centroids of its halves joins the taps,
# and the builder makes only the local trees below the taps and gates. hclk
# and tck drive the south strip alone and keep the builder's trees.

# Column of slices and the band that each sink falls in
set column_x1 [$core xMax]
set column_y1 [$core yMax]
set column_x2 [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $slice_master } {
    set box [$inst getBBox]
    set column_x1 [expr { min($column_x1, [$box xMin]) }]
    set column_y1 [expr { min($column_y1, [$box yMin]) }]
    set column_x2 [expr { max($column_x2, [$box xMax]) }]
  }
}
set band [ord::microns_to_dbu $clock_band]
set column_middle [expr { ($column_x1 + $column_x2) / 2 }]

# The net that fans out to a clock's sinks, past any buffers that repair put
# between it and its port
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "Clock tree: no port $name"
  }
  set net [$bterm getNet]
  while { [llength [$net getITerms]] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Repeaters on the trunks. Routed, the trunk's long nets ran on more
# resistive layers than the M5 that the estimate assumes, and one net of
# about 250 um took 173 ps against 57 estimated (run 010), so the taps that
# were balanced at placement spread by 175 ps once routed. With a repeater
# every clock_repeater_distance um, each wire stays short enough that its
# delay is mostly the buffer's, and that both estimates and corners agree.
proc net_driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [center_of [[$iterm getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [center_of [$bterm getBBox]]
  }
  error "Clock tree: net [$net getName] has no driver"
}

# The net to hang a load at x y on: the given net, or the end of a chain of
# repeaters from its driver, along y and then along x. The strips run north
# and south, so a trunk goes down its strip and then along the south strip;
# taken the other way it crossed the column, its repeaters were legalized
# into the channels, and at global route those branches read 150 ps late (a
# trial after run 010).
proc repeated_net { net x y } {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu $::clock_repeater_distance]
  lassign [net_driver_xy $net] from_x from_y
  set length [expr { abs($x - $from_x) + abs($y - $from_y) }]
  set count [expr { int(ceil(double($length) / $step)) - 1 }]
  for { set index 1 } { $index <= $count } { incr index } {
    set along [expr { double($length) * $index / ($count + 1) }]
    set leg [expr { abs($y - $from_y) }]
    if { $along <= $leg } {
      set point_x $from_x
      set point_y [expr { $from_y + ($y > $from_y ? 1 : -1) * $along }]
    } else {
      set point_x [expr { $from_x + ($x > $from_x ? 1 : -1) * ($along - $leg) }]
      set point_y $y
    }
    set name clkbuf_repeat_[incr ::repeater_count]
    add_buffer [lindex $::cts_buffers end] $name $net ${name}_net [expr { round($point_x) }] [expr { round($point_y) }]
    set net [$block findNet ${name}_net]
  }
  return $net
}
set repeater_count 0

# The binary branch of cts.tcl, with repeaters on its long wires
proc build_branch { pins net prefix } {
  if { [llength $pins] <= 2 } {
    foreach iterm $pins {
      lassign [center_of [$iterm getBBox]] x y
      $iterm connect [repeated_net $net $x $y]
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
    set x [expr { round($x) }]
    set y [expr { round($y) }]
    set name ${prefix}_[incr ::branch_count]
    add_buffer [lindex $::cts_buffers end] $name [repeated_net $net $x $y] ${name}_net $x $y
    build_branch $part [[ord::get_db_block] findNet ${name}_net] $prefix
  }
}

# A buffer at the port, so that the input's weak driver sees one short net
# and not the three trunks (110 ps at SS in run 009)
set port_root [port_net clk_core]
lassign [center_of [[$block findBTerm clk_core] getBBox]] port_x port_y
set port_x [expr { max($port_x, [$core xMin]) }]
set port_loads [lmap iterm [$port_root getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
add_buffer [lindex $cts_buffers end] clkbuf_port $port_root clknet_port $port_x $port_y
set root [$block findNet clknet_port]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $root
}
set block_root_net clknet_port

# Taps. The south strip is cut into bands across its width, and the clock
# gates of each band get a tap of their own: below a gate the builder adds
# the gate and two or three levels more, and with free registers on the same
# tap those were clocked 80 ps earlier than the gated ones (run 009).
set south_band [expr { ([$core xMax] - [$core xMin]) / $south_clock_bands }]
set groups [dict create]
foreach iterm $port_loads {
  lassign [center_of [$iterm getBBox]] x y
  if { $y < $column_y1 } {
    set key south_[expr { min($south_clock_bands - 1, int(($x - [$core xMin]) / $south_band)) }]
  } elseif { $x < $column_middle } {
    set key west_[expr { int(($y - $column_y1) / $band) }]
  } else {
    set key east_[expr { int(($y - $column_y1) / $band) }]
  }
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    append key _gated
  }
  dict lappend groups $key $iterm
}

# A tap buffer at the centroid of each band
set taps [dict create west {} east {} south {} gated {}]
set tap_nets {}
dict for {key pins} $groups {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [center_of [$iterm getBBox]] pin_x pin_y
    set x [expr { $x + double($pin_x) / [llength $pins] }]
    set y [expr { $y + double($pin_y) / [llength $pins] }]
  }
  set name clkbuf_tap_$key
  add_buffer [lindex $cts_buffers end] $name $root ${name}_net [expr { round($x) }] [expr { round($y) }]
  set net [$block findNet ${name}_net]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
  if { [string match *_gated $key] } {
    set trunk gated
  } elseif { [string match east* $key] } {
    set trunk east
  } elseif { [string match south* $key] } {
    set trunk south
  } else {
    set trunk west
  }
  dict lappend taps $trunk [[$block findInst $name] findITerm A]
  puts [format "Clock tree: %s, %d sinks, tap at %.1f %.1f" $key [llength $pins] \
    [ord::dbu_to_microns [expr { round($x) }]] [ord::dbu_to_microns [expr { round($y) }]]]
}

# Trunks. The west trunk starts at the clock pin; the east trunk starts in
# the east strip, level with the pin, and its net crosses the column in the
# channel there. The south strip's taps have a trunk of their own: on the
# west trunk, the two southern west taps were fed from a buffer in the south
# strip and back up the strip, and routed they came 120 ps late (run 012).
# The gated taps have a trunk of their own too, since their subtrees are the
# deepest.
foreach trunk {west east south gated} {
  set pins [dict get $taps $trunk]
  if { [llength $pins] == 0 } {
    continue
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  if { $trunk eq "east" } {
    set x [expr { $column_x2 + ([$core xMax] - $column_x2) / 2 }]
  } else {
    set x $port_x
  }
  add_buffer [lindex $cts_buffers end] clkbuf_trunk_$trunk [repeated_net $root $x $port_y] clknet_trunk_$trunk \
    [expr { round($x) }] $port_y
  build_branch $pins [$block findNet clknet_trunk_$trunk] clkbuf_trunk_$trunk
}

# Nets behind clock gates and inverters, which the builder treats only when
# they are listed
proc nets_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { ![regexp {^(ICG|INV|BUF)} [$master getName]] } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend found [$output getNet]
        lappend found {*}[nets_below [$output getNet]]
      }
    }
  }
  return $found
}

set clock_nets $tap_nets
foreach net $tap_nets {
  lappend clock_nets {*}[nets_below $net]
}
foreach name {hclk tck} {
  set net [port_net $name]
  lappend clock_nets $net {*}[nets_below $net]
}
puts "Clock tree: [llength $tap_nets] taps, [llength $clock_nets] nets for the tree builder"

# The builder splits the names at spaces and takes them as they stand, so
# they are joined, not passed as a Tcl list, which would brace the escaped ones.
# With the builder's double-spaced rule on its nets, the incremental global
# route after hold repair stopped on a seed gate's net (GRT-0183, heap
# underflow), so the nets keep the default rule.
clock_tree_synthesis -clk_nets [join [lmap net $clock_nets { $net getName }] " "] -apply_ndr none \
  -sink_clustering_enable -repair_clock_nets -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# The taps balanced against each other on the placement's estimate, at SS
# and FF, before the slices' branch is built and balanced against the
# registers
for { set round 1 } { $round <= 6 } { incr round } {
  estimate_parasitics -placement
  if { [clock_balance_round clkbuf_tap_* {} {0 0} $clock_delay_cell $clock_delay_steps $clock_delay_stages_max \
          "tree, round $round"] == 0 } {
    break
  }
}
estimate_parasitics -placement
clock_balance_round clkbuf_tap_* {} {0 0} $clock_delay_cell $clock_delay_steps 0 "tree, balanced"

# The slices' branch is then balanced against the mean arrival of clk_core's
# registers alone. The top's hclk and tck registers would count in that mean,
# and in run 009, the first with balanced taps, it read 551 ps against about
# 690 ps at clk_core's taps, so the slices would have been clocked 150 ps
# early.
set other_clock_pins [dict create]
foreach clock [all_clocks] {
  if { [get_property $clock name] ne "clk_core" } {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set other_clock_pins $pin 1
    }
  }
}
