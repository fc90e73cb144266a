# Shift hold on the ECO's final route, by threshold voltage alone, ahead of
# the func trim (eco_trim.tcl), which has the last word on func setup. The
# full route after the repairs moved hold by up to 7.4 ps from the 5 ps that
# the repair left (run 019), and in shift the three clocks are one waveform.
# The session reads the ungated sequential libraries, as the shift sessions
# before it do.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hj_top/shift_clocks.tcl
read_libraries_ungated
read_db $level_dir/5_3_eco.odb
set ::clock_tree_built 1
read_aligned_sdc $::env(FLOW_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_3_eco.spef
}
align_port_references
set db [ord::get_db]
source $::env(FLOW_DIR)/hj_top/vt_trim.tcl
report_worst_slack -min

trim_hold $trim_hold_margin $setup_margin

report_worst_slack -max
report_worst_slack -min
report_tns -min
report_cell_mix "Shift trim"
write_stage_db 5_3_eco
