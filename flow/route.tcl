# Global and detailed routing
source $::env(FLOW_DIR)/common.tcl
load_design $out/cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Global route
set_global_routing_layer_adjustment M2-$top_layer 0.25
# A run with overflow stops here with its database and congestion report,
# so that the cause can be read before any detailed routing.
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_db $out/global_route.odb
if {[file size $out/congestion.rpt] > 0} {
  error "route: global route left overflow, see $out/congestion.rpt"
}

# Repair against global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# Filler, then detailed route
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -save_guide_updates -verbose 1
write_db $out/route.odb
