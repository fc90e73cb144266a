# Scan chains stitched by placement, with lockup latches and the channel
# definition. Each scan_in port already drives its end latch (the slice's
# exit latch, the top's entry latch), and its chain is stitched in front of
# it. Beyond a top entry latch lies a slice segment, read from the slice's
# own scan_channels.txt.

set scan_block [ord::get_db_block]
set scan_level [$scan_block getName]
set scan_file $::env(LEVEL_DIR)/scan_channels.txt
set scan_lockup_master DLLx1_ASAP7_75t_R

# A synchronizer's first stage may only feed its second stage, so in a chain
# it sits directly ahead of that stage.
set scan_first_stage {*_sync/stage1*}

proc scan_um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc scan_pin_xy { term } {
  if { [string match *dbBTerm* $term] } {
    set box [$term getBBox]
    return [list [scan_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [scan_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  lassign [$term getAvgXY] found x y
  if { !$found } {
    set box [[$term getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [scan_um $x] [scan_um $y]]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return ""
}

proc scan_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_signal_iterm { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { ($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]) } {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend loads $bterm
    }
  }
  return $loads
}

# Back from a net through buffers to a port: {port buffers}, buffers from
# the port on
proc scan_port_behind { net } {
  set buffers {}
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver eq "" } {
      return [list "" $buffers]
    }
    if { [string match *dbBTerm* $driver] } {
      return [list [$driver getName] $buffers]
    }
    set inst [$driver getInst]
    if { ![scan_is_buffer $inst] || [llength [scan_loads $net]] != 1 } {
      return [list "" $buffers]
    }
    set buffers [linsert $buffers 0 $inst]
    set net [[lindex [scan_signal_iterm $inst in] 0] getNet]
  }
}

# Forward from a net through buffers to its one load: {load buffers}
proc scan_load_ahead { net } {
  set buffers {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      error "Scan: net [$net getName] has [llength $loads] loads where one was expected"
    }
    set load [lindex $loads 0]
    if { [string match *dbBTerm* $load] || ![scan_is_buffer [$load getInst]] } {
      return [list $load $buffers]
    }
    lappend buffers [$load getInst]
    set net [[lindex [scan_signal_iterm [$load getInst] out] 0] getNet]
  }
}

# Takes buffers out of a path that has one load a net, joining the net that
# drives the first to the load of the last
proc scan_remove_buffers { buffers } {
  if { [llength $buffers] == 0 } {
    return
  }
  set upstream [[lindex [scan_signal_iterm [lindex $buffers 0] in] 0] getNet]
  set downstream [[lindex [scan_signal_iterm [lindex $buffers end] out] 0] getNet]
  set load [lindex [scan_loads $downstream] 0]
  foreach inst $buffers {
    set net [[lindex [scan_signal_iterm $inst out] 0] getNet]
    odb::dbInst_destroy $inst
    if { $net ne $downstream } {
      odb::dbNet_destroy $net
    }
  }
  if { [string match *dbBTerm* $load] } {
    $load connect $upstream
  } else {
    $load disconnect
    $load connect $upstream
  }
  if { [llength [$downstream getITerms]] == 0 && [llength [$downstream getBTerms]] == 0 } {
    odb::dbNet_destroy $downstream
  }
}

# Clock root port and inversion, through clock gates, buffers and inverters
proc scan_clock_root { net } {
  global scan_root_cache
  set key [$net getName]
  if { [info exists scan_root_cache($key)] } {
    return $scan_root_cache($key)
  }
  set start $net
  set inversions 0
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver eq "" } {
      error "Scan: clock net [$start getName] has no driver"
    }
    if { [string match *dbBTerm* $driver] } {
      set root [list [$driver getName] [expr { $inversions % 2 }]]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [scan_signal_iterm $inst in]
    if { [llength $inputs] != 1 } {
      error "Scan: clock of [$start getName] passes $master ([$inst getName]), which is no buffer or gate"
    }
    if { [string match INV* $master] } {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  set scan_root_cache($key) $root
  return $root
}

proc scan_distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

# Points every step um along a route of two straight legs, ends excluded
proc scan_route_points { start corner end step } {
  set first [scan_distance $start $corner]
  set total [expr { $first + [scan_distance $corner $end] }]
  set points {}
  for { set along $step } { $along < $total - $step / 2 } { set along [expr { $along + $step }] } {
    if { $along <= $first } {
      set from $start
      set to $corner
      set fraction [expr { $first > 0 ? $along / $first : 0.0 }]
    } else {
      set from $corner
      set to $end
      set fraction [expr { ($along - $first) / ($total - $first) }]
    }
    lappend points [list [expr { [lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]) }] \
      [expr { [lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]) }]]
  }
  return $points
}

proc scan_centre { ids } {
  global scan_x scan_y
  return [list [expr { [tcl::mathop::+ {*}[lmap id $ids { set scan_x($id) }]] / [llength $ids] }] \
    [expr { [tcl::mathop::+ {*}[lmap id $ids { set scan_y($id) }]] / [llength $ids] }]]
}

