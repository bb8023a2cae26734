# Placement
source $::env(FLOW_DIR)/common.tcl
load_design $out/pdn.odb
read_sdc $::env(SDC_FUNC)
set_flow_dont_use
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Fences
# The floorplan's fences hold the port registers at their edges, but the
# global placer diverges here once its fence regions have settled (overflow
# back to 0.93 at eight times the wirelength), and its timing repair stalls
# with the fenced cells held in place. The fences are therefore applied by
# hand after global placement: their cells are moved beside their port's pin
# inside the region, and repair then buffers the nets that they leave.
set block [ord::get_db_block]
set fenced {}
foreach region [$block getRegions] {
  set boundary [lindex [$region getBoundaries] 0]
  set box [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set port [[odb::dbStringProperty_find $inst port] getValue]
      dict set fenced [$inst getName] [list $box $port]
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Global placement
# A first pass without pins gives the pin placer the cells' positions.
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density
source $::env(PINS_TCL)
global_placement -timing_driven -density $density

# In a strip, the cells of one pin take its x and the next row in turn, so
# that they spread over the strip's depth instead of piling up. Cells that
# the placer's own repair removed are skipped.
set row_height [ord::microns_to_dbu 0.27]
set turn 0
dict for {name fence} $fenced {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign $fence box port
  lassign $box left bottom right top
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {min(max([$pin xCenter], $left), $right - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin yCenter], $bottom), $top - $row_height)}]
  if {$right - $left > $top - $bottom} {
    set rows [expr {($top - $bottom) / $row_height - 1}]
    set y [expr {$bottom + ($turn % $rows) * $row_height}]
    incr turn
  }
  $inst setLocation $x $y
}
if {[dict size $fenced]} {
  detailed_placement
}
write_db $out/global_place.odb

# Electrical repair
estimate_parasitics -placement
repair_design
write_db $out/repair.odb

# Setup repair
# Setup is repaired against ideal clocks already here, so that the placed
# slack shows what the RTL and the floorplan allow. Hold waits for the tree.
set setup_before_repair [sta::time_sta_ui [sta::worst_slack_cmd max]]
repair_timing -setup -repair_tns 100 -max_passes 5

# Detailed placement
detailed_placement
check_placement -verbose
write_db $out/place.odb

# Reports
source $::env(FLOW_DIR)/report.tcl
