# Parasitics of the routed database, for the ECO
# Extraction takes the detailed router's patches (its minimum-area pads) off
# the database in memory, so it runs in a session of its own that writes only
# the SPEF. B12's ECO extracted and then wrote its database: its GDS lost every
# patch and the kit's deck read 14,206 V1 enclosures by M2 and 8,508 M2
# minimum areas that the router's own check did not report.
source $::env(FLOW_DIR)/common.tcl
load_design $out/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
