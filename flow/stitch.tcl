# Scan chains, stitched by placement on the global-placed database

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $level_dir/3_1_global_place.odb
read_constraints

# The stitching script is kept on its own. Until it exists, every SI stays
# tied to its flop's D, as the floorplan's scan swap left it.
set stitcher $::env(FLOW_DIR)/scan_stitch.tcl
if { [file exists $stitcher] } {
  source $stitcher
} else {
  puts "Stitch: no flow/scan_stitch.tcl yet, so the chains are not stitched and SI stays tied to D"
}

write_stage_db 3_2_stitch
