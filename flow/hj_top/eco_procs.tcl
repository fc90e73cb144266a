# Shared by the ECO's routing sessions (eco_route.tcl and eco_slew.tcl)

# Detailed route of what has no wires. The router can stop on a pin that has
# no access point left (DRT-1231), also on a net that the ECO did not touch
# (run 020's clone, u_core_ctrl/cfg_seed_data[1] in eco_slew.tcl). That net
# loses its wires too, and the route runs again, three times at most.
proc detailed_route_retrying { drc_report } {
  set block [ord::get_db_block]
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set stuck [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $output]
    if { $attempt == 3 || [llength $stuck] == 0 } {
      error $message
    }
    foreach {line inst_name term_name} $stuck {
      # The message gives the database's name, brackets escaped as stored
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        error "no instance $inst_name, whose pin $term_name had no access point"
      }
      set net [[$inst findITerm $term_name] getNet]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: [$net getName] routed again, since $inst_name/$term_name had no access point"
    }
  }
}
