# Extraction again after eco_slew.tcl, in a session of its own like the first
# (eco_extract.tcl), so that the trims read the route that eco_slew.tcl left
source $::env(FLOW_DIR)/hj_top/eco_extract.tcl
