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
# A run with overflow in routable space stops here with its database and
# congestion report, so that the cause can be read before any detailed
# routing. Overflow that the router reports in gcells of no capacity lies
# over the SRAMs, next to their pins, where global routing sees M1 to M4 as
# blocked; it is counted and left to the detailed router, whose violations
# are the judge.
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_db $out/global_route.odb

proc check_overflow {report} {
  set routable 0
  set blocked 0
  if {[file exists $report]} {
    set congestion [open $report]
    foreach line [split [read $congestion] \n] {
      if {[regexp {capacity:(\d+) usage:\d+ overflow:(\d+)} $line -> capacity overflow]} {
        if {$capacity > 0} {
          incr routable $overflow
        } else {
          incr blocked $overflow
        }
      }
    }
    close $congestion
  }
  puts "route: global overflow $routable in routable gcells, $blocked in gcells of no capacity"
  if {$routable > 0} {
    error "route: global route left overflow, see $report"
  }
}
check_overflow $out/congestion.rpt

# Repair against global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
  puts "route: hold repair stopped: $message"
}
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt -allow_congestion
check_overflow $out/congestion_repair.rpt

# Filler, then detailed route
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -save_guide_updates -verbose 1
write_db $out/route.odb
