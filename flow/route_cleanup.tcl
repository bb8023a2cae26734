# Router leftovers of the repair stage's last round, routed again
# (CLEANUP_SOURCE, the bank's eco_round), written as eco_clean
#
# The repair rounds leave a few router leftovers at the data SRAMs' pin
# edges, where their pins sit 0.288 um apart on M4 in the rows of their
# supply bars and the write data crosses each channel to the pair's other
# SRAM: B35 kept 3, B36 8 (6 of them at data SRAM 1's pin edge, with a
# short that LVS reports), B37 (also a short there). The repair rounds
# take again only the nets that a leftover names and those of the standard
# cells beside it, and no cell stands at a pin edge, which lies in a
# channel above the band.
#
# Each attempt takes the leftovers of the last route: the nets that they
# name, the nets of the cells within the margin of each and those of the
# macro pins within it lose their wires, and the router takes them again
# from their guides. The margin grows from one attempt to the next (1, 3
# and 6 um), and the stage ends once the router leaves none. No cell
# moves, so the timing changes only with the new wires.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/route_leftovers.tcl
set source $::env(CLEANUP_SOURCE)
load_design $out/$source.odb
set block [ord::get_db_block]
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}]
}

set report $out/${source}_drc.rpt
set attempt 0
foreach margin {1.0 3.0 6.0} {
  set leftovers [read_route_leftovers $report]
  puts "route cleanup: [llength $leftovers] leftovers in $report"
  if {![llength $leftovers]} break
  set named 0
  set cells 0
  set pins 0
  foreach leftover $leftovers {
    lassign $leftover box nets
    foreach name $nets {
      incr named [drop_wires [$block findNet $name]]
    }
    lassign $box x0 y0 x1 y1
    set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
      {ord::microns_to_dbu $value}]
    foreach inst [$block getInsts] {
      if {![overlaps [$inst getBBox] {*}$area]} continue
      set macro [[$inst getMaster] isBlock]
      foreach iterm [$inst getITerms] {
        # A macro's pins count one by one, at their own shapes.
        if {$macro && ![overlaps [$iterm getBBox] {*}$area]} continue
        set dropped [drop_wires [$iterm getNet]]
        if {$macro} {
          incr pins $dropped
        } else {
          incr cells $dropped
        }
      }
    }
  }
  incr attempt
  puts "route cleanup: attempt $attempt, margin $margin um: $named named nets, $cells nets of cells and\
    $pins nets of macro pins lose their wires"
  set report $out/eco_clean_${attempt}_drc.rpt
  route_again $report $::env(CLEANUP_LOG)
}
file copy -force $report $out/eco_clean_drc.rpt
if {$attempt && [llength [read_route_leftovers $report]]} {
  puts "route cleanup: [llength [read_route_leftovers $report]] leftovers after $attempt attempts"
}
write_db $out/eco_clean.odb

# Timing on the new wires, as the repair stage reports it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_clean.spef
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scope $out/eco_clean.spef
}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] 0]
    set slack($delay) [format %.1f [get_property $path slack]]
  }
  puts "route cleanup: $corner setup $slack(max) ps, hold $slack(min) ps"
}
puts "route cleanup: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
