# Global placement, with the checks that CI relies on

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $level_dir/2_floorplan.odb
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every endpoint constrained, no loop, every register clocked
strict check_setup -verbose

# Macros fixed, inside the core, on the site grid and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr { [$inst isBlock] ? $inst : [continue] } }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    error "Macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "Macro $name leaves the core"
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 } {
    error "Macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "Macro $name overlaps [$other getName]"
    }
  }
}

# Every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      error "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Regions of the level's floorplan, where it has them, once the port
# buffers exist
buffer_ports
if { [file exists $::env(FLOW_DIR)/$level/regions.tcl] } {
  source $::env(FLOW_DIR)/$level/regions.tcl
}
global_placement {*}$global_place_args -density $place_density

# The regions only steer global placement. Kept, they would bar from the
# strips every buffer that repair adds later.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage_db 3_1_global_place
