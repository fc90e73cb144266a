# Fill, the final database and its GDS, and timing on extracted parasitics

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $level_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints

# Every row is filled, and the taps stay where they are
filler_placement $fill_cells
check_placement -verbose
global_connect

# The final database and DEF are written before extraction, which drops the
# router's patches
set final_dir $level_dir/final
file mkdir $final_dir
write_db $final_dir/6_final.odb
write_def $final_dir/6_final.def
puts "Wrote $final_dir/6_final.odb and 6_final.def"

# GDS by KLayout with the platform's layer map. The technology file names
# its LEFs relative to the DEF's folder, or the GDS loses its vias.
set layer_tech $final_dir/klayout.lyt
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $layer_tech --reference-dir $final_dir \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) >@ stdout
exec klayout -zz -rd design_name=$level -rd in_def=$final_dir/6_final.def \
  -rd in_files=[join [concat $::env(GDS_FILES) $block_gds]] -rd seal_file= \
  -rd out_file=$final_dir/6_final.gds -rd tech_file=$layer_tech -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# Timing on extracted parasitics, the same set at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/6_final.spef
}
align_port_references
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/route_hold.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_clock_arrivals
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_mix "Routed"
puts [format "Utilization %.1f%%" [expr { 100.0 * [core_utilization] }]]

exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/picture.py $final_dir/6_final.def $level_dir/${level}_routed.png \
  $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) >@ stdout
