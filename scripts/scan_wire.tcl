# Stitch wire against signal wire, on a placed or routed level
# Run: DB=build/hj_slice/final/6_final.odb CHANNELS=build/hj_slice/scan_channels.txt openroad -exit -no_init scripts/scan_wire.tcl
#
# A net that carries nothing but a scan link counts with its routed length
# (its HPWL before routing). Most links add an SI to a flop's functional QN
# net, and those count as the distance from the driver to the SI, which is
# at least what the branch adds. Signal wire leaves out clock nets.

read_db $::env(DB)
set block [ord::get_db_block]
set limit 10.0

# Routed lengths, when the level is routed
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  close [file tempfile lengths]
  report_wire_length -net * -detailed_route -file $lengths
  set handle [open $lengths]
  foreach line [split [read $handle] \n] {
    if { [regexp {^drt: (\S+) ([0-9.eE+-]+)} $line -> name length] } {
      set routed_length($name) $length
    }
  }
  close $handle
  file delete $lengths
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc pin_xy { term } {
  if { [string match *dbBTerm* $term] } {
    set box [$term getBBox]
  } else {
    lassign [$term getAvgXY] found x y
    if { $found } {
      return [list [um $x] [um $y]]
    }
    set box [[$term getInst] getBBox]
  }
  return [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc distance { from to } {
  lassign [pin_xy $from] x1 y1
  lassign [pin_xy $to] x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

proc net_terms { net } {
  return [concat [$net getITerms] [$net getBTerms]]
}

proc net_length { net } {
  global routed_length
  if { [info exists routed_length([$net getName])] } {
    return $routed_length([$net getName])
  }
  set xs {}
  set ys {}
  foreach term [net_terms $net] {
    lassign [pin_xy $term] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc driver_of { net } {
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

# Wire of one link, back from a sink through the buffers that repair put in,
# to the element or port that must drive it
proc link_wire { sink expected } {
  set wire 0.0
  while { 1 } {
    set net [$sink getNet]
    if { $net eq "NULL" } {
      error "[[$sink getInst] getName]/[[$sink getMTerm] getName] is unconnected"
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      error "net [$net getName] has no driver"
    }
    set loads [expr { [llength [net_terms $net]] - 1 }]
    set wire [expr { $wire + ($loads == 1 ? [net_length $net] : [distance $driver $sink]) }]
    set name [expr { [string match *dbBTerm* $driver] ? [$driver getName] : [[$driver getInst] getName] }]
    if { $name eq $expected } {
      return $wire
    }
    if { [string match *dbBTerm* $driver] || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]] } {
      error "[[$sink getInst] getName] is driven by $name, not by $expected"
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set sink $iterm
      }
    }
  }
}

# Chains from the channel definition
set channels {}
set handle [open $::env(CHANNELS)]
foreach line [split [read $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    channel {
      set channel [lindex $words 1]
      lappend channels $channel
      set elements($channel) {}
      set port($channel) [lindex $words 2]
    }
    flop -
    lockup {
      lappend elements($channel) [list [lindex $words 0] [lindex $words 1]]
    }
  }
}
close $handle

set stitch 0.0
set broken 0
foreach channel $channels {
  set expected $port($channel)
  set wire 0.0
  foreach element $elements($channel) {
    lassign $element kind name
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      puts "FAIL: channel $channel has no instance $name"
      incr broken
      break
    }
    set sink [$inst findITerm [expr { $kind eq "flop" ? "SI" : "D" }]]
    if { [catch { set wire [expr { $wire + [link_wire $sink $expected] }] } message] } {
      puts "FAIL: channel $channel: $message"
      incr broken
      break
    }
    set expected $name
  }
  puts [format "channel %2d  %7.1f um" $channel $wire]
  set stitch [expr { $stitch + $wire }]
}

set signal 0.0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if { [$iterm getSigType] eq "CLOCK" } {
      set clock 1
      break
    }
  }
  if { !$clock } {
    set signal [expr { $signal + [net_length $net] }]
  }
}
set kind [expr { $routed ? "routed" : "HPWL" }]
set ratio [expr { 100.0 * $stitch / $signal }]
puts [format "[$block getName]: stitch wire %.0f um against %.0f um of %s signal wire, %.2f%% (limit %.0f%%)" \
  $stitch $signal $kind $ratio $limit]
if { $broken || $ratio >= $limit } {
  puts "FAIL"
  exit 1
}
