# Flat timing of hj_top with the slices' netlists in place
# Run: sta -no_init -exit scripts/flat_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set corners {SS FF}
set slices 8

proc env_or { name default } {
  expr { [info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default }
}

# FLAT_OUT may name another output folder, so that a run on a damaged input
# leaves the arrivals of the last real run in place
set out [env_or FLAT_OUT build/checks/flat_timing]

source [file join $root scripts ungated_liberty.tcl]

proc read_file { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file { path text } {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# A level's sign-off run holds its final netlist and extracted parasitics.
# FLAT_SIGNOFF_TOP and FLAT_SIGNOFF_SLICE may name the folder of another run.
proc signoff_folder { level } {
  env_or FLAT_SIGNOFF_[string toupper [string map {hj_ ""} $level]] build/signoff/$level
}

# The final netlist, else the newest netlist of the level that exists
proc netlist { level } {
  set final [signoff_folder $level]/layout/final.v
  set candidates [list $final]
  if { [regexp -line {^synth = "([^"]+)"} [read_file signoff/$level.toml] -> synth] } {
    lappend candidates $synth
  }
  lappend candidates build/$level/orfs/results/asap7/$level/base/1_2_yosys.v
  foreach candidate $candidates {
    if { [file exists $candidate] } {
      return [list $candidate $final]
    }
  }
  return [list "" $final]
}

proc parasitics { level corner } {
  return [signoff_folder $level]/parasitics/$corner.spef
}

# Modes and their SDC files as the top's sign-off configuration lists them,
# unless FLAT_SDC_<mode> replaces them, or FLAT_SDC_<mode>_<corner> at one
# corner. make own-flat-timing passes the top's standalone SDCs of each corner
# (scripts/views.py --sdc-only), whose port budgets count from the register
# that at_mean_arrival chose on the top's own layout with that corner alone,
# as in the top's sign-off. Read here, the top's SDCs would take the mean
# over the slices' registers too, since a flat session has no database to
# tell the hardened blocks apart.
proc modes { } {
  set text [read_file signoff/hj_top.toml]
  set found {}
  foreach {- name files} [regexp -all -inline {\[\[mode\]\]\s*name = "(\w+)"\s*sdc = \[([^\]]*)\]} $text] {
    set sdc [env_or FLAT_SDC_$name [regsub -all {[",]} $files " "]]
    lappend found $name $sdc
  }
  return $found
}

proc mode_sdc { mode corner } {
  env_or FLAT_SDC_${mode}_$corner [dict get [modes] $mode]
}

# The kit's libraries of every Vt at a corner. The sequential ones are
# run-time copies without the clock gates' 'when' on their clock arcs,
# because OpenSTA passes no edge through a gate whose enable is held at 1
# and would leave the gated registers untimed.
proc libraries { corner } {
  global platform out
  set libs {}
  foreach vt {R L SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_$name
    }
    set seq asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend libs [ungated_liberty $platform/lib/NLDM/$seq $out/liberty scripts/flat_timing.tcl]
  }
  lappend libs $platform/lib/NLDM/fakeram_256x64.lib
  return $libs
}

proc ps { seconds } {
  format %.1f [expr { $seconds * 1e12 }]
}

# Load pins on the net of a driver, and the net's name. CTS dummy loads and
# unread inputs have no net or no load, so there is no wire to annotate.
proc driver_loads { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set port [get_ports -quiet $name]
    if { $port eq "" } {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  if { $net eq "NULL" && [$pin term] ne "NULL" } {
    set net [[$pin term] net]
  }
  if { $net eq "NULL" } {
    return [list 0 -]
  }
  return [list [llength [sta::net_load_pins $net]] [get_full_name $net]]
}

# Latest or earliest arrival, or tightest required time, in ps of the
# clk_core data paths at a pin that were launched on one of EDGES
proc core_path_time { pin rf side what edges } {
  set found ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $rf $side]
    while { [$iterator has_next] } {
      set path [$iterator next]
      if { ![regexp {^\S+ \S+ \S+ clk_core ([\^v]) clk_src } [$path tag] -> edge] || $edge ni $edges } {
        continue
      }
      set value [expr { [$path $what] * 1e12 }]
      if { abs($value) > 1e6 } {
        continue
      }
      set later [expr { $what eq "arrival" ? $side eq "max" : $side eq "min" }]
      if { $found eq "" || ($later ? $value > $found : $value < $found) } {
        set found $value
      }
    }
    $iterator finish
  }
  return $found
}

# Wire capacitance in fF of each port net in the slice's own SPEF
proc slice_port_wires { spef } {
  set text [exec grep -E {^\*C_UNIT |^\*D_NET |^\*[0-9]+ \S+$} $spef]
  if { ![regexp -line {^\*C_UNIT ([0-9.]+) (PF|FF)$} $text -> scale unit] } {
    error "$spef has no capacitance unit"
  }
  set scale [expr { $scale * ($unit eq "PF" ? 1000.0 : 1.0) }]
  set names [dict create]
  set wires [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^\*([0-9]+) (\S+)$} $line -> index name] } {
      dict set names *$index [string map {\\ ""} $name]
    } elseif { [regexp {^\*D_NET (\S+) ([0-9.eE+-]+)} $line -> net cap] } {
      dict set wires [expr { [dict exists $names $net] ? [dict get $names $net] : $net }] [expr { $cap * $scale }]
    }
  }
  return $wires
}

# Each slice instance's clock insertion and boundary arcs as its Liberty view
# states them, from the flat timing: setup at the slow corner, hold at the
# fast one, clock to output at both
proc write_slice_arcs { path corner slices spef } {
  set side [expr { $corner eq "SS" ? "max" : "min" }]
  set to_ps [expr { [sta::unit_scale time] / 1e-12 }]
  set own_wires [slice_port_wires $spef]

  # Requireds without reconvergence credit, which at a pin belongs to
  # whichever path set the required time there
  sta::set_crpr_enabled 0
  sta::find_requireds

  # Capture edge less setup uncertainty, and the hold uncertainty, as a
  # register check in the first slice applies them
  set captures {}
  foreach pin [all_registers -clock clk_core -data_pins] {
    if { [string match u_slice_0/* [get_full_name $pin]] && [llength $captures] < 50 } {
      lappend captures $pin
    }
  }
  foreach check {max min} {
    set offset($check) ""
    foreach end [find_timing_paths -to $captures -path_delay $check -group_path_count 1] {
      if { [$end is_check] } {
        set required [expr { ([$end data_required_time] - [$end target_clk_delay]) * 1e12 }]
        set margin [expr { [$end margin] * 1e12 }]
        set offset($check) [expr { $check eq "max" ? $required + $margin : $required - $margin }]
      }
    }
  }
  set period [get_property [get_clocks clk_core] period]
  if { $offset(max) eq "" || $offset(min) eq "" || $offset(max) <= 0 || $offset(max) > $period * $to_ps
       || $offset(min) < 0 || $offset(min) >= $period * $to_ps } {
    error "no plain register check in u_slice_0 to take the required-time offsets from ($offset(max), $offset(min))"
  }

  # Register clock pins of each slice
  foreach pin [all_registers -clock_pins] {
    if { [regexp {^(u_slice_\d+)/} [get_full_name $pin] -> instance] } {
      lappend registers($instance) $pin
    }
  }

  set handle [open $path w]
  puts $handle "# Written by scripts/flat_timing.tcl: hj_slice boundary arcs in each instance, func $corner, ps and fF"
  puts $handle [format "# required times from capture clock: %.2f ps less setup, %.2f ps plus hold" $offset(max) $offset(min)]
  puts $handle "# index: effective load in fF at an output, slew in ps at an input's first leaf"
  puts $handle "instance\tpin\tarc\trise\tfall\trise_index\tfall_index"
  set rows 0
  for { set index 0 } { $index < $slices } { incr index } {
    set instance u_slice_$index
    if { ![info exists registers($instance)] } {
      error "$instance has no register clock pins"
    }

    # Clock pin arrival, read at the first cell inside on its net. The
    # views count from the pin, so a later leaf would move every arc by the
    # wire between the two leaves (about 3 ps).
    set clock_leaves [get_pins -quiet -of_objects [[[get_pins $instance/clk_core] term] net]]
    if { [llength $clock_leaves] == 0 } {
      error "$instance/clk_core reaches no cell inside"
    }
    foreach edge {rise fall} {
      set late($edge) [tcl::mathfunc::min {*}[lmap leaf $clock_leaves { expr { [get_property $leaf arrival_max_$edge] * $to_ps } }]]
      set early($edge) [tcl::mathfunc::min {*}[lmap leaf $clock_leaves { expr { [get_property $leaf arrival_min_$edge] * $to_ps } }]]
      set longest($edge) ""
      set shortest($edge) ""
      foreach pin $registers($instance) {
        set value [expr { [get_property $pin arrival_max_$edge] * $to_ps }]
        if { abs($value) < 1e6 && ($longest($edge) eq "" || $value > $longest($edge)) } {
          set longest($edge) $value
        }
        set value [expr { [get_property $pin arrival_min_$edge] * $to_ps }]
        if { abs($value) < 1e6 && ($shortest($edge) eq "" || $value < $shortest($edge)) } {
          set shortest($edge) $value
        }
      }
    }
    puts $handle [format "%s\tclk_core\tmax_clock_tree_path\t%.2f\t%.2f\t-\t-" $instance \
      [expr { $longest(rise) - $late(rise) }] [expr { $longest(fall) - $late(fall) }]]
    puts $handle [format "%s\tclk_core\tmin_clock_tree_path\t%.2f\t%.2f\t-\t-" $instance \
      [expr { $shortest(rise) - $early(rise) }] [expr { $shortest(fall) - $early(fall) }]]
    incr rows 2

    foreach pin [get_pins $instance/*] {
      set name [string range [get_full_name $pin] [string length $instance/] end]
      set direction [get_property $pin direction]
      if { $name eq "clk_core" || $direction ni {input output} } {
        continue
      }
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects [[$pin term] net]] {
        if { [get_property $leaf direction] eq $direction } {
          lappend leaves $leaf
        }
      }
      if { [llength $leaves] == 0 } {
        continue
      }

      if { $direction eq "input" } {
        # The leaf reached first stands for the pin, and the other leaves
        # count their wire from it
        set arc [expr { $side eq "max" ? "setup_rising" : "hold_rising" }]
        set values {}
        set slews {}
        foreach edge {rise fall} {
          set arrivals {}
          set worst ""
          set first ""
          foreach leaf $leaves {
            set arrival [core_path_time $leaf $edge $side arrival {^ v}]
            set required [core_path_time $leaf $edge $side required {^ v}]
            if { $arrival eq "" || $required eq "" } {
              continue
            }
            if { $first eq "" || $arrival < [tcl::mathfunc::min {*}$arrivals] } {
              set first $leaf
            }
            lappend arrivals $arrival
            if { $side eq "max" } {
              set value [expr { $offset(max) - $required + $arrival }]
            } else {
              set value [expr { $required - $offset(min) - $arrival }]
            }
            if { $worst eq "" || $value > $worst } {
              set worst $value
            }
          }
          if { $worst eq "" } {
            lappend values -
            lappend slews -
            continue
          }
          lappend slews [format %.2f [expr { [get_property $first slew_${side}_$edge] * $to_ps }]]
          if { $side eq "max" } {
            lappend values [format %.2f [expr { $worst - [tcl::mathfunc::min {*}$arrivals] + $early(rise) }]]
          } else {
            lappend values [format %.2f [expr { $worst + [tcl::mathfunc::min {*}$arrivals] - $late(rise) }]]
          }
        }
        if { $values ne {- -} } {
          puts $handle "$instance\t$name\t$arc\t[join $values \t]\t[join $slews \t]"
          incr rows
        }
        continue
      }

      # Outputs: clock to pin from each launching edge, at the effective load
      # that the driver's delay calculation finds on the top's wire, less the
      # slice's own short wire. A long resistive net shields the driver from
      # much of its capacitance, and the chip's timing reads the view's table
      # at that load, not at the total.
      if { [llength $leaves] != 1 } {
        error "$instance/$name has [llength $leaves] drivers inside"
      }
      set driver [lindex $leaves 0]
      if { ![dict exists $own_wires $name] } {
        error "no net $name in $spef"
      }
      sta::redirect_string_begin
      report_dcalc -to $driver -$side -digits 4
      set report [sta::redirect_string_end]
      set loads {}
      foreach edge [list {\^} v] {
        if { ![regexp "\\S+ \[\\^v\] -> \\S+ $edge\n\[^\n\]*Ceff=(\[0-9.\]+)" $report -> ceff] } {
          error "report_dcalc gives no effective load for [get_full_name $driver]"
        }
        lappend loads [format %.3f [expr { $ceff - [dict get $own_wires $name] }]]
      }
      foreach {launch arc reference} {^ rising_edge rise v falling_edge fall} {
        set values {}
        foreach edge {rise fall} {
          set arrival [core_path_time $driver $edge $side arrival $launch]
          set clock [expr { $side eq "max" ? $late($reference) : $early($reference) }]
          if { $arrival eq "" } {
            lappend values -
          } else {
            lappend values [format %.2f [expr { $arrival - $clock }]]
          }
        }
        if { $values ne {- -} } {
          puts $handle "$instance\t$name\t$arc\t[join $values \t]\t[join $loads \t]"
          incr rows
        }
      }
    }
  }
  close $handle
  return $rows
}

proc worker { mode corner } {
  global out slices
  set folder $out/${mode}_$corner

  suppress_msg 1212
  foreach lib [libraries $corner] {
    read_liberty $lib
  }
  read_verilog [lindex [netlist hj_slice] 0]
  read_verilog [lindex [netlist hj_top] 0]
  link_design hj_top
  if { [llength [get_cells -quiet u_slice_0/*]] == 0 } {
    error "u_slice_0 holds no cells, so the slice netlist did not link into the top"
  }

  # Parasitics: the top's, then the slice's under each instance
  set spef [parasitics hj_top $corner]
  if { [file exists $spef] } {
    read_spef $spef
  }
  set spef [parasitics hj_slice $corner]
  if { [file exists $spef] } {
    for { set index 0 } { $index < $slices } { incr index } {
      read_spef -path u_slice_$index $spef
    }
  }

  # Drivers without parasitics, each with its load count
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  write_file $folder/annotation.rpt $annotation
  if { ![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> unannotated]
       || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial] } {
    error "report_parasitic_annotation gave no driver counts (see $folder/annotation.rpt)"
  }
  set names {}
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found \d+ unannotated} $line] } {
      set listing 1
    } elseif { [regexp {^Found \d+ partially} $line] } {
      set listing 0
    } elseif { [info exists listing] && $listing && [string trim $line] ne "" } {
      lappend names [string trim $line]
    }
  }
  if { [llength $names] != $unannotated } {
    error "report_parasitic_annotation counts $unannotated unannotated drivers and lists [llength $names]"
  }
  set handle [open $folder/unannotated.tsv w]
  puts $handle "# Written by scripts/flat_timing.tcl: drivers without parasitics, $mode $corner"
  puts $handle "driver\tnet\tloads"
  set loaded 0
  foreach name $names {
    lassign [driver_loads $name] loads net
    puts $handle "$name\t$net\t$loads"
    if { $loads > 0 } {
      incr loaded
    }
  }
  close $handle
  puts "ANNOTATION $unannotated $partial $loaded"

  set ::clock_tree_built 1
  foreach sdc [mode_sdc $mode $corner] {
    read_sdc $sdc
  }

  # Setup and hold at this corner
  set boundary [get_pins -quiet u_slice_*/*]
  foreach check {setup hold} side {max min} {
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    set violations [sta::endpoint_violation_count $side]
    set endpoints [sta::endpoint_count]
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
      -fields {slew capacitance fanout} > $folder/${check}_paths.rpt

    # Worst path that crosses a slice boundary
    set crossing NA
    if { [llength $boundary] } {
      foreach path_end [find_timing_paths -through $boundary -path_delay $side -group_path_count 1] {
        set crossing [ps [$path_end slack]]
      }
      report_checks -through $boundary -path_delay $side -group_path_count 5 -format full_clock_expanded \
        > $folder/${check}_boundary.rpt
    }
    puts "RESULT $mode $corner $check [ps $wns] [ps $tns] $violations $endpoints $crossing"
  }

  # Clock arrival at every core register, top and slices, for the skew target
  if { $mode eq "func" } {
    set inputs {}
    set final 1
    foreach level {hj_top hj_slice} {
      lassign [netlist $level] used wanted
      set spef [parasitics $level $corner]
      set final [expr { $final && $used eq $wanted && [file exists $spef] }]
      lappend inputs $used [expr { [file exists $spef] ? $spef : "no parasitics" }]
    }
    set handle [open $folder/clock_arrivals.tsv w]
    puts $handle "# Written by scripts/flat_timing.tcl: clk_core arrival at every register clock pin in ps, $corner"
    puts $handle "# inputs: [expr { $final ? "final" : "stand-in" }] [join $inputs ", "]"
    puts $handle "pin\tcell\tlate_rise\tearly_rise"
    set to_ps [expr { [sta::unit_scale time] / 1e-12 }]
    set count 0
    foreach pin [all_registers -clock clk_core -clock_pins] {
      set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
      if { ![regexp {^(SDF|DFF|DHL|DLL)} $cell] } {
        continue
      }
      set late [format %.2f [expr { [get_property $pin arrival_max_rise] * $to_ps }]]
      set early [format %.2f [expr { [get_property $pin arrival_min_rise] * $to_ps }]]
      puts $handle "[get_full_name $pin]\t$cell\t$late\t$early"
      incr count
    }
    close $handle
    puts "ARRIVALS $count"

    # Boundary arcs of every slice instance, against which its Liberty views are held
    puts "SLICE_ARCS [write_slice_arcs $folder/slice_arcs.tsv $corner $slices [parasitics hj_slice $corner]]"
  }
}

if { [info exists ::env(FLAT_WORKER)] } {
  if { [catch { worker {*}$::env(FLAT_WORKER) } message] } {
    puts "ERROR $message"
    exit 1
  }
  exit 0
}

# FLAT_MODES and FLAT_CORNERS may pick some of the modes and corners
set mode_list [modes]
if { [info exists ::env(FLAT_MODES)] } {
  set mode_list [dict filter $mode_list script {name files} { expr { $name in $::env(FLAT_MODES) } }]
}
if { [info exists ::env(FLAT_CORNERS)] } {
  set corners [lmap corner $corners { if { $corner ni $::env(FLAT_CORNERS) } { continue } ; set corner }]
}
puts "flat_timing: hj_top with $slices slice netlists, setup and hold in\
  [join [dict keys $mode_list] ", "] at [join $corners ", "], one corner a session"
set failures 0
set passes 0

proc result { ok name text } {
  global failures passes
  if { $ok } {
    incr passes
  } else {
    incr failures
  }
  puts [format "%s  %s: %s" [expr { $ok ? "PASS" : "FAIL" }] $name $text]
}

# Inputs: a missing final file fails, and the run goes on with what exists
set runnable 1
set complete [dict create]
foreach level {hj_top hj_slice} {
  lassign [netlist $level] used final
  if { $used eq "" } {
    result 0 $level/netlist "missing $final, and no other netlist of $level exists"
    set runnable 0
  } elseif { $used ne $final } {
    result 0 $level/netlist "missing $final, timing $used in its place"
  } else {
    puts "      $level netlist $used"
  }
  foreach corner $corners {
    if { [file exists [parasitics $level $corner]] } {
      puts "      $level parasitics [parasitics $level $corner]"
      dict lappend complete $corner $level
    } else {
      result 0 $level/parasitics/$corner "missing [parasitics $level $corner], timing without wire parasitics"
    }
  }
}
if { [dict size $mode_list] == 0 || [llength $corners] == 0 } {
  result 0 modes "no mode or corner left to time (modes of signoff/hj_top.toml: [dict keys [modes]])"
  set runnable 0
}
if { !$runnable } {
  puts "$passes passed, $failures failed"
  exit 1
}

# One sta session for each mode and corner, FLAT_JOBS at a time
set jobs [expr { min(max([env_or FLAT_JOBS 2], 1), 4) }]
set queue {}
dict for {mode files} $mode_list {
  foreach corner $corners {
    lappend queue [list $mode $corner]
    file delete -force $out/${mode}_$corner
    file mkdir $out/${mode}_$corner
  }
}
file delete -force $out/liberty
foreach corner $corners {
  libraries $corner
}
set script [file normalize [info script]]
set running {}
set finished {}
while { [llength $queue] || [llength $running] } {
  while { [llength $running] < $jobs && [llength $queue] } {
    set job [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set ::env(FLAT_WORKER) $job
    set log $out/[join $job _]/sta.log
    lappend running [list $job [open "|sta -no_init -no_splash -exit -threads 1 $script >& $log" w]]
  }
  # Waits for the oldest session; the others keep running meanwhile
  lassign [lindex $running 0] job channel
  set running [lrange $running 1 end]
  catch { close $channel }
  lappend finished $job
}
unset ::env(FLAT_WORKER)

# Results
puts [format "      %-6s %-6s %-6s %10s %12s %14s %10s" mode corner check "WNS (ps)" "TNS (ps)" failing boundary]
set rows {}
foreach job $finished {
  lassign $job mode corner
  set log $out/${mode}_$corner/sta.log
  set text [read_file $log]
  set reason [expr { [regexp -line {^ERROR (.*)$} $text -> message] ? $message : "no result" }]
  foreach check {setup hold} {
    set pattern "^RESULT $mode $corner $check (\\S+) (\\S+) (\\S+) (\\S+) (\\S+)$"
    if { ![regexp -line $pattern $text -> wns tns violations endpoints crossing] } {
      result 0 $mode/$corner/$check "sta failed: $reason (see $log)"
      continue
    }
    puts [format "      %-6s %-6s %-6s %10s %12s %14s %10s" $mode $corner $check $wns $tns \
      "$violations/$endpoints" $crossing]
    lappend rows [list [expr { $wns >= 0 && $violations == 0 }] $mode/$corner/$check "worst slack $wns ps,\
      total $tns ps, $violations of $endpoints endpoints failing, worst across a slice boundary $crossing ps"]
  }

  # Every driver with a load must carry parasitics from one of the two SPEFs
  if { [regexp -line {^ANNOTATION (\d+) (\d+) (\d+)$} $text -> unannotated partial loaded] } {
    set summary "$loaded drivers with loads and no parasitics, $partial partly annotated;\
      [expr { $unannotated - $loaded }] more without parasitics drive no load (see\
      $out/${mode}_$corner/unannotated.tsv)"
    if { [dict exists $complete $corner] && [llength [dict get $complete $corner]] == 2 } {
      lappend rows [list [expr { $loaded == 0 && $partial == 0 }] $mode/$corner/parasitics $summary]
    } else {
      puts "      $mode/$corner: $summary, with a SPEF missing"
    }
  } else {
    result 0 $mode/$corner/parasitics "no annotation count: $reason (see $log)"
  }
  if { [regexp -line {^ARRIVALS (\d+)$} $text -> count] } {
    puts "      clock arrivals at $count core registers in $out/${mode}_$corner/clock_arrivals.tsv"
  } elseif { $mode eq "func" } {
    result 0 $mode/$corner/arrivals "no clock arrivals written: $reason (see $log)"
  }
  if { [regexp -line {^SLICE_ARCS (\d+)$} $text -> count] } {
    puts "      $count slice boundary arcs in $out/${mode}_$corner/slice_arcs.tsv"
  } elseif { $mode eq "func" } {
    result 0 $mode/$corner/slice_arcs "no slice arcs written: $reason (see $log)"
  }
}
foreach row $rows {
  result {*}$row
}
puts "$passes passed, $failures failed"
exit [expr { $failures > 0 || $passes == 0 }]
