# Timing repair on the routed database, against extracted parasitics
# Only threshold-voltage swaps are made: a cell of the same footprint keeps
# its pins and every wire, so nothing is placed or routed again. B12's first
# ECO also buffered and resized, and the detailed route of its 1,104 changed
# nets reported 845,593 violations at 60% of its first pass.
source $::env(FLOW_DIR)/common.tcl
load_design $out/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use

# Parasitics, from the extraction stage's session (extraction in this one
# would drop the router's patches from the database that it writes)
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scope $out/route.spef
}

proc slack {delay} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}
puts "eco: routed setup [slack max] ps, hold [slack min] ps"

# Footprints
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size([$inst getName]) "[$master getWidth] [$master getHeight]"
}

# The global router must be in its incremental mode while cells are swapped
# (outside it the first swap crashed it), and that mode is never ended: its
# end removed the wires of the 622 nets that the swaps touched (B12).
if {[slack max] < 0} {
  set top_layer $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route -start_incremental
  # Each round swaps every LVT cell on a failing path to its SLVT twin. The
  # resizer's own repair, held to one footprint, still changed the size of
  # 111 cells in B12.
  set db [ord::get_db]
  for {set round 0} {$round < 4 && [slack max] < 0} {incr round} {
    set swaps 0
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        # A point on a port or a block's pin has no cell to swap.
        if {[catch {$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]} inst]} continue
        if {$inst eq "NULL"} continue
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
          $inst swapMaster $master
          incr swaps
        }
      }
    }
    puts "eco: round $round, $swaps cells to SLVT, setup [slack max] ps"
    if {!$swaps} break
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![info exists size($name)] || $size($name) ne "[$master getWidth] [$master getHeight]"} {
    error "eco: $name is new or changed its size"
  }
}
puts "eco: setup [slack max] ps, hold [slack min] ps after swaps"
write_db $out/eco.odb
