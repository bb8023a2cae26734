# Top-level pins
# Core and fill groups share the north and south edges, each group over the
# part of the die that it serves and in core order. The memory port is on
# the east edge and the register port, reset, clock and scan on the west
# edge, all at the height of the spine.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

proc ports_like {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# Lays groups end to end along a long edge, each on a length in proportion
# to its pin count, with 2 um between groups.
proc place_groups {edge groups start end} {
  set total 0
  foreach group $groups {
    incr total [llength [ports_like $group]]
  }
  set gap 2.0
  set pitch [expr {($end - $start - $gap * [llength $groups]) / $total}]
  set x $start
  foreach group $groups {
    set names [ports_like $group]
    set length [expr {$pitch * [llength $names]}]
    set_io_pin_constraint -region "$edge:[format %.3f $x]-[format %.3f [expr {$x + $length}]]" \
      -pin_names $names
    set x [expr {$x + $length + $gap}]
  }
}

set middle [expr {$width / 2}]
place_groups top {core0_* fill_n0_* core1_* fill_n2_*} 2.0 $middle
place_groups top {core2_* fill_n1_* core3_* fill_n3_*} $middle [expr {$width - 2.0}]
place_groups bottom {core4_* fill_s2_* core5_* fill_s0_*} 2.0 $middle
place_groups bottom {core6_* fill_s1_* core7_* fill_s3_*} $middle [expr {$width - 2.0}]

# The spine lies between the south banks' tops and the north banks' bottoms.
set spine_bottom 0
set spine_top $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l2c_bank"} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $height / 2} {
    set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set_io_pin_constraint -region "right:$spine_bottom-$spine_top" -pin_names [ports_like mem_*]
set west_pins [concat clk rst_n [ports_like reg_*] [ports_like scan_*]]
set_io_pin_constraint -region "left:$spine_bottom-$spine_top" -pin_names $west_pins

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
