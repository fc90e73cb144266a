# Hold and setup repair on the routed database. The first session extracts
# it; the second reads those parasitics and repairs. Extraction drops the router's
# patches, so the repair works on a database that was never extracted.
#
# Inserted buffers would need an incremental detailed route, which on this
# database stopped on a pin of an untouched net (DRT-1231). The repair
# instead moves the launching flop of each failing hold path to a slower
# threshold voltage, and the cells of each failing setup path to a faster
# one. The flavours share their layout, so the wires stay.

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $level_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set parasitics $level_dir/5_2_route.spef

if { $::env(ECO_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
  exit
}

foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}
align_port_references
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Hold margin (ps) on extracted parasitics, which are close to sign-off's
set margin 2.0
set db [ord::get_db]
set launching {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin] {
  set start [get_property $path startpoint]
  if { ![get_property $start is_port] } {
    set cell [get_cells -of_objects $start]
    lappend launching [list [sta::sta_to_db_inst $cell] $cell]
  }
}
set swapped {}
foreach entry [lsort -unique -index 0 $launching] {
  lassign $entry inst cell
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![regsub {_L$} $master {_R} slower] } {
    continue
  }
  $inst swapMaster [$db findMaster $slower]
  if { [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max] < 0 } {
    $inst swapMaster [$db findMaster $master]
    continue
  }
  lappend swapped $name
  puts "ECO: $name $master to $slower"
}
puts "ECO: [llength $swapped] flops to a slower threshold voltage"

# Setup margin (ps) on extracted parasitics
set setup_margin_eco 5.0

# Setup: the cells of each failing path move to a faster threshold voltage
# (R to L, L to SL), each kept only where its path gains and no hold check
# through the cell falls under the hold margin
proc faster_master { name } {
  if { [regsub {_R$} $name {_L} faster] || [regsub {_L$} $name {_SL} faster] } {
    return $faster
  }
  return ""
}

proc hold_slack_through { cell } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set faster {}
for { set round 0 } { $round < 4 } { incr round } {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin_eco] {
    lappend ends [list [get_property $path endpoint] [lmap point [get_property $path points] {
      get_property $point pin
    }]]
  }
  if { [llength $ends] == 0 } {
    break
  }
  set gained 0
  foreach entry $ends {
    lassign $entry end pins
    foreach pin $pins {
      if { [get_property $pin direction] ne "output" || [get_property $pin is_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      set candidate [faster_master $master]
      if { $candidate eq "" || [$inst isBlock] } {
        continue
      }
      set before [get_property $end slack_max]
      $inst swapMaster [$db findMaster $candidate]
      if { [get_property $end slack_max] <= $before + 0.5 || [hold_slack_through $cell] < $margin } {
        $inst swapMaster [$db findMaster $master]
        continue
      }
      lappend faster [$inst getName]
      incr gained
      puts "ECO: [$inst getName] $master to $candidate"
    }
  }
  if { $gained == 0 } {
    break
  }
}
puts "ECO: [llength $faster] cells to a faster threshold voltage"

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_stage_db 5_3_eco
