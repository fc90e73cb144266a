# Abstract and timing view of the routed slice, one corner a session, since
# with both loaded the fast view gets the slow clock-to-output

source $::env(FLOW_DIR)/common.tcl
set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db $level_dir/final/6_final.odb

# The top drives the pins itself, and a driving cell in the view would be
# counted into every arc, so the view is written from the SDC without it.
# The port budgets go too, since the top brings its own and the checks
# below need a plain input delay on every pin.
set source [open $::env(FLOW_SDC)]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
regsub -all -line {^\s*set_(input|output)_delay\M.*$} $constraints {} constraints
set view_sdc $level_dir/reports/abstract_${corner}.sdc
set sink [open $view_sdc w]
puts $sink "# Written by flow/abstract.tcl from $::env(FLOW_SDC) without set_driving_cell and port delays"
puts $sink $constraints
close $sink
set ::clock_tree_built 1
strict read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The final stage's parasitics. Extracted here, they would not reach the
# timer, and the views came out 90 ps fast at the outputs.
read_spef $level_dir/final/6_final.spef

# Clock transition at the pin, the mean of what the top's tree delivers to
# the eight slices in run 019's flat timing: 63.3 to 69.6 ps at SS and 53.1
# to 58.2 ps at FF at the first clock cell inside, which the slice's own wire
# from the pin raises by 8.8 and 9.5 ps, so 54.5 to 60.8 ps (mean 56.9) and
# 43.6 to 48.7 ps (mean 45.5) at the pin; TT midway. With an ideal edge the
# first clock buffer is fast and the insertion came out 10 ps early at SS;
# with run 013's 60 ps at SS, the slices with the sharpest edges read 5.2 ps
# late in run 019.
set clock_slew [dict get {slow 57 typical 51 fast 46} $corner]
set_input_transition $clock_slew [get_ports clk_core]

write_timing_model -library_name ${level}_${corner} -cell_name $level $level_dir/${level}_${corner}.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}

# Setup and hold tables
#
# The tool writes each check as one underated number for an ideal edge at
# the pin. The top uses checks as written, so they must carry the derates,
# and the top's broadcast nets reach the far slices with edges of up to
# 1 ns, which slow the first cell inside by up to 150 ps. We therefore
# measure each check here with the derates of the constraints at each
# input transition below, and write the table over the tool's number.
# An input delay of 0 puts the data edge on the clock edge at the pin,
# so the setup check is the period less the required time and the hold
# check is the required time.
set check_slews {5 10 20 40 80 160 320 640 1280}
set clock [get_clocks clk_core]
set period [expr { [get_property $clock period] * [sta::unit_scale time] * 1e12 }]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set data_pins {}
foreach port [get_ports -filter "direction == input"] {
  if { [get_full_name $port] ne "clk_core" } {
    lappend data_pins $port
  }
}
set_input_delay -clock clk_core 0 $data_pins

proc required { pin edge side } {
  set found ""
  set vertex [lindex [[sta::get_port_pin $pin] vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  while { [$paths has_next] } {
    set time [[$paths next] required]
    if { abs($time) > 1e-6 } {
      continue
    }
    set time [expr { $time * 1e12 }]
    if { $found eq "" || ($side eq "max" ? $time < $found : $time > $found) } {
      set found $time
    }
  }
  $paths finish
  return $found
}

foreach slew $check_slews {
  set_input_transition $slew $data_pins
  sta::find_requireds
  foreach port $data_pins {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set time [required $port $edge max]
      if { $time ne "" } {
        lappend checks($name,setup_rising,$edge) [format %.5f [expr { $period - $time }]]
      }
      set time [required $port $edge min]
      if { $time ne "" } {
        lappend checks($name,hold_rising,$edge) [format %.5f $time]
      }
    }
  }
}

# Write the tables over the scalars
set lib_path $level_dir/${level}_${corner}.lib
set source [open $lib_path]
set text [read $source]
close $source

# Clock to output of the fast view, from the earliest paths
#
# write_timing_model writes the latest arrival at each output, without the
# derates, and one Liberty arc serves the early and the late side alike. At
# FF the top's hold checks read it as the earliest, and in run 019 the fast
# view stood 11 to 13 ps later than the slice's earliest paths in flat
# timing, which hid hold misses across the slice boundary from the top. The
# fast view therefore gets the earliest arrival at each load of the tool's
# table, measured here without derates as the tool measures. The same
# measurement of the latest arrival must give the tool's own table back
# within 2.5 ps (1.85 ps at most on run 019's slice), or the stage stops.
proc clock_edge_arrivals { port } {
  set found {}
  set clock [sta::find_clock clk_core]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ clk_core ([\^v]) } [$path tag] -> mark] } {
          continue
        }
        set launch [expr { $mark eq "^" ? "rising_edge" : "falling_edge" }]
        set time [expr { ([$path arrival] - [$clock time [expr { $mark eq "^" ? "rise" : "fall" }]]) * 1e12 }]
        if { abs($time) > 1e6 } {
          continue
        }
        set key [list $launch $edge $side]
        if { ![dict exists $found $key]
             || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key]) } {
          dict set found $key $time
        }
      }
      $paths finish
    }
  }
  return $found
}

