# Strip regions: each unit is held in the strip that the floorplan gives it,
# and so is each port buffer and glue gate, by the strip of what it connects
# to. The placer keeps ungrouped cells out of the regions, so every cell
# placed here must have one. Buffers that repair adds later join no group.

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $slice_keepout]

# Column of slices
set column_x1 [$core xMax]
set column_y1 [$core yMax]
set column_x2 [$core xMin]
set column_y2 [$core yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $slice_master } {
    set box [$inst getBBox]
    set column_x1 [expr { min($column_x1, [$box xMin] - $halo) }]
    set column_y1 [expr { min($column_y1, [$box yMin] - $halo) }]
    set column_x2 [expr { max($column_x2, [$box xMax] + $halo) }]
    set column_y2 [expr { max($column_y2, [$box yMax] + $halo) }]
  }
}

# The broadcast's band is centred on the column, so that its register stage
# is as far from slice 0 as from slice 7
set middle [expr { ($column_y1 + $column_y2) / 2 }]
set band [ord::microns_to_dbu [expr { $broadcast_band / 2.0 }]]
set band_y1 [expr { $middle - $band }]
set band_y2 [expr { $middle + $band }]
set strips [dict create \
  west [list [list [$core xMin] $column_y1 $column_x1 $band_y1] \
             [list [$core xMin] $band_y2 $column_x1 [$core yMax]]] \
  broadcast [list [list [$core xMin] $band_y1 $column_x1 $band_y2]] \
  east [list [list $column_x2 $column_y1 [$core xMax] [$core yMax]]] \
  south [list [list [$core xMin] [$core yMin] [$core xMax] $column_y1]]]

set groups [dict create]
foreach name [dict keys $strips] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box [dict get $strips $name] {
    odb::dbBox_create $region {*}$box
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}

proc strip_of_unit { name } {
  foreach {pattern strip} $::strip_units {
    if { [string match $pattern $name] } {
      return $strip
    }
  }
  return ""
}

proc strip_of_port { bterm } {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if { [$box xMin] <= [$die xMin] } {
    return west
  }
  if { [$box xMax] >= [$die xMax] } {
    return east
  }
  return south
}

# Units by their instance names, then the rest by the ports on their nets,
# else by the strip that most of their neighbours are in
set counts [dict create]
set rest {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set strip [strip_of_unit [$inst getName]]
  if { $strip eq "" } {
    lappend rest $inst
    continue
  }
  [dict get $groups $strip] addInst $inst
  dict incr counts $strip
}
foreach inst $rest {
  set votes [dict create]
  set port ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach bterm [$net getBTerms] {
      set port [strip_of_port $bterm]
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if { $group ne "NULL" } {
        dict incr votes [$group getName]
      }
    }
  }
  if { $port ne "" } {
    set strip $port
  } elseif { [dict size $votes] > 0 } {
    set strip [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  } else {
    set strip south
  }
  [dict get $groups $strip] addInst $inst
  dict incr counts $strip
}
dict for {name count} $counts {
  set area 0.0
  foreach box [dict get $strips $name] {
    lassign $box x1 y1 x2 y2
    set area [expr { $area + [ord::dbu_to_microns [expr { $x2 - $x1 }]] * [ord::dbu_to_microns [expr { $y2 - $y1 }]] }]
  }
  puts [format "Region %s: %d cells in %.0f um2" $name $count $area]
}
