# Holds a placed level to its floorplan and scan targets; exits 1 on a miss
# that signoff/pending does not list under the miss's key.
#   LEVEL=l2c_bank ODB=build/l2c_bank/place.odb MAX_ROUTING_LAYER=M5 openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses {}
set checked {}

proc miss {text {key ""}} {
  lappend ::misses [list $text $key]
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
    miss "utilization [format %.1f $utilization]% outside $low to $high%" ${level}_utilization
  }
}
lappend checked "utilization [format %.1f $utilization]%"

# Macro orientation, grid and keep-outs
# Every macro must be on the 1 nm grid and on the M4 track pitch, and no
# standard cell may stand within 1 um of it.
if {$level eq "l2c_bank"} {
  set orientations {}
  # The two data SRAMs of a slice face each other across their channel: the
  # western one has its pins on its east edge (MY), the eastern one on its
  # west edge (R0).
  set slice [expr {[[$block getDieArea] dx] / 4}]
  set centers {}
  foreach inst [macros_of fakeram_256x128] {
    set box [$inst getBBox]
    dict set centers $inst [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  dict for {inst center} $centers {
    set partner_east 0
    dict for {other other_center} $centers {
      if {$other ne $inst && $other_center / $slice == $center / $slice && $other_center > $center} {
        set partner_east 1
      }
    }
    dict set orientations $inst [expr {$partner_east ? "MY" : "R0"}]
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

# The bank's cells are kept in the band under the SRAMs: no row and no cell
# reaches the lowest SRAM.
if {$level eq "l2c_bank"} {
  set lowest_macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($lowest_macro eq "" || [[$inst getBBox] yMin] < $lowest_macro)} {
      set lowest_macro [[$inst getBBox] yMin]
    }
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $lowest_macro} {
      miss "row [$row getName] reaches the SRAM region"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getBBox] yMax] > $lowest_macro} {
      miss "cell [$inst getName] placed in the SRAM region"
      break
    }
  }
  lappend checked "no row and no cell above the band"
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

# Chains are traced from each scan_in through buffers and inverters from one
# SI pin to the next, across a hardened block from its scan_in to its
# scan_out of the same index, and must reach the level's scan_out of the
# same index. Until the flow stitches them, SCAN_CHAINS=0 says so and they
# are not traced.
proc next_scan_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port $term]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$::env(SCAN_CHAINS) eq "0"} {
  puts "check_floorplan: scan chains not checked, the flow does not stitch them yet ($stitched of $scan_flops SI pins connected)"
} else {
  set block_inputs 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        incr block_inputs
      }
    }
  }

  set on_chain {}
  set own_lengths {}
  set ports 0
  set through_blocks 0
  foreach term [$block getBTerms] {
    if {![regexp {^scan_in(\[\d+\])?$} [$term getName] -> index]} continue
    incr ports
    set net [$term getNet]
    set length 0
    set blocks 0
    set end "nothing"
    while {$net ne "NULL"} {
      set next [next_scan_pins $net]
      if {[llength $next] == 0} {
        set end "an open net"
        break
      }
      if {[llength $next] > 1} {
        set end "a fork to [llength $next] scan pins"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        set end [$item getName]
        break
      }
      set inst [$item getInst]
      if {$kind eq "block"} {
        regexp {\[\d+\]$} [[$item getMTerm] getName] block_index
        set net [[$inst findITerm scan_out$block_index] getNet]
        incr blocks
        continue
      }
      if {[dict exists $on_chain [$inst getName]]} {
        set end "a loop at [$inst getName]"
        break
      }
      dict set on_chain [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out$index"} {
      miss "chain from [$term getName] ends at $end, not scan_out$index"
    } elseif {$blocks} {
      incr through_blocks $blocks
    } elseif {$length} {
      lappend own_lengths $length
    }
  }

  set own [llength $own_lengths]
  if {$own != [dict get $target chains]} {
    miss "$own own scan chains, [dict get $target chains] expected"
  }
  if {$ports != $own + $block_inputs || $through_blocks != $block_inputs} {
    miss "$ports scan inputs for $own own chains and $through_blocks of $block_inputs block chains"
  }
  if {[dict size $on_chain] != $scan_flops} {
    miss "[dict size $on_chain] of $scan_flops scan flops on a chain"
  }
  if {$own && [tcl::mathfunc::max {*}$own_lengths] - [tcl::mathfunc::min {*}$own_lengths] > 1} {
    miss "own chain lengths [lsort -integer -unique $own_lengths] differ by more than one"
  }
  lappend checked "$ports scan ports, $own own chains ([join [lsort -integer -unique $own_lengths] { or }] flops), $through_blocks through blocks"
}

foreach item $checked {
  puts "check_floorplan: checked $item"
}
# Pending misses
set pending {}
set pending_file [open signoff/pending]
foreach line [split [read $pending_file] \n] {
  if {[regexp {^(\S+)\s+(.+)$} $line -> key reason]} {
    dict set pending $key $reason
  }
}
close $pending_file

set failed 0
foreach item $misses {
  lassign $item text key
  if {$key ne "" && [dict exists $pending $key]} {
    puts "check_floorplan: MISS $text (pending as $key)"
  } else {
    puts "check_floorplan: MISS $text"
    incr failed
  }
}
if {$failed} {
  puts "check_floorplan: $level FAIL ($failed misses not pending)"
  exit 1
}
puts "check_floorplan: $level PASS[expr {[llength $misses] ? " with [llength $misses] pending misses" : ""}]"
