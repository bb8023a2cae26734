# Parasitics of the routed level for the hand-off, one file per corner
# Like the ECO's extraction, this runs in a session of its own that writes
# nothing but the SPEF, because extraction takes the detailed router's patches
# off the database in memory.
source $::env(FLOW_DIR)/common.tcl
load_design $out/final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The kit has one set of extraction rules, so the one extraction is written
# under the name of every corner, and the corners differ only in the cells'
# Liberty.
foreach corner {SS TT FF} {
  write_spef $::env(VIEW_DIR)/${design}_$corner.spef
}
