# Holds a placed level and its flow settings to the floorplan targets.
# Run: LEVEL=hj_slice DB=build/hj_slice/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
# SETTINGS may name another settings file in place of flow/LEVEL/settings.tcl.

set level $::env(LEVEL)

# The level's settings read the flow's variables, which synthesis wrote
source build/$level/orfs/objects/asap7/$level/base/vars.tcl
set settings [expr { [info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl" }]
source $settings
read_db $::env(DB)

set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um { dbu } { return [ord::dbu_to_microns $dbu] }

proc near { value target tolerance } {
  return [expr { abs($value - $target) <= $tolerance }]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set tech [[ord::get_db] getTech]
set layer_number [dict create]
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    dict set layer_number [$layer getName] [$layer getRoutingLevel]
  }
}

# Targets of the specification, by level
set targets [dict create \
  hj_slice [dict create utilization 0.54 tolerance 0.03 growth 0.06 aspect 2.0 top_layer M6 supply_layer M6] \
  hj_top [dict create top_layer M7 supply_layer M9 channel 12.0]]
set target [dict get $targets $level]

# Flow settings against the targets
if { [dict exists $target utilization] && ![near $target_utilization [dict get $target utilization] 1e-6] } {
  fail "settings: utilization $target_utilization, target [dict get $target utilization]"
}
if { [dict exists $target aspect] && ![near $die_aspect [dict get $target aspect] 1e-6] } {
  fail "settings: die aspect $die_aspect, target [dict get $target aspect]"
}
if { $top_layer ne [dict get $target top_layer] } {
  fail "settings: top layer $top_layer, target [dict get $target top_layer]"
}
foreach range [list $signal_layers $clock_layers] {
  set highest [lindex [split $range -] end]
  if { [dict get $layer_number $highest] > [dict get $layer_number [dict get $target top_layer]] } {
    fail "settings: routing layers $range reach above [dict get $target top_layer]"
  }
}
if { [[$tech findLayer $pin_layer] getDirection] ne "HORIZONTAL" } {
  fail "settings: pin layer $pin_layer is not horizontal"
}

# Outline
if { [dict exists $target aspect] && ![near [expr { $die_width / $die_height }] [dict get $target aspect] 0.01] } {
  fail [format "outline %.3f x %.3f um is not %.1f:1" $die_width $die_height [dict get $target aspect]]
}

# Utilization: cells, taps and macros over the core
if { [dict exists $target utilization] } {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE_SPACER" } {
      set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
  }
  set utilization [expr { $used / ([um [$core dx]] * [um [$core dy]]) }]
  # The outline is sized for the routed cell area. At placement the clock
  # tree, hold buffers and repair are still to come, and they add a few
  # points (2.7 in run 007), so the placed figure may lie that much lower.
  # scripts/targets.py holds the routed figure to the target itself.
  set goal [dict get $target utilization]
  set tolerance [dict get $target tolerance]
  set growth [dict get $target growth]
  if { $utilization > $goal + $tolerance || $utilization < $goal - $tolerance - $growth } {
    fail [format "utilization %.1f%%, target %.0f%% +%.0f/-%.0f at placement" \
      [expr { 100 * $utilization }] [expr { 100 * $goal }] [expr { 100 * $tolerance }] \
      [expr { 100 * ($tolerance + $growth) }]]
  }
  puts [format "utilization %.1f%%" [expr { 100 * $utilization }]]
}

# Every placed cell clear of every macro's keep-out
proc keepout_box { inst margin } {
  set box [$inst getBBox]
  set grow [ord::microns_to_dbu $margin]
  return [list [expr { [$box xMin] - $grow }] [expr { [$box yMin] - $grow }] \
    [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }]]
}

proc overlaps { box other } {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [expr { $x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2 }]
}

set keepout [expr { [info exists macro_keepout] ? $macro_keepout : $slice_keepout }]
set macros {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend macros $inst
  }
}

