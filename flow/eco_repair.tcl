# Slew, capacitance, setup and hold repair on the routed database, up to the
# global route of the nets that the edits touch
source $::env(FLOW_DIR)/common.tcl
load_design $out/eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layer fraction} [concat M2-$top_layer 0.15 $::env(ROUTE_LAYER_ADJUST)] {
  set_global_routing_layer_adjustment $layer $fraction
}

# Parasitics of the routed database, from the extraction stage
# Placement estimates come first, so that the nets that the repair makes get
# an estimate of their own. B16b's first repair left them without any (as
# EST-0027 warns), and a write-data net that it buffered to the ECC SRAMs
# came back from routing at 63 fF and 712 ps of slew, with setup at -143.5 ps.
# The fillers go before the estimate: removed after it, they left the
# estimator's state stale, and repair stopped with EST-0104.
remove_fillers
estimate_parasitics -placement
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scope $out/route.spef
}

# Timing before the repair
foreach corner $corners {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] 0]
    set slack($delay) [format %.1f [get_property $path slack]]
  }
  puts "eco_repair: routed, $corner setup $slack(max) ps, hold $slack(min) ps"
}
puts "eco_repair: routed, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Pins, places and footprints of every net before the edits. A threshold
# voltage swap keeps the pins' shapes, so the flavour is left out of the name.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_S?[LR]$} $master {} master
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] $master"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set footprint([$inst getName]) "[$master getWidth] [$master getHeight]"
}

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5
if {$::env(HOLD_DELAY_CELLS) eq "1"} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
}
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
  puts "eco_repair: hold repair stopped: $message"
}

# Hold repair can leave a few endpoints short (RSZ-0064), and each of them
# gets a delay cell of its own in front of it.
set delay_cell [expr {$::env(HOLD_DELAY_CELLS) eq "1" ? "HB2xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
set delay_cells 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  insert_buffer -buffer_cell $delay_cell -load_pins [get_full_name $pin] \
    -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
  incr delay_cells
}
puts "eco_repair: $delay_cells delay cells on endpoints that hold repair left"
set_flow_dont_use

# Legalization
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists footprint($name)]
      && $footprint($name) eq "[$master getWidth] [$master getHeight]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco_repair: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free or fixed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net whose pins changed or moved loses its wires.
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rewired
  }
}
puts "eco_repair: $rewired nets to route again"

# Global route of those nets, and the guides of every net for the next session
global_route -end_incremental -allow_congestion
write_db $out/eco_grt.odb
