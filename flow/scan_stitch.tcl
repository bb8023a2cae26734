# Scan chain stitching by placement
set block [ord::get_db_block]
set die [$block getDieArea]
set long_axis [expr {[$die dx] >= [$die dy] ? "x" : "y"}]

# Positions in microns as {along across} the long axis of the die
proc scan_position {x y} {
  set position [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  return [expr {$::long_axis eq "x" ? $position : [lreverse $position]}]
}

proc port_position {term} {
  set box [$term getBBox]
  return [scan_position [$box xCenter] [$box yCenter]]
}

# Cells that drive a net with a constant, from the port side back to the tie
# cell, or nothing when the net is driven by logic
proc constant_drivers {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return $cells
    }
    if {![string match BUF* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Scan ports and own chains
# The RTL ties every scan_out of this level's own chains low. Those that a
# hardened block drives already carry its chains.
set scan_in {}
set scan_out {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$term getName] -> direction index]} {
    dict set scan_$direction $index $term
  }
}
if {[dict size $scan_in] == 0 || [lsort [dict keys $scan_in]] ne [lsort [dict keys $scan_out]]} {
  error "scan_stitch: scan_in and scan_out of $design do not pair up"
}
set own_chains {}
foreach index [lsort -integer [dict keys $scan_out]] {
  set path [constant_drivers [[dict get $scan_out $index] getNet]]
  if {[llength $path]} {
    dict set own_chains $index $path
  }
}
set chain_count [dict size $own_chains]
if {$chain_count == 0} {
  error "scan_stitch: no scan_out of $design is tied low, nothing to stitch"
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  lappend flops [list {*}[scan_position [expr {$x + [$master getWidth] / 2}] \
    [expr {$y + [$master getHeight] / 2}]] $inst]
}
set flop_count [llength $flops]
set flops [lsort -real -index 0 $flops]

# Chains in the order of their ports along the long axis, so that each takes
# the group of flops nearest its ports
set chain_order {}
dict for {index path} $own_chains {
  set along [lindex [port_position [dict get $scan_in $index]] 0]
  set along [expr {($along + [lindex [port_position [dict get $scan_out $index]] 0]) / 2}]
  lappend chain_order [list $along $index]
}
set chain_order [lsort -real -index 0 $chain_order]

# Registers that no chain ends on
# The reset pipeline samples rst_n like a synchroniser, and the crossing
# check fails a chain that ends on a synchroniser's first stage.
set no_chain_end {u_reset.*}

# Stitching
# Each chain takes an equal share of the flops along the long axis and runs
# through them in rows along that axis, from the corner nearest its scan_in.
# Rows are eight cell rows high. The flops stand in dense clusters, so rows
# sized from their mean density made the top's chains a quarter longer.
set site [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [expr {8 * [$site getHeight]}]]
set first 0
set group 0
set total_length 0.0
foreach item $chain_order {
  set index [lindex $item 1]
  set size [expr {$flop_count / $chain_count + ($group < $flop_count % $chain_count)}]
  set members [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
  incr group

  set along [lmap member $members {lindex $member 0}]
  set across [lmap member $members {lindex $member 1}]
  set along_min [tcl::mathfunc::min {*}$along]
  set along_max [tcl::mathfunc::max {*}$along]
  set across_min [tcl::mathfunc::min {*}$across]
  set across_max [tcl::mathfunc::max {*}$across]

  lassign [port_position [dict get $scan_in $index]] pin_along pin_across
  set direction [expr {abs($pin_along - $along_min) <= abs($pin_along - $along_max) ? 1 : -1}]
  if {abs($pin_across - $across_min) <= abs($pin_across - $across_max)} {
    set row_start $across_min
    set row_step $row_height
  } else {
    set row_start $across_max
    set row_step [expr {-$row_height}]
  }
  set ordered {}
  foreach member $members {
    lassign $member u v inst
    set row [expr {int(($v - $row_start) / $row_step)}]
    set key [expr {$row % 2 ? -$direction * $u : $direction * $u}]
    lappend ordered [list $row $key $inst $u $v]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]

  set last [expr {$size - 1}]
  if {[string match $no_chain_end [[lindex $ordered $last 2] getName]]} {
    for {set swap [expr {$last - 1}]} {$swap >= 0} {incr swap -1} {
      if {![string match $no_chain_end [[lindex $ordered $swap 2] getName]]} break
    }
    if {$swap >= 0} {
      set end [lindex $ordered $last]
      lset ordered $last [lindex $ordered $swap]
      lset ordered $swap $end
    }
  }

  set net [[dict get $scan_in $index] getNet]
  set position [list $pin_along $pin_across]
  set length 0.0
  foreach member $ordered {
    lassign $member row key inst u v
    [$inst findITerm SI] connect $net
    set length [expr {$length + abs($u - [lindex $position 0]) + abs($v - [lindex $position 1])}]
    set position [list $u $v]
    set net [[$inst findITerm QN] getNet]
  }

  # The last flop drives the buffer that synthesis put in front of the port,
  # in place of the tie cell.
  set term [dict get $scan_out $index]
  set port_buffer [lindex [dict get $own_chains $index] 0]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_stitch: [$term getName] is driven by [$port_buffer getName], not by a buffer"
  }
  [$port_buffer findITerm A] connect $net
  dict set own_chains $index [lrange [dict get $own_chains $index] 1 end]
  lassign [port_position $term] pin_along pin_across
  set length [expr {$length + abs($pin_along - [lindex $position 0]) + abs($pin_across - [lindex $position 1])}]
  set total_length [expr {$total_length + $length}]
  puts [format "scan_stitch: chain %d, %s to %s, %d flops, %.0f um" $index \
    [[dict get $scan_in $index] getName] [$term getName] $size $length]
}

# Constant drivers
# Buffers and tie cells of the old scan_out nets go once nothing else uses
# them. The tie cell is shared with other constants in most netlists.
set candidates [lsort -unique [concat {*}[dict values $own_chains]]]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $candidates {
    set loaded 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set output [$iterm getNet]
      lappend outputs $output
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
        set loaded 1
      }
    }
    if {$loaded} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
  set candidates $kept
}

# Every scan flop and port on a chain
set unstitched {}
foreach member $flops {
  set inst [lindex $member 2]
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend unstitched [$inst getName]
  }
}
if {[llength $unstitched]} {
  error "scan_stitch: [llength $unstitched] scan flops left off the chains: [lrange $unstitched 0 9]"
}
set unconnected {}
foreach term [concat [dict values $scan_in] [dict values $scan_out]] {
  set net [$term getNet]
  set used 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$term getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
        set used 1
      }
    }
  }
  if {!$used} {
    lappend unconnected [$term getName]
  }
}
if {[llength $unconnected]} {
  error "scan_stitch: scan ports left unconnected: $unconnected"
}
puts [format "scan_stitch: %d flops on %d chains of %s, %d constant cells removed, %.0f um of chain wire estimated" \
  $flop_count $chain_count $design $removed $total_length]
