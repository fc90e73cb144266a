# Extraction of the ECO's route, in a session of its own, since extraction
# drops the router's patches from the database that it works on

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $level_dir/5_3_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/5_3_eco.spef
