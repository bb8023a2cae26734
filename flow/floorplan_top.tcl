# Top-level floorplan
source $::env(FLOW_DIR)/common.tcl
load_design $out/scan.odb
set block [ord::get_db_block]

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

# Outline
# Two bank rows around a horizontal spine, with a strip for the port
# registers along each long edge and a channel between west and east banks.
# The strips are 38 rows deep and the spine 168 rows, and the channel is kept
# under 14 um so that it holds no rows, only wires. With banks of 280.8 x
# 122.58 um this gives a die of 583.5 x 311.0 um (1.88:1). With a spine of
# 112 rows, global routing left 5,793 of overflow where the banks' pin
# clusters face each other across it (T18).
set bank_master [[ord::get_db] findMaster l2c_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set strip 10.26
set spine 45.36
set channel 11.52
set margin 5.184
set width [expr {2 * $margin + 2 * $bank_width + $channel}]
set height [expr {2 * $strip + 2 * $bank_height + $spine}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0.27 $width [expr {$height - 0.27}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die [format %.2f $width] x [format %.2f $height] um"

# Banks
# Banks 0 and 1 sit north of the spine and 2 and 3 south of it, mirrored so
# that every bank's pin cluster faces the spine next to its center. Bank pins
# lie on the M5 grid of 0.048 um from the bank's own origin, so a bank that
# is mirrored about the vertical axis is offset by half a pitch to keep them
# on the top's tracks.
set west [snap $margin 0.048]
set east [expr {[snap [expr {$margin + $bank_width + $channel}] 0.048] + 0.024}]
set south $strip
set north [expr {$strip + $bank_height + $spine}]
set bank_places {
  0 {west north R0}
  1 {east north MY}
  2 {west south MX}
  3 {east south R180}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l2c_bank"} continue
  regexp {(\d+)$} [$inst getName] -> bank
  lassign [dict get $bank_places $bank] column row orientation
  place_macro -macro_name [$inst getName] -location "[set $column] [set $row]" -orientation $orientation
}

# Buffer SRAMs
# The writeback and refill buffers stand in a row near the east end of the
# spine, pins facing west toward the memory-port logic, with a 4 um gap behind
# each one for the pins of the next. The 20 um between them and the east edge
# are left for the memory port's registers.
set spine_bottom [expr {$strip + $bank_height}]
set sram_y [snap [expr {$spine_bottom + ($spine - 28.0) / 2}] 0.048]
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend buffers [$inst getName]
  }
}
set x [expr {$width - $margin - 20.0 - 8.36}]
foreach name [lsort -dictionary $buffers] {
  place_macro -macro_name $name -location "[snap $x 0.054] $sram_y" -orientation R0
  set x [expr {$x - 8.36 - 4.0}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Tie cells
# Synthesis gives every write-mask pin of the four buffer SRAMs, 256 in all,
# one TIEHI, which reached them with a slew of 554 ps at SS (T21). Each pin
# gets a tie cell of its own. The cells are left to the placer, which puts
# each beside its one load; where the resizer puts them they stand in the
# SRAMs' keep-outs, off the rails.
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus UNPLACED
  }
}

# Rows, keep-outs and taps
# Rows are cut 1 um around every bank and SRAM, and pieces narrower than 14 um
# (the bank channel among them) are removed.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14

# The row cutter leaves a row piece against the top edge of bank 3 where the
# keep-outs of the bank and of a buffer SRAM meet, so any piece inside a
# keep-out is removed here with its taps.
set halo [ord::microns_to_dbu 1.0]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc overlaps {box left bottom right top} {
  return [expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}]
}
foreach row [$block getRows] {
  set area [$row getBBox]
  foreach keepout $keepouts {
    if {![overlaps $area {*}$keepout]} continue
    foreach inst [$block getInsts] {
      if {[string match TAPCELL* [[$inst getMaster] getName]] && [overlaps [$inst getBBox] \
          [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
    break
  }
}

report_design_area
write_db $out/floorplan.odb
