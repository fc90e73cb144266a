# Mirroring, in a session of its own on the stage's database. Run in the
# session of the stage's repairs, optimize_mirroring flipped one or two other
# cells from one run to the next with the same inputs at 8 threads (the
# slice's tree stage: hold3303 and g_way[4].u_way/_202_), while the log up to
# it was the same. On the database read back from its file it gave the same
# result in every run, at 1 and at 8 threads.

source $::env(FLOW_DIR)/common.tcl
set stage_db [dict get {place 3_place cts 4_cts} $::env(STAGE)]
read_db $level_dir/$stage_db.odb

optimize_mirroring
check_placement -verbose
write_stage_db $stage_db

# Picture of the placement for the documents
if { $::env(STAGE) eq "place" } {
  write_def $level_dir/3_place.def
  exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/picture.py $level_dir/3_place.def $level_dir/${level}_placed.png \
    $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) >@ stdout
}
