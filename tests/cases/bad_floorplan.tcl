# A placed bank that breaks the floorplan: one data SRAM turned away from its
# channel, and one command pin moved to the outer edge.
read_db build/l2c_bank/place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    $inst setPlacementStatus FIRM
    break
  }
}

set pin [lindex [[$block findBTerm cmd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [ord::microns_to_dbu 10.0] [expr {$top - $height}] \
  [expr {[ord::microns_to_dbu 10.0] + $width}] $top

write_db build/l2c_bank/bad_floorplan.odb
