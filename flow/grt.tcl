# Repair against global-route parasitics, and fillers
source $::env(FLOW_DIR)/common.tcl
load_design $out/balance.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layer fraction} [concat M2-$top_layer 0.15 $::env(ROUTE_LAYER_ADJUST)] {
  set_global_routing_layer_adjustment $layer $fraction
}

# Repair against global-route parasitics
estimate_parasitics -global_routing
# Routed wires came out longer than the global route's estimate: B12 met
# every slew limit here and had 180 pins over 320 ps at SS after routing.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 5
# Delay cells for hold where the level allows them (flow/cts.tcl)
if {$::env(HOLD_DELAY_CELLS) eq "1"} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
}
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
  puts "route: hold repair stopped: $message"
}
set_flow_dont_use
detailed_placement -max_displacement {100 100}
check_placement -verbose
# The incremental route writes no congestion report, so its overflow is not
# checked; detailed routing follows.
global_route -start_incremental
global_route -end_incremental -allow_congestion

# Fillers: each threshold voltage needs fillers of its own implant.
set fillers {}
foreach vt $::env(VT_LIST) {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out/grt.odb