if { $level eq "hj_slice" } {
  # Ways in index order west to east along the north edge, mirrored in
  # facing pairs: even ways FN (MY), odd ways N (R0)
  set ways {}
  foreach inst $macros {
    if { ![regexp {way[^0-9]*([0-9]+)} [$inst getName] -> way] } {
      fail "macro [$inst getName] has no way index"
      continue
    }
    lappend ways [list $way $inst]
  }
  set ways [lsort -integer -index 0 $ways]
  if { [llength $ways] < 3 || [llength $ways] > 5 } {
    fail "[llength $ways] SRAM macros, expected one for each of 3 to 5 ways"
  }
  set previous_x -1
  foreach entry $ways {
    lassign $entry way inst
    set box [$inst getBBox]
    set orient [expr { $way % 2 == 0 ? "MY" : "R0" }]
    if { [$inst getOrient] ne $orient } {
      fail "way $way is [$inst getOrient], expected $orient"
    }
    if { [um [expr { [$core yMax] - [$box yMax] }]] > 0.27 } {
      fail "way $way is not on the north edge of the core"
    }
    if { [$box xMin] <= $previous_x } {
      fail "way $way is not east of way [expr { $way - 1 }]"
    }
    set previous_x [$box xMin]
  }

  # Each pair's channel holds both keep-outs
  for { set pair 0 } { $pair < [llength $ways] / 2 } { incr pair } {
    set west_box [[lindex $ways [expr { 2 * $pair }] 1] getBBox]
    set east_box [[lindex $ways [expr { 2 * $pair + 1 }] 1] getBBox]
    set channel [um [expr { [$east_box xMin] - [$west_box xMax] }]]
    if { $channel < 2 * $macro_keepout } {
      fail [format "channel of pair %d is %.3f um, narrower than both keep-outs" $pair $channel]
    }
    puts [format "channel of pair %d: %.3f um" $pair $channel]
  }
}

foreach inst $macros {
  set keepout_area [keepout_box $inst $keepout]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [overlaps $keepout_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] } {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  foreach other [$block getInsts] {
    if { $other eq $inst || [$other isBlock] || ![$other isPlaced] } {
      continue
    }
    set box [$other getBBox]
    if { [overlaps $keepout_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] } {
      fail "[$other getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}

# Pins: side by direction or lane, and no pin above the top layer
proc pin_box { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc side_of { box } {
  global die
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  return inside
}

set top_number [dict get $layer_number [dict get $target top_layer]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if { $box eq "" } {
    fail "pin $name is not placed"
    continue
  }
  set layer [[$box getTechLayer] getName]
  set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
  set limit [expr { $supply ? [dict get $target supply_layer] : [dict get $target top_layer] }]
  if { [dict get $layer_number $layer] > [dict get $layer_number $limit] } {
    fail "pin $name is on $layer, above $limit"
  }
  if { $supply } {
    continue
  }
  set side [side_of $box]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  if { $level eq "hj_slice" } {
    set expected [expr { [$bterm getIoType] eq "INPUT" ? "west" : "east" }]
  } elseif { [regexp {^(ing|egr)([0-9]+)_} $name -> prefix lane] } {
    set expected [expr { $prefix eq "ing" ? "west" : "east" }]
    set slice [$block findInst u_slice_$lane]
    if { $slice eq "NULL" } {
      fail "no u_slice_$lane for pin $name"
    } else {
      set slice_box [$slice getBBox]
      if { $y < [um [$slice_box yMin]] || $y > [um [$slice_box yMax]] } {
        fail [format "pin %s at y %.2f um lies outside the height of u_slice_%d" $name $y $lane]
      }
    }
  } elseif { $name in {clk_core rst_core_n} } {
    set expected west
  } else {
    set expected south
  }
  if { $side ne $expected } {
    fail "pin $name is on the $side edge, expected $expected"
  }
  if { $name in {clk_core rst_n rst_core_n} && ![near $y [expr { $die_height / 2 }] [expr { 0.05 * $die_height }]] } {
    fail [format "pin %s at y %.2f um is not at mid-height (%.2f um)" $name $y [expr { $die_height / 2 }]]
  }
}

# Wires: no signal shape above the top layer, no supply shape above the supply layer
foreach net [$block getNets] {
  set supply [$net isSpecial]
  set limit [dict get $layer_number [dict get $target [expr { $supply ? "supply_layer" : "top_layer" }]]]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit } {
        fail "net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      set layer [$decoder getLayer]
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit } {
        fail "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}

if { $level eq "hj_top" } {
  # Slices in one column, slice 0 at the south, one orientation, channels
  # within the limit
  set slices {}
  foreach inst $macros {
    if { [regexp {^u_slice_([0-9]+)$} [$inst getName] -> index] } {
      lappend slices [list $index $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  if { [llength $slices] != 8 } {
    fail "[llength $slices] slices, expected 8"
  }
  set orient [[lindex $slices 0 1] getOrient]
  set column_x [[[lindex $slices 0 1] getBBox] xMin]
  set previous ""
  foreach entry $slices {
    lassign $entry index inst
    set box [$inst getBBox]
    if { [$inst getOrient] ne $orient } {
      fail "u_slice_$index is [$inst getOrient], the others $orient"
    }
    if { [$box xMin] != $column_x } {
      fail "u_slice_$index is out of the column"
    }
    if { $previous ne "" } {
      set channel [um [expr { [$box yMin] - [$previous yMax] }]]
      if { $channel < 0 || $channel > [dict get $target channel] } {
        fail [format "channel below u_slice_%d is %.2f um" $index $channel]
      }
    }
    set previous $box
  }
}

if { $failures > 0 } {
  puts "check_floorplan: $level FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $level passed"