# Length of an order of ids, from the start point to each SI and on from
# its QN, then to the end point
proc scan_path_length { ids start end } {
  global scan_in_x scan_in_y scan_out_x scan_out_y
  lassign $start x y
  set length 0.0
  foreach id $ids {
    set length [expr { $length + abs($scan_in_x($id) - $x) + abs($scan_in_y($id) - $y) }]
    set x $scan_out_x($id)
    set y $scan_out_y($id)
  }
  return [expr { $length + abs([lindex $end 0] - $x) + abs([lindex $end 1] - $y) }]
}

# Serpentine over strips across one axis, the best of several strip widths,
# directions and turns, then improved by 2-opt over a sliding window
proc scan_order { ids start end { window 40 } } {
  global scan_x scan_y
  if { [llength $ids] < 2 } {
    return $ids
  }
  set xs [lmap id $ids { set scan_x($id) }]
  set ys [lmap id $ids { set scan_y($id) }]
  set bounds [dict create x [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
    y [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]]
  set area [expr { max(1.0, ([lindex [dict get $bounds x] 1] - [lindex [dict get $bounds x] 0])
    * ([lindex [dict get $bounds y] 1] - [lindex [dict get $bounds y] 0])) }]
  set spacing [expr { sqrt($area / [llength $ids]) }]
  set best ""
  foreach across {x y} along {y x} {
    lassign [dict get $bounds $across] low high
    foreach factor {1.0 1.5 2.0 3.0 4.0 6.0} {
      set width [expr { max(0.2, $factor * $spacing) }]
      foreach reverse {0 1} {
        set strips [dict create]
        foreach id $ids {
          set value [expr { $across eq "x" ? $scan_x($id) : $scan_y($id) }]
          set strip [expr { int(($reverse ? $high - $value : $value - $low) / $width) }]
          dict lappend strips $strip $id
        }
        foreach turn {0 1} {
          set order {}
          set index 0
          foreach strip [lsort -integer [dict keys $strips]] {
            set members [lmap id [dict get $strips $strip] {
              list $id [expr { $along eq "x" ? $scan_x($id) : $scan_y($id) }]
            }]
            set decreasing [expr { ($index + $turn) % 2 }]
            foreach member [lsort -real -index 1 {*}[expr { $decreasing ? "-decreasing" : "" }] $members] {
              lappend order [lindex $member 0]
            }
            incr index
          }
          set length [scan_path_length $order $start $end]
          if { $best eq "" || $length < [lindex $best 0] } {
            set best [list $length $order]
          }
        }
      }
    }
  }
  return [scan_two_opt [lindex $best 1] $start $end $window]
}

# Links run from a QN to the next SI, so a reversed stretch changes the
# length of every link inside it; the sums of both directions are kept as
# the stretch grows.
proc scan_link { from to } {
  global scan_in_x scan_in_y scan_out_x scan_out_y
  return [expr { abs($scan_out_x($from) - $scan_in_x($to)) + abs($scan_out_y($from) - $scan_in_y($to)) }]
}

proc scan_two_opt { ids start end window } {
  global scan_in_x scan_in_y scan_out_x scan_out_y
  lassign $start scan_out_x(<start>) scan_out_y(<start>)
  lassign $end scan_in_x(<end>) scan_in_y(<end>)
  set path [concat <start> $ids <end>]
  set last [expr { [llength $path] - 2 }]
  for { set pass 0 } { $pass < 6 } { incr pass } {
    set improved 0
    for { set i 1 } { $i < $last } { incr i } {
      set a [lindex $path [expr { $i - 1 }]]
      set stop [expr { min($last, $i + $window) }]
      set j $i
      while { $j < $stop } {
        if { $j == $i } {
          set b [lindex $path $i]
          set entry [scan_link $a $b]
          set forward 0.0
          set backward 0.0
        }
        incr j
        set previous [lindex $path [expr { $j - 1 }]]
        set c [lindex $path $j]
        set e [lindex $path [expr { $j + 1 }]]
        set forward [expr { $forward + [scan_link $previous $c] }]
        set backward [expr { $backward + [scan_link $c $previous] }]
        if { [scan_link $a $c] + $backward + [scan_link $b $e] < $entry + $forward + [scan_link $c $e] - 1e-6 } {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
          set j $i
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return [lrange $path 1 end-1]
}

# Compact groups of the given sizes, split recursively across the longer
# side and handed to the channels by the place of their ends
proc scan_bisect { ids channels sizes } {
  global scan_x scan_y scan_anchor
  if { [llength $channels] == 1 } {
    return [dict create [lindex $channels 0] $ids]
  }
  set xs [lmap id $ids { set scan_x($id) }]
  set ys [lmap id $ids { set scan_y($id) }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set channels [lsort -real -index 1 [lmap channel $channels {
    list $channel [lindex $scan_anchor($channel) $axis]
  }]]
  set channels [lmap entry $channels { lindex $entry 0 }]
  set half [expr { [llength $channels] / 2 }]
  set low_channels [lrange $channels 0 [expr { $half - 1 }]]
  set count 0
  foreach channel $low_channels {
    incr count [dict get $sizes $channel]
  }
  set sorted [lmap entry [lsort -real -index 1 [lmap id $ids {
    list $id [expr { $axis == 0 ? $scan_x($id) : $scan_y($id) }]
  }]] { lindex $entry 0 }]
  return [dict merge \
    [scan_bisect [lrange $sorted 0 [expr { $count - 1 }]] $low_channels $sizes] \
    [scan_bisect [lrange $sorted $count end] [lrange $channels $half end] $sizes]]
}

# Scan flops, their places and clocks
set scan_flops {}
set scan_nonscan {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst isBlock] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { [regexp {^SDF(H|L)} $master -> edge] } {
    set id [$inst getName]
    lappend scan_flops $id
    set scan_inst($id) $inst
    set box [$inst getBBox]
    set scan_x($id) [scan_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set scan_y($id) [scan_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    lassign [scan_pin_xy [$inst findITerm SI]] scan_in_x($id) scan_in_y($id)
    lassign [scan_pin_xy [$inst findITerm QN]] scan_out_x($id) scan_out_y($id)
    lassign [scan_clock_root [$clock getNet]] root inverted
    set scan_domain($id) $root
    set scan_edge($id) [expr { ($edge eq "H") != $inverted ? "rise" : "fall" }]
  } elseif { $clock ne "NULL" && [regexp {^(DFF|DHL|SDF)} $master] } {
    lappend scan_nonscan $inst
  }
}
if { [llength $scan_flops] == 0 } {
  error "Scan: no scan flops in $scan_level"
}

# Channels: each scan_in port, its end latch and whatever lies beyond it.
# Timing-driven placement buffered the wires from the port to the latch and
# on to its load for where the latch stood. The latch moves next to its load
# and the chain runs elsewhere, so those buffers go, and only the port's own
# buffers stay.
set scan_channels {}
set latches [lmap inst [$scan_block getInsts] {
  expr { [string match DLL* [[$inst getMaster] getName]] ? $inst : [continue] }
}]
foreach inst $latches {
  set data_net [[$inst findITerm D] getNet]
  if { $data_net eq "NULL" } {
    continue
  }
  lassign [scan_port_behind $data_net] port buffers
  if { ![regexp {^scan_in\[([0-9]+)\]$} $port -> channel] } {
    continue
  }
  lappend scan_channels $channel
  scan_remove_buffers [lrange $buffers 1 end]
  set data_net [[$inst findITerm D] getNet]
  set scan_end_latch($channel) $inst
  set scan_in_port($channel) $port
  set scan_start_net($channel) $data_net
  set scan_start($channel) [scan_pin_xy [scan_driver $data_net]]
  set scan_end_domain($channel) [lindex [scan_clock_root [[$inst findITerm CLK] getNet]] 0]

  lassign [scan_load_ahead [[$inst findITerm Q] getNet]] load buffers
  if { [string match *dbBTerm* $load] } {
    scan_remove_buffers [lrange $buffers 0 end-1]
    set scan_anchor($channel) [scan_pin_xy [lindex [scan_loads [[$inst findITerm Q] getNet]] 0]]
    set scan_out_port($channel) [$load getName]
    set scan_tail($channel) {}
    continue
  }
  scan_remove_buffers $buffers
  set scan_anchor($channel) [scan_pin_xy $load]

  # A segment of a hardened block, as its own channel file gives it
  set block_inst [$load getInst]
  set pin [[$load getMTerm] getName]
  set master [[$block_inst getMaster] getName]
  if { ![$block_inst isBlock] } {
    error "Scan: the latch [$inst getName] of $port drives [$block_inst getName], neither a port nor a block"
  }
  if { ![info exists scan_segments($master)] } {
    set path [file join $::env(SLICE_DIR) scan_channels.txt]
    if { ![file exists $path] } {
      error "Scan: $master has no channel definition at $path; stitch $master first"
    }
    set handle [open $path]
    foreach line [split [read $handle] \n] {
      if { [regexp {^channel +[0-9]+ +(\S+) +(\S+) +flops +([0-9]+) +shift +([0-9]+) +inversion +([01]) +head +(\S+)} \
          $line -> in out flops shift inversion head] } {
        dict set scan_segments($master) $in [list $out $flops $shift $inversion $head]
      }
    }
    close $handle
  }
  if { ![dict exists $scan_segments($master) $pin] } {
    error "Scan: $master has no segment from $pin"
  }
  lassign [dict get $scan_segments($master) $pin] segment_out flops shift inversion head
  if { $head ne "rise" } {
    error "Scan: the $master segment from $pin starts on a $head-edge flop, which can't follow a latch"
  }
  set out_load [lindex [scan_load_ahead [[$block_inst findITerm $segment_out] getNet]] 0]
  if { ![string match *dbBTerm* $out_load] } {
    error "Scan: $master $segment_out of [$block_inst getName] reaches no port"
  }
  set scan_out_port($channel) [$out_load getName]
  set scan_tail($channel) [list [$block_inst getName] $pin $segment_out $master $flops $shift $inversion]
}
set scan_channels [lsort -integer $scan_channels]
set ports [lmap bterm [$scan_block getBTerms] {
  expr { [string match {scan_in\[*} [$bterm getName]] ? [$bterm getName] : [continue] }
}]
if { [llength $ports] == 0 || [llength $scan_channels] != [llength $ports] } {
  error "Scan: [llength $ports] scan_in ports, but [llength $scan_channels] reach a lockup latch through buffers"
}

# Each synchronizer's first stage and the second stage that it feeds,
# found through the few gates between them (inverter, reset gating)
proc scan_flops_fed { inst } {
  global scan_inst
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for { set depth 0 } { $depth < 4 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [info exists scan_inst([$load getName])] } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            lappend found [$load getName]
          }
          continue
        }
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

set scan_partner [dict create]
foreach id $scan_flops {
  if { ![string match $scan_first_stage $id] } {
    continue
  }
  set fed [scan_flops_fed $scan_inst($id)]
  if { [llength $fed] != 1 } {
    error "Scan: the first stage $id feeds [llength $fed] flops ($fed), not one"
  }
  set partner [lindex $fed 0]
  if { $scan_domain($partner) ne $scan_domain($id) || $scan_edge($partner) ne $scan_edge($id) } {
    error "Scan: the first stage $id and its second stage $partner differ in clock"
  }
  dict set scan_partner $id $partner
}

# Lengths: the flops of this level shared so that whole channels, with
# their segments, differ by one flop at most
set tail_total 0
foreach channel $scan_channels {
  set scan_tail_flops($channel) [expr { [llength $scan_tail($channel)] ? [lindex $scan_tail($channel) 4] : 0 }]
  incr tail_total $scan_tail_flops($channel)
}
set total [expr { [llength $scan_flops] + $tail_total }]
set base [expr { $total / [llength $scan_channels] }]
set extra [expr { $total % [llength $scan_channels] }]
set index 0
foreach channel $scan_channels {
  set scan_quota($channel) [expr { $base + ($index < $extra ? 1 : 0) - $scan_tail_flops($channel) }]
  if { $scan_quota($channel) < 1 } {
    error "Scan: channel $channel would get $scan_quota($channel) flops of $scan_level"
  }
  incr index
}

# Domains in chain order. Falling-edge flops only shift correctly at the
# head of a channel, so their domain comes first; the end latch's domain
# comes last, so every share ends on the latch's own clock.
set domain_flops [dict create]
set falling_domains {}
foreach id $scan_flops {
  dict lappend domain_flops $scan_domain($id) $id
  if { $scan_edge($id) eq "fall" && $scan_domain($id) ni $falling_domains } {
    lappend falling_domains $scan_domain($id)
  }
}
set final_domains [lsort -unique [lmap channel $scan_channels { set scan_end_domain($channel) }]]
if { [llength $final_domains] != 1 } {
  error "Scan: the end latches are clocked by several domains ($final_domains)"
}
set final_domain [lindex $final_domains 0]
if { [llength $falling_domains] > 1 || $final_domain in $falling_domains } {
  error "Scan: falling-edge flops in $falling_domains can't all head a channel"
}
if { ![dict exists $domain_flops $final_domain] } {
  error "Scan: no flop of $scan_level is clocked by $final_domain, the end latches' clock"
}
set domains $falling_domains
foreach domain [lsort [dict keys $domain_flops]] {
  if { $domain ni $domains && $domain ne $final_domain } {
    lappend domains $domain
  }
}
lappend domains $final_domain

# Approach to a block's entry latch, waypoints first. A link of a few slice
# pitches misses setup even between flops, so a channel that feeds a block
# takes a flop every scan_step um along the L-shaped route from its scan_in
# to the latch, whichever L passes more flops.
set scan_step 40.0
set free_ids [lmap id [dict get $domain_flops $final_domain] {
  expr { [dict exists $scan_partner $id] || $id in [dict values $scan_partner] ? [continue] : $id }
}]
foreach channel $scan_channels {
  set approach($channel) {}
  if { [llength $scan_tail($channel)] == 0 } {
    continue
  }
  lassign $scan_start($channel) start_x start_y
  lassign $scan_anchor($channel) end_x end_y
  set best {}
  foreach corner [list [list $end_x $start_y] [list $start_x $end_y]] {
    set picks {}
    foreach point [scan_route_points $scan_start($channel) $corner $scan_anchor($channel) $scan_step] {
      set nearest ""
      foreach id $free_ids {
        if { [info exists scan_approach_of($id)] || $id in $picks } {
          continue
        }
        set distance [scan_distance [list $scan_x($id) $scan_y($id)] $point]
        if { $distance <= $scan_step / 2 && ($nearest eq "" || $distance < [lindex $nearest 1]) } {
          set nearest [list $id $distance]
        }
      }
      if { $nearest ne "" } {
        lappend picks [lindex $nearest 0]
      }
    }
    if { [llength $picks] > [llength $best] } {
      set best $picks
    }
  }
  foreach id $best {
    set scan_approach_of($id) $channel
    lappend approach($channel) $id
  }
}

# Other domains go to the channels that pass closest, filled in turn, each
# channel keeping at least one flop of the final domain
foreach channel $scan_channels {
  set room($channel) [expr { $scan_quota($channel) - max(1, [llength $approach($channel)]) }]
  set share($channel) [dict create]
}
foreach domain [lrange $domains 0 end-1] {
  set ids [dict get $domain_flops $domain]
  set centre [list [expr { [tcl::mathop::+ {*}[lmap id $ids { set scan_x($id) }]] / [llength $ids] }] \
    [expr { [tcl::mathop::+ {*}[lmap id $ids { set scan_y($id) }]] / [llength $ids] }]]
  set ranked [lsort -real -index 1 [lmap channel $scan_channels {
    list $channel [expr { [scan_distance $scan_start($channel) $centre] + [scan_distance $centre $scan_anchor($channel)]
      + ([dict size $share($channel)] ? 1e6 : 0) }]
  }]]
  set left [llength $ids]
  foreach entry $ranked {
    set channel [lindex $entry 0]
    set take [expr { min($left, $room($channel)) }]
    if { $take > 0 } {
      dict set share($channel) $domain $take
      incr room($channel) -$take
      incr left -$take
    }
  }
  if { $left > 0 } {
    error "Scan: no room for $left flops of $domain"
  }
}
foreach channel $scan_channels {
  dict set share($channel) $final_domain [expr { $room($channel) + max(1, [llength $approach($channel)]) }]
}

# Then the final domain's flops nearer the latch than the scan_in, taken in
# turns, nearest first. A group split off with the rest can lie far from
# the latch (a south strip group for a north slice), and a long link into
# the latch eats the time that its output needs.
foreach channel $scan_channels {
  set near {}
  foreach id [expr { [llength $scan_tail($channel)] ? [dict get $domain_flops $final_domain] : {} }] {
    if { [dict exists $scan_partner $id] || $id in [dict values $scan_partner] } {
      continue
    }
    set place [list $scan_x($id) $scan_y($id)]
    set reach [scan_distance $place $scan_anchor($channel)]
    if { $reach < [scan_distance $place $scan_start($channel)] } {
      lappend near [list $id $reach]
    }
  }
  set candidates($channel) [lmap entry [lsort -real -index 1 $near] { lindex $entry 0 }]
  set next_candidate($channel) 0
}

set taking 1
while { $taking } {
  set taking 0
  foreach channel $scan_channels {
    if { [llength $approach($channel)] >= [dict get $share($channel) $final_domain] } {
      continue
    }
    set count [llength $candidates($channel)]
    while { $next_candidate($channel) < $count
            && [info exists scan_approach_of([lindex $candidates($channel) $next_candidate($channel)])] } {
      incr next_candidate($channel)
    }
    if { $next_candidate($channel) < $count } {
      set id [lindex $candidates($channel) $next_candidate($channel)]
      set scan_approach_of($id) $channel
      lappend approach($channel) $id
      set taking 1
    }
  }
}

# Each domain split into compact groups, one a channel, the final domain
# after the approaches
foreach domain $domains {
  set sizes [dict create]
  foreach channel $scan_channels {
    if { ![dict exists $share($channel) $domain] } {
      continue
    }
    set size [dict get $share($channel) $domain]
    if { $domain eq $final_domain } {
      incr size -[llength $approach($channel)]
    }
    if { $size > 0 } {
      dict set sizes $channel $size
    }
  }
  set ids [lmap id [dict get $domain_flops $domain] { expr { [info exists scan_approach_of($id)] ? [continue] : $id } }]
  set groups($domain) [expr { [llength $ids] ? [scan_bisect $ids [dict keys $sizes] $sizes] : [dict create] }]
  if { $domain eq $final_domain } {
    foreach channel $scan_channels {
      if { [llength $approach($channel)] } {
        dict lappend groups($domain) $channel {*}$approach($channel)
      }
    }
  }
}

# A synchronizer's first stage joins the group of its second stage, taking
# the place of another flop there
dict for {first second} $scan_partner {
  set domain $scan_domain($first)
  dict for {channel ids} $groups($domain) {
    if { $first in $ids } {
      set first_channel $channel
    }
    if { $second in $ids } {
      set second_channel $channel
    }
  }
  if { $first_channel eq $second_channel } {
    continue
  }
  set best ""
  foreach id [dict get $groups($domain) $second_channel] {
    if { [dict exists $scan_partner $id] || $id in [dict values $scan_partner] || [info exists scan_approach_of($id)] } {
      continue
    }
    set distance [expr { abs($scan_x($id) - $scan_x($first)) + abs($scan_y($id) - $scan_y($first)) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $id]
    }
  }
  if { $best eq "" } {
    error "Scan: no flop in channel $second_channel to trade for $first"
  }
  set other [lindex $best 1]
  set first_ids [dict get $groups($domain) $first_channel]
  set second_ids [dict get $groups($domain) $second_channel]
  dict set groups($domain) $first_channel [lreplace $first_ids [lsearch -exact $first_ids $first] [lsearch -exact $first_ids $first] $other]
  dict set groups($domain) $second_channel [lreplace $second_ids [lsearch -exact $second_ids $other] [lsearch -exact $second_ids $other] $first]
}

# Order within each channel, domain by domain, and the latches between them
set scan_lockups {}
foreach channel $scan_channels {
  set elements {}
  set point $scan_start($channel)
  set channel_domains [lmap domain $domains {
    expr { [dict exists $groups($domain) $channel] ? $domain : [continue] }
  }]
  foreach domain $channel_domains {
    set ids [dict get $groups($domain) $channel]
    set next_index [expr { [lsearch -exact $channel_domains $domain] + 1 }]
    if { $next_index < [llength $channel_domains] } {
      set next_ids [dict get $groups([lindex $channel_domains $next_index]) $channel]
      set end [scan_centre $next_ids]
    } else {
      set end $scan_anchor($channel)
    }
    set falling [lmap id $ids { expr { $scan_edge($id) eq "fall" ? $id : [continue] } }]
    set rising [lmap id $ids { expr { $scan_edge($id) eq "rise" ? $id : [continue] } }]
    set order {}
    if { [llength $falling] } {
      set toward [expr { [llength $rising] ? [list $scan_in_x([lindex $rising 0]) $scan_in_y([lindex $rising 0])] : $end }]
      set order [scan_order $falling $point $toward]
      set point [list $scan_out_x([lindex $order end]) $scan_out_y([lindex $order end])]
    }
    set bulk [lmap id $rising { expr { [info exists scan_approach_of($id)] ? [continue] : $id } }]
    set approach_ids [lmap id $rising { expr { [info exists scan_approach_of($id)] ? $id : [continue] } }]
    set toward $end
    if { [llength $approach_ids] } {
      set first [lindex [lsort -real -decreasing -index 1 [lmap id $approach_ids {
        list $id [scan_distance [list $scan_x($id) $scan_y($id)] $end]
      }]] 0 0]
      set toward [list $scan_in_x($first) $scan_in_y($first)]
    }
    set bulk_order [scan_order $bulk $point $toward]
    if { [llength $bulk_order] } {
      set point [list $scan_out_x([lindex $bulk_order end]) $scan_out_y([lindex $bulk_order end])]
    }

    # The approach ends on the flop nearest the latch's load, whatever
    # order suits the others
    set last ""
    if { [llength $approach_ids] } {
      set last [lindex [lsort -real -index 1 [lmap id $approach_ids {
        list $id [scan_distance [list $scan_out_x($id) $scan_out_y($id)] $end]
      }]] 0 0]
      set approach_ids [lsearch -all -inline -exact -not $approach_ids $last]
      set end [list $scan_in_x($last) $scan_in_y($last)]
    }
    set order [concat $order $bulk_order [scan_order $approach_ids $point $end [llength $approach_ids]]]
    if { $last ne "" } {
      lappend order $last
    }

    # Each first stage directly ahead of its second stage
    set order [lmap id $order { expr { [dict exists $scan_partner $id] ? [continue] : $id } }]
    dict for {first second} $scan_partner {
      set position [lsearch -exact $order $second]
      if { $position >= 0 } {
        set order [linsert $order $position $first]
      }
    }

    if { [llength $elements] } {
      lappend elements [list lockup]
      lappend scan_lockups $channel
    }
    foreach id $order {
      lappend elements [list flop $id]
    }
    set point [list $scan_out_x([lindex $order end]) $scan_out_y([lindex $order end])]
  }
  set scan_elements($channel) $elements
}

# Every flop in exactly one chain, and every first stage directly ahead of
# its own second stage, so that no chain or domain ends on a first stage
set placed 0
foreach channel $scan_channels {
  set elements $scan_elements($channel)
  for { set index 0 } { $index < [llength $elements] } { incr index } {
    lassign [lindex $elements $index] kind id
    if { $kind ne "flop" } {
      continue
    }
    incr placed
    if { [dict exists $scan_partner $id] } {
      lassign [lindex $elements [expr { $index + 1 }]] next_kind next_id
      if { $next_kind ne "flop" || $next_id ne [dict get $scan_partner $id] } {
        error "Scan: channel $channel has the first stage $id ahead of [expr { $next_kind eq "" ? "its end latch" : "$next_kind $next_id" }],\
          not of its second stage [dict get $scan_partner $id]"
      }
    }
  }
}
if { $placed != [llength $scan_flops] } {
  error "Scan: $placed of [llength $scan_flops] scan flops are in the chains"
}

# Connections: SI from the previous element, lockups on the launching
# flop's own clock net, the end latch's D from the last flop
set lockup_master [[ord::get_db] findMaster $scan_lockup_master]
if { $lockup_master eq "NULL" } {
  error "Scan: no master $scan_lockup_master"
}
set supply [dict create]
foreach net [$scan_block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    dict set supply [$net getSigType] $net
  }
}

# A spot for a latch near a point, moved out of any block it falls on
proc scan_place_latch { latch x y } {
  global scan_block
  set margin [ord::microns_to_dbu 1.0]
  set width [[$latch getMaster] getWidth]
  set height [[$latch getMaster] getHeight]
  foreach inst [$scan_block getInsts] {
    if { ![$inst isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x + $width + $margin <= [$box xMin] || $x - $margin >= [$box xMax]
         || $y + $height + $margin <= [$box yMin] || $y - $margin >= [$box yMax] } {
      continue
    }
    set moves [list \
      [list [expr { $x - ([$box xMin] - $width - $margin) }] [expr { [$box xMin] - $width - $margin }] $y] \
      [list [expr { [$box xMax] + $margin - $x }] [expr { [$box xMax] + $margin }] $y] \
      [list [expr { $y - ([$box yMin] - $height - $margin) }] $x [expr { [$box yMin] - $height - $margin }]] \
      [list [expr { [$box yMax] + $margin - $y }] $x [expr { [$box yMax] + $margin }]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set die [$scan_block getDieArea]
  set x [expr { max([$die xMin], min($x, [$die xMax] - $width)) }]
  set y [expr { max([$die yMin], min($y, [$die yMax] - $height)) }]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
}

proc scan_output_net { inst pin } {
  global scan_block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $scan_block scan_[$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

set scan_links {}
foreach channel $scan_channels {
  set driver_net $scan_start_net($channel)
  set driver_xy $scan_start($channel)
  set previous ""
  set count 0
  set resolved {}
  set elements $scan_elements($channel)
  for { set index 0 } { $index < [llength $elements] } { incr index } {
    lassign [lindex $elements $index] kind id
    if { $kind eq "flop" } {
      set inst $scan_inst($id)
      set sink [$inst findITerm SI]
      set sink_xy [scan_pin_xy $sink]
      $sink disconnect
      $sink connect $driver_net
      lappend scan_links [list $channel [scan_distance $driver_xy $sink_xy]]
      set driver_net [scan_output_net $inst QN]
      set driver_xy [scan_pin_xy [$inst findITerm QN]]
      lappend resolved [list flop $id [[$inst getMaster] getName] $scan_domain($id) $scan_edge($id)]
      set previous $id
      continue
    }

    # Lockup between domains, half-way between the flops it joins
    set launching $scan_inst($previous)
    set following $scan_inst([lindex $elements [expr { $index + 1 }] 1])
    set name u_scan_lockup_${channel}_$count
    incr count
    set latch [odb::dbInst_create $scan_block $lockup_master $name]
    scan_place_latch $latch [expr { ([[$launching getBBox] xMin] + [[$following getBBox] xMin]) / 2 }] \
      [expr { ([[$launching getBBox] yMin] + [[$following getBBox] yMin]) / 2 }]
    [$latch findITerm CLK] connect [[$launching findITerm CLK] getNet]
    foreach mterm [$lockup_master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        [$latch findITerm [$mterm getName]] connect [dict get $supply [$mterm getSigType]]
      }
    }
    set sink [$latch findITerm D]
    $sink connect $driver_net
    lappend scan_links [list $channel [scan_distance $driver_xy [scan_pin_xy $sink]]]
    set driver_net [odb::dbNet_create $scan_block ${name}_q]
    [$latch findITerm Q] connect $driver_net
    set driver_xy [scan_pin_xy [$latch findITerm Q]]
    lappend resolved [list lockup $name $scan_lockup_master $scan_domain($previous) low]
  }

  # The end latch moves next to the pin that it drives. Global placement put
  # it near the scan_in port, and the long wire after it would eat the
  # 250 ps that the slice's scan_in budget leaves the top.
  set latch $scan_end_latch($channel)
  lassign $scan_anchor($channel) anchor_x anchor_y
  scan_place_latch $latch [ord::microns_to_dbu $anchor_x] [ord::microns_to_dbu $anchor_y]
  set sink [$latch findITerm D]
  $sink disconnect
  $sink connect $driver_net
  lappend scan_links [list $channel [scan_distance $driver_xy [scan_pin_xy $sink]]]
  lappend resolved [list lockup [$latch getName] [[$latch getMaster] getName] $scan_end_domain($channel) low]
  set scan_resolved($channel) $resolved
}

# Shift: the cycle in which each element holds a bit that scan_in took in
# cycle 0, counted at the strobe before the next rising edge. A rising flop
# takes it at the next rising edge, a falling flop at the next falling edge,
# and a latch that is open while its clock is low passes it at the fall.
proc scan_shift { elements cycle phase } {
  foreach element $elements {
    set edge [lindex $element 4]
    if { $edge eq "rise" } {
      incr cycle
      set phase rise
    } elseif { $edge eq "fall" } {
      if { $phase eq "fall" } {
        incr cycle
      }
      set phase fall
    } else {
      set phase fall
    }
  }
  return [list $cycle $phase]
}

# Channel definition
set handle [open $scan_file w]
puts $handle "# Scan channels of $scan_level, written by flow/scan_stitch.tcl from the placed database"
puts $handle "#"
puts $handle "# channel <index> <scan_in> <scan_out> flops <count> shift <cycles> inversion <0|1> head <edge> lockups <count>"
puts $handle "# lists the channel's elements in shift order, one a line:"
puts $handle "#   flop <instance> <cell> <clock> <rise|fall>"
puts $handle "#   lockup <instance> <cell> <clock> low (transparent while the clock is low)"
puts $handle "#   segment <instance> <scan_in pin> <scan_out pin> <block> flops <count>"
puts $handle "# Flops have only QN, so each inverts. A bit that scan_in takes in cycle 0"
puts $handle "# is at scan_out, inverted when inversion is 1, in cycle <shift>."
puts $handle "# Sequential cells kept out of the chains are listed at the end as nonscan."
set report {}
set lengths {}
foreach channel $scan_channels {
  set resolved $scan_resolved($channel)
  set flops [llength [lmap element $resolved { expr { [lindex $element 0] eq "flop" ? 1 : [continue] } }]]
  set lockups [expr { [llength $resolved] - $flops }]
  lassign [scan_shift $resolved 0 rise] shift phase
  set inversion [expr { $flops % 2 }]
  set top_flops $flops
  if { [llength $scan_tail($channel)] } {
    lassign $scan_tail($channel) block_name pin segment_out master tail_flops tail_shift tail_inversion
    incr flops $tail_flops
    incr shift $tail_shift
    set inversion [expr { ($inversion + $tail_inversion) % 2 }]
  }
  set head [lindex $resolved 0 4]
  lappend lengths $flops
  puts $handle "channel $channel $scan_in_port($channel) $scan_out_port($channel) flops $flops shift $shift\
    inversion $inversion head $head lockups $lockups"
  foreach element $resolved {
    puts $handle "  [join $element { }]"
  }
  if { [llength $scan_tail($channel)] } {
    puts $handle "  segment $block_name $pin $segment_out $master flops $tail_flops"
  }
  puts $handle "end"
  set wire 0.0
  foreach link $scan_links {
    if { [lindex $link 0] == $channel } {
      set wire [expr { $wire + [lindex $link 1] }]
    }
  }
  lappend report [list $channel $flops $top_flops $shift $inversion $lockups $wire]
}
foreach inst $scan_nonscan {
  lassign [scan_clock_root [[$inst findITerm CLK] getNet]] root inverted
  puts $handle "nonscan [$inst getName] [[$inst getMaster] getName] $root"
}
close $handle

# Report: lengths and balance, lockups, stitch wire against signal wire
proc scan_signal_hpwl { block } {
  set total 0.0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set xs {}
    set ys {}
    set clock 0
    foreach iterm [$net getITerms] {
      if { [$iterm getSigType] eq "CLOCK" } {
        set clock 1
        break
      }
      lassign [scan_pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if { $clock } {
      continue
    }
    foreach bterm [$net getBTerms] {
      lassign [scan_pin_xy $bterm] x y
      lappend xs $x
      lappend ys $y
    }
    if { [llength $xs] > 1 } {
      set total [expr { $total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    }
  }
  return $total
}

set mean [expr { double([tcl::mathop::+ {*}$lengths]) / [llength $lengths] }]
set stitch [tcl::mathop::+ {*}[lmap link $scan_links { lindex $link 1 }]]
set signal [scan_signal_hpwl $scan_block]
puts "Scan channels of $scan_level, written to $scan_file"
puts [format "  %-7s %6s %6s %6s %9s %7s %9s" channel flops level shift inversion lockups "wire um"]
foreach entry $report {
  puts [format "  %-7d %6d %6d %6d %9d %7d %9.1f" {*}$entry]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "  mean %.2f flops, longest %d (%+.2f%%), shortest %d (%+.2f%%), limit 5%%" $mean \
  $longest [expr { 100.0 * ($longest - $mean) / $mean }] $shortest [expr { 100.0 * ($shortest - $mean) / $mean }]]
puts "  lockup latches: [llength $scan_lockups] inserted between domains, [llength $scan_channels] end latches"
foreach channel $scan_channels {
  foreach element $scan_resolved($channel) {
    if { [string match u_scan_lockup_* [lindex $element 1]] } {
      puts "    [lindex $element 1] on [lindex $element 3]"
    }
  }
}
puts [format "  stitch wire %.0f um against %.0f um of signal HPWL (%.2f%%), limit 10%%" \
  $stitch $signal [expr { 100.0 * $stitch / $signal }]]
puts "  kept out of the chains: [llength $scan_nonscan]"
foreach inst $scan_nonscan {
  puts "    [$inst getName] [[$inst getMaster] getName]"
}
