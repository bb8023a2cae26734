# Global routing, with its overflow check
source $::env(FLOW_DIR)/common.tcl
load_design $out/cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Global route
# The tree's non-default rule (double spacing on its upper nets) is taken off
# before routing: with overflow left over the SRAMs, the router drops it one
# net at a time and runs its rounds again after each (B10 spent 40 minutes so).
# The top's clock structure keeps its own rule (flow/clock_top.tcl).
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getSigType] eq "CLOCK" && $rule ne "NULL" && [$rule getName] ne "clock_structure"} {
    $net setNonDefaultRule NULL
  }
}
# At 0.25 the bank's band kept 418 of overflow in routable gcells after five
# rounds, all where the western half's wires meet the pin cluster, and 77 at
# 0.15 (B10).
# ROUTE_LAYER_ADJUST gives a layer's share of tracks kept from global routing
# (pairs of layer and fraction); layers not named get 0.15. M2 also carries
# the access to every cell pin on M1, so the detailed router needs more of
# it than global routing counts (B11's first pass left 7,965 of its 15,849
# violations on M2).
set_global_routing_layer_adjustment M2-$top_layer 0.15
foreach {layer fraction} $::env(ROUTE_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $fraction
}
# A run with overflow in routable space stops here with its congestion
# report, so that the cause can be read before any detailed routing. Overflow that the router reports in gcells of no capacity lies
# over the SRAMs, next to their pins, where global routing sees M1 to M4 as
# blocked; it is counted and left to the detailed router, whose violations
# are the judge. More rounds do not clear it (B10 ran 30, and more after
# each clock net's non-default rule was dropped), so the router gets ten
# rounds in the bank (ROUTE_ROUNDS). The top gets twenty: after ten, T20
# kept 16 of overflow in the north strip at one core's pin group.
# The router writes its report only where congestion is left, so an old one
# is removed first.
file delete $out/congestion.rpt
global_route -congestion_iterations $::env(ROUTE_ROUNDS) -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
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
  if {$routable > $::env(ROUTE_OVERFLOW_LIMIT)} {
    error "route: global route left overflow, see $report"
  }
}
check_overflow $out/congestion.rpt

