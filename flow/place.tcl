# Placement
source $::env(FLOW_DIR)/common.tcl
load_design $out/pdn.odb
read_flow_sdc
set_flow_dont_use
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Global placement
# A first pass without pins gives the pin placer the cells' positions.
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density
# The second pass is driven by routability too, because the bank's logic
# band carries every horizontal wire between the way slices.
source $::env(PINS_TCL)
global_placement -timing_driven -routability_driven -density $density
source $::env(FLOW_DIR)/scan_stitch.tcl
write_db $out/global_place.odb

# Electrical repair
# Every switching port gets a buffer of its own, as sign-off's electrical
# check wants: without one, 10 of the bank's register inputs (B12) and 163
# of the top's ports (T20) reached logic directly.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
write_db $out/repair.odb

# Setup repair
# Setup is repaired against ideal clocks already here, so that the placed
# slack shows what the RTL and the floorplan allow. Hold waits for the tree.
set setup_before_repair [sta::time_sta_ui [sta::worst_slack_cmd max]]
repair_timing -setup -repair_tns 100 -max_passes 5

# Detailed placement
# Repair puts buffers along long wires, some of them over the bank's SRAMs,
# from where legalization must carry them up to 90 um down to the band, so
# the search is not limited (500 um across, 400 um up and down).
detailed_placement -max_displacement {500 400}
check_placement -verbose
write_db $out/place.odb

# Reports
source $::env(FLOW_DIR)/report.tcl
