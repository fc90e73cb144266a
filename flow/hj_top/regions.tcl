# Strip regions: each unit is held in the strip that the floorplan gives it,
# and so is each port buffer and glue gate, by the strip of what it connects
# to. The placer keeps ungrouped cells out of the regions, so every cell
# placed here must have one. Buffers that repair adds later join no group.

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $slice_keepout]

# Lane ready registers. Lanes 1 to 7 load the same next state, so synthesis
# merges their ready registers and gates into one, and lane 7's pin is then
# driven from beside lane 1, about 500 um away. Every lane that shares its gate with
# a lower lane gets its own register, inverters and gate back. They join the
# west strip by name, and the placer draws them to the lane's pin, since
# their other nets span the lanes anyway.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer { inst } {
  string match BUF* [[$inst getMaster] getName]
}

proc is_inverter { inst } {
  string match INV* [[$inst getMaster] getName]
}

# Back from a port through buffers to the first gate, and the buffer in front
# of it
proc ready_gate { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set last NULL
  while { 1 } {
    set inst [net_driver $net]
    if { $inst eq "NULL" } {
      error "Ready: nothing drives $port"
    }
    if { ![is_buffer $inst] } {
      return [list $inst $last]
    }
    set last $inst
    set net [[$inst findITerm A] getNet]
  }
}

# The register behind a gate input and the inverters on the way, or nothing
proc ready_register { iterm } {
  set inverters {}
  set inst [net_driver [$iterm getNet]]
  while { $inst ne "NULL" && ([is_buffer $inst] || [is_inverter $inst]) } {
    if { [is_inverter $inst] } {
      set inverters [linsert $inverters 0 $inst]
    }
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  if { $inst eq "NULL" || ![string match {u_ingress/ready_q*} [$inst getName]] } {
    return {}
  }
  return [list $inst $inverters]
}

# A copy of a cell on the same input nets, driving a new net
proc copy_cell { inst name net_name } {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set net [odb::dbNet_create $block $net_name]
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  }
  return $copy
}

proc reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
}

# Lanes by the gate that drives their pin
set lanes_of_gate [dict create]
for { set lane 0 } { [$block findBTerm ing${lane}_ready] ne "NULL" } { incr lane } {
  lassign [ready_gate ing${lane}_ready] gate buffer
  dict lappend lanes_of_gate $gate [list $lane $buffer]
}

# The merged register keeps only the lanes' accept logic, under a name of its
# own, and every lane's pin gets a register of its own. The lowest lane keeps
# the merged gate.
set ready_copies 0
dict for {gate lanes} $lanes_of_gate {
  if { [llength $lanes] < 2 } {
    continue
  }
  set input ""
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [llength [ready_register $iterm]] } {
      set input $iterm
    }
  }
  if { $input eq "" } {
    error "Ready: no ready register behind [$gate getName]"
  }
  lassign [ready_register $input] register inverters
  set merged [$register getName]
  $register rename u_ingress/ready_accept
  foreach entry $lanes {
    lassign $entry lane buffer
    # The database keeps the bus index escaped, as in ready_q\[1\]
    if { ![regsub {(\\?\[)[0-9]+(\\?\])} $merged "\\1$lane\\2" name] || [$block findInst $name] ne "NULL" } {
      error "Ready: no free register name for lane $lane after $merged"
    }
    set driver [copy_cell $register $name u_ingress/ready_q_n_$lane]
    set step 0
    foreach inverter $inverters {
      incr step
      set copy [copy_cell $inverter u_ingress/ready_inverter_${lane}_$step u_ingress/ready_inverted_${lane}_$step]
      reconnect [$copy findITerm A] [output_net $driver]
      set driver $copy
    }
    if { $entry eq [lindex $lanes 0] } {
      reconnect $input [output_net $driver]
    } elseif { $buffer eq "NULL" } {
      error "Ready: lane $lane shares [$gate getName] with no buffer between"
    } else {
      set copy [copy_cell $gate u_ingress/ready_gate_$lane u_ingress/ready_$lane]
      reconnect [$copy findITerm [[$input getMTerm] getName]] [output_net $driver]
      reconnect [$buffer findITerm A] [output_net $copy]
    }
    incr ready_copies
  }
}
global_connect
puts "Ready: $ready_copies lanes got their own ready register"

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
