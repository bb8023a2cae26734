# Detailed route of the nets that the repair touched, and the repaired timing
# The router holds over 10 GB on the bank, so it runs without the repair
# session's parasitics.
source $::env(FLOW_DIR)/common.tcl
# ECO_ROUND = 1 and on: the repair stage's further rounds (flow/eco_repair.tcl)
set eco_round_number [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 0}]
set eco_name [expr {$eco_round_number == 0 ? "eco_repair" : $eco_round_number == 1 ? "eco_round" : "eco_round$eco_round_number"}]
load_design $out/[expr {$eco_round_number == 0 ? "eco_grt" : "${eco_name}_grt"}].odb
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Nets that kept their wires count as routed, so the router's first three
# passes route only the others.
set passes {}
if {$::env(ROUTE_END_ITER) ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
# A pin without an access point (DRT-1231) on a net that the repair did not
# touch stops the router (B27, on the scan enable of a register beside a
# resized cell). The nets of that pin's cell then lose their wires and the
# route starts again, at most five times.
set block [ord::get_db_block]
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $out/${eco_name}_drc.rpt -save_guide_updates -verbose 1 {*}$passes} message]} break
  if {$attempt >= 5 || ![regexp {DRT-1231} $message]} {
    error "eco_route: $message"
  }
  # The error's text names only the message; its pin is in the log.
  set log [open $::env(ECO_ROUTE_LOG)]
  set pins [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} [read $log]]
  close $log
  if {![llength $pins] || ![regexp {Pin (\S+) does} [lindex $pins end] -> pin_name]} {
    error "eco_route: DRT-1231 without a pin name in $::env(ECO_ROUTE_LOG)"
  }
  # The database's names keep the escaped brackets that the router prints.
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_route: DRT-1231 on $pin_name, whose cell is not found"
  }
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "eco_route: DRT-1231 on $pin_name: $count nets of its cell lose their wires, route again"
}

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
