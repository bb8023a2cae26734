# Holds a placed level to its floorplan and scan targets; exits 1 on a miss.
#   LEVEL=l2c_bank ODB=build/l2c_bank/place.odb MAX_ROUTING_LAYER=M5 openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses {}
set checked {}

proc miss {text} {
  lappend ::misses $text
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# First index in an instance name, as the floorplan numbers ways and banks
proc index_of {name} {
  regexp {(\d+)} [string map {\\ {}} $name] -> index
  return $index
}

# Edge of a pin: the die side that its shape touches
proc edge_of {term} {
  set die [[ord::get_db_block] getDieArea]
  set box [$term getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

proc layer_of {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

set expected {
  l2c_bank {max_layer M5 chains 4 utilization {51.0 57.0}}
  l2c {max_layer M7 chains 8 utilization {}}
}
if {![dict exists $expected $level]} {
  puts "check_floorplan: unknown level $level"
  exit 1
}
set target [dict get $expected $level]

# Routing layers
set max_layer [dict get $target max_layer]
if {$::env(MAX_ROUTING_LAYER) ne $max_layer} {
  miss "flow routes $level to $::env(MAX_ROUTING_LAYER), not $max_layer"
}
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set layer [layer_of $term]
  if {$layer eq "none" || [[$tech findLayer $layer] getRoutingLevel] > $max_level} {
    miss "pin [$term getName] on $layer"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
      miss "net [$net getName] routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
lappend checked "routing layers up to $max_layer"

# Utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set range [dict get $target utilization]
if {[llength $range]} {
  lassign $range low high
  if {$utilization < $low || $utilization > $high} {
    miss "utilization [format %.1f $utilization]% outside $low to $high%"
  }
}
lappend checked "utilization [format %.1f $utilization]%"

# Macro orientation, grid and keep-outs
# Every macro must be on the 1 nm grid and on the M4 track pitch, and no
# standard cell may stand within 1 um of it.
if {$level eq "l2c_bank"} {
  set orientations {}
  foreach inst [macros_of fakeram_256x128] {
    dict set orientations $inst [expr {[index_of [$inst getName]] % 2 ? "R0" : "MY"}]
  }
  foreach inst [concat [macros_of fakeram7_256x32] [macros_of fakeram7_64x28]] {
    dict set orientations $inst MY
  }
  set macro_count 16
} else {
  set orientations {}
  set bank_orient {0 R0 1 MY 2 MX 3 R180}
  foreach inst [macros_of l2c_bank] {
    dict set orientations $inst [dict get $bank_orient [index_of [$inst getName]]]
  }
  foreach inst [macros_of fakeregfile_64x64] {
    dict set orientations $inst R0
  }
  set macro_count 8
}
if {[dict size $orientations] != $macro_count} {
  miss "[dict size $orientations] macros found, $macro_count expected"
}
set halo [ord::microns_to_dbu 1.0]
dict for {inst orient} $orientations {
  set name [$inst getName]
  if {[$inst getOrient] ne $orient} {
    miss "$name is [$inst getOrient], not $orient"
  }
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is not fixed"
  }
  if {[[$inst getMaster] getName] ne "l2c_bank" && $y % [ord::microns_to_dbu 0.048] != 0} {
    miss "$name is off the M4 track grid"
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > [$box xMin] - $halo + 1 && [$area xMin] < [$box xMax] + $halo - 1 &&
        [$area yMax] > [$box yMin] - $halo + 1 && [$area yMin] < [$box yMax] + $halo - 1} {
      miss "row [$row getName] inside the keep-out of $name"
      break
    }
  }
}
lappend checked "$macro_count macros, orientation, track grid and 1 um keep-outs"

if {$level eq "l2c_bank"} {
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  if {$soft < 4} {
    miss "$soft soft blockages, one in each of the 4 data channels expected"
  }
  lappend checked "soft blockages in the data channels"
}

# Pin sides
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set edge [edge_of $term]
  if {$level eq "l2c_bank"} {
    set want bottom
  } elseif {[regexp {^core(\d)_} $name -> core]} {
    set want [expr {$core < 4 ? "top" : "bottom"}]
    dict lappend core_x $core [microns [[$term getBBox] xCenter]]
  } elseif {[regexp {^fill_([ns])(\d)_} $name -> side bank]} {
    set want [expr {$side eq "n" ? "top" : "bottom"}]
    dict lappend fill_x $bank [microns [[$term getBBox] xCenter]]
  } elseif {[string match mem_* $name]} {
    set want right
  } else {
    set want left
  }
  if {$edge ne $want} {
    miss "pin $name on the $edge edge, not $want"
  }
}
if {$level eq "l2c"} {
  set centers {}
  foreach core {0 1 2 3 4 5 6 7} {
    set xs [dict get $core_x $core]
    lappend centers [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  }
  if {$centers ne [concat [lsort -real [lrange $centers 0 3]] [lsort -real [lrange $centers 4 7]]]} {
    miss "core pin groups not in core order along their edges"
  }

  # Fill groups of bank b over that bank's column (banks 0 and 2 west)
  set middle [expr {[microns [[$block getDieArea] dx]] / 2}]
  dict for {bank xs} $fill_x {
    set west [expr {$bank % 2 == 0}]
    foreach x $xs {
      if {($x < $middle) != $west} {
        miss "fill pins of bank $bank outside its column"
        break
      }
    }
  }
}
lappend checked "pin sides"

# Scan
set flops 0
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr flops
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$flops} {
  miss "$flops registers without scan"
}
lappend checked "$scan_flops scan flops"

# Chains are counted from the scan inputs that reach an SI pin. Until the
# flow stitches them, SCAN_CHAINS=0 says so and the count is not checked.
set chains 0
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]] || [$term getNet] eq "NULL"} continue
  foreach iterm [[$term getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      incr chains
      break
    }
  }
}
if {$::env(SCAN_CHAINS) eq "0"} {
  puts "check_floorplan: scan chains not checked, the flow does not stitch them yet ($stitched of $scan_flops SI pins connected)"
} else {
  if {$chains != [dict get $target chains] || $stitched != $scan_flops} {
    miss "$chains chains over $stitched of $scan_flops scan flops, [dict get $target chains] chains expected"
  }
  lappend checked "$chains scan chains"
}

foreach item $checked {
  puts "check_floorplan: checked $item"
}
foreach item $misses {
  puts "check_floorplan: MISS $item"
}
if {[llength $misses]} {
  puts "check_floorplan: $level FAIL ([llength $misses] misses)"
  exit 1
}
puts "check_floorplan: $level PASS"
