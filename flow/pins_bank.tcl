# Bank pins
# Every pin is on the inner long edge, at the end nearest the die center, on
# M5 so that the top reaches them from M6 and M7.
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
# The pins take the eastern 198 um of the edge. On 108 um, the western
# half's wires met at the cluster's west end and left 83 of global overflow
# there (B10); on 198 um none is left (B11).
set region "bottom:[expr {$width - 200.0}]-[expr {$width - 2.0}]"
set signal_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$term getName]
  }
}
set_io_pin_constraint -region $region -pin_names $signal_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
