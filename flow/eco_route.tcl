# Detailed route of the nets that the repair touched, and the repaired timing
# The router holds over 10 GB on the bank, so it runs without the repair
# session's parasitics.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/route_leftovers.tcl
# ECO_ROUND = 1 and on: the repair stage's further rounds (flow/eco_repair.tcl)
set eco_round_number [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 0}]
set eco_name [expr {$eco_round_number == 0 ? "eco_repair" : $eco_round_number == 1 ? "eco_round" : "eco_round$eco_round_number"}]
load_design $out/[expr {$eco_round_number == 0 ? "eco_grt" : "${eco_name}_grt"}].odb
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Nets that kept their wires count as routed, so the router's first three
# passes route only the others.
route_again $out/${eco_name}_drc.rpt $::env(ECO_ROUTE_LOG)

# Fillers, as the global-route stage places them
set fillers {}
foreach vt $::env(VT_LIST) {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $out/$eco_name.odb

# Timing on the new wires
# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$eco_name.spef
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scope $out/$eco_name.spef
}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] 0]
    set slack($delay) [format %.1f [get_property $path slack]]
  }
  puts "eco_route: repaired, $corner setup $slack(max) ps, hold $slack(min) ps"
}
puts "eco_route: repaired, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