if { $corner eq "fast" } {
  if { ![regexp {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("([^"]*)"\)} $text -> index] } {
    error "no clock-to-output table with a load index in $lib_path"
  }
  set loads [lmap load [split $index ,] { string trim $load }]
  unset_input_delay $data_pins
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $side 1.0 $kind
    }
    set_timing_derate $side 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
  }
  set outputs [get_ports -filter "direction == output"]
  set arrivals [dict create]
  foreach load $loads {
    set_load $load $outputs
    find_timing
    foreach port $outputs {
      dict set arrivals [get_full_name $port] $load [clock_edge_arrivals $port]
    }
  }
  set rewritten 0
  set worst_match 0.0
  dict for {name by_load} $arrivals {
    set pin [string first "    pin(\"$name\") \{\n" $text]
    if { $pin < 0 } {
      error "no pin $name in $lib_path"
    }
    set pin_end [string first "\n    \}\n" $text $pin]
    foreach launch {rising_edge falling_edge} {
      set group [string first "timing_type : $launch;" $text $pin]
      if { $group < 0 || $group > $pin_end } {
        continue
      }
      set group_end [string first "\n      \}\n" $text $group]
      set body [string range $text $group $group_end]
      foreach edge {rise fall} {
        if { ![regexp "cell_$edge\\((\\w+)\\) \\{\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*values\\(\"(\[^\"\]*)\"\\);\\s*\\}" \
                 $body table template table_index table_values] } {
          error "no cell_$edge table in the $launch arc of $name in $lib_path"
        }
        if { [lmap load [split $table_index ,] { string trim $load }] ne $loads } {
          error "the $launch arc of $name in $lib_path has the loads $table_index, not $index"
        }
        set earliest {}
        foreach load $loads tool [split $table_values ,] {
          set times [dict get $by_load $load]
          if { ![dict exists $times [list $launch $edge max]] || ![dict exists $times [list $launch $edge min]] } {
            error "no $launch path to a $edge edge at $name"
          }
          set mismatch [expr { [dict get $times [list $launch $edge max]] - $tool }]
          if { abs($mismatch) > abs($worst_match) } {
            set worst_match $mismatch
          }
          lappend earliest [format %.5f [dict get $times [list $launch $edge min]]]
        }
        set replacement "cell_$edge\($template\) \{\n          index_1(\"$table_index\");\n          values(\"[join $earliest ,]\");\n        \}"
        set body [string map [list $table $replacement] $body]
      }
      set text [string replace $text $group $group_end $body]
      set pin_end [string first "\n    \}\n" $text $pin]
      incr rewritten
    }
  }
  if { abs($worst_match) > 2.5 } {
    error [format "the latest arrivals measured here differ from write_timing_model's by up to %+.2f ps" $worst_match]
  }
  if { $rewritten == 0 } {
    error "no clock-to-output arc rewritten in $lib_path"
  }
  puts [format "Rewrote %d clock-to-output arcs with the earliest arrivals; the latest arrivals match the tool's within %.2f ps" \
    $rewritten [expr { abs($worst_match) }]]
}
set index [join [lmap slew $check_slews { format %.5f $slew }] ", "]
set template "  lu_table_template(check_template) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
if { ![regsub {\n  lu_table_template\(template_1\)} $text "\n$template  lu_table_template(template_1)" text] } {
  error "no lu_table_template in $lib_path"
}
set replaced 0
foreach key [lsort [array names checks]] {
  lassign [split $key ,] name kind edge
  set pin [string first "    pin(\"$name\") \{\n" $text]
  if { $pin < 0 } {
    error "no pin $name in $lib_path"
  }
  set group [string first "timing_type : $kind;" $text $pin]
  set group_end [string first "\n      \}\n" $text $group]
  set pin_end [string first "\n    \}\n" $text $pin]

  # A pin held by case analysis has no arc from the tool, and stays so
  if { $group < 0 || $group_end > $pin_end } {
    continue
  }
  set values $checks($key)
  if { [llength $values] != [llength $check_slews] } {
    error "$name $kind $edge was measured at [llength $values] of [llength $check_slews] transitions"
  }
  set body [string range $text $group $group_end]
  set table "${edge}_constraint(check_template) \{\n          index_1(\"$index\");\n          values(\"[join $values ", "]\");\n        \}"
  if { ![regsub "${edge}_constraint\\(scalar\\) \\{\\s*values\\(\"\[^\"\]*\"\\);\\s*\\}" $body [string map {\\ \\\\ & \\&} $table] body] } {
    error "no scalar $edge constraint in the $kind arc of $name in $lib_path"
  }
  set text [string replace $text $group $group_end $body]
  incr replaced
}

# Every input pin gets the kit's transition limit (default_max_transition
# of 320 ps at each corner), so that the top repairs and is judged on the
# edges that it brings to the slices. Without it, edges of up to 1 ns on the
# broadcast nets stood unseen in run 013.
set limited [regsub -all {(\n      direction : input;\n)} $text "\\1      max_transition : 320;\n" text]
if { $limited == 0 } {
  error "no input pin in $lib_path"
}

if { [regexp {_constraint\(scalar\)} $text] } {
  error "$lib_path still holds a scalar check after $replaced tables"
}
set sink [open $lib_path w]
puts -nonewline $sink $text
close $sink
puts "Wrote $replaced setup and hold tables at [llength $check_slews] transitions and $limited input transition limits into $lib_path"
