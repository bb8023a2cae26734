# Scan chain order by clock arrival
set block [ord::get_db_block]

# Scan ports
set scan_in {}
set scan_out {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$term getName] -> direction index]} {
    dict set scan_$direction $index $term
  }
}

# The flop or input port that drives a scan net through any buffers, and the
# buffers on the way from the net back to it, or nothing when logic drives it
proc scan_source {net} {
  set buffers {}
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list $term $buffers]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list $inst $buffers]
    }
    if {![string match BUF* $master]} break
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Own chains of this level, from each scan_in to its scan_out, as a dict of
# flop lists, and the buffers in front of SI pins. A chain that enters a
# hardened block is not this level's own.
proc trace_scan_chains {} {
  set next {}
  set flop_count 0
  set scan_buffers {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flop_count
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {![llength $source]} {
      error "scan_reorder: the SI of [$inst getName] is not driven by a scan flop or scan_in"
    }
    lassign $source from buffers
    if {[dict exists $next $from]} {
      error "scan_reorder: the chain forks after [$from getName]"
    }
    dict set next $from $inst
    lappend scan_buffers {*}$buffers
  }

  set chains {}
  set traced 0
  dict for {index term} $::scan_in {
    if {![dict exists $next $term]} continue
    set flops {}
    set item $term
    while {[dict exists $next $item]} {
      set item [dict get $next $item]
      lappend flops $item
    }
    set end [scan_source [[dict get $::scan_out $index] getNet]]
    if {[lindex $end 0] ne $item} {
      error "scan_reorder: the chain from [$term getName] does not reach scan_out\[$index\]"
    }
    dict set chains $index $flops
    incr traced [llength $flops]
  }
  if {$traced != $flop_count} {
    error "scan_reorder: $traced of $flop_count scan flops on the own chains"
  }
  return [list $chains [lsort -unique $scan_buffers]]
}

# Rising links and wire of one chain in a given order
# A link rises when its capture flop is clocked more than 5 ps after its
# launch flop at SS. The wire is the Manhattan distance from scan_in through
# the flops to scan_out.
proc chain_figures {index flops} {
  set rises 0
  set length 0.0
  set box [[dict get $::scan_in $index] getBBox]
  set position [list [$box xCenter] [$box yCenter]]
  set launch ""
  foreach inst $flops {
    lassign [dict get $::flop_position $inst] x y
    set length [expr {$length + abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
    set position [list $x $y]
    set capture [dict get $::flop_arrival $inst]
    if {$launch ne "" && $capture - $launch > 5.0} {
      incr rises
    }
    set launch $capture
  }
  set box [[dict get $::scan_out $index] getBBox]
  set length [expr {$length + abs([$box xCenter] - [lindex $position 0]) + abs([$box yCenter] - [lindex $position 1])}]
  return [list $rises [ord::dbu_to_microns [expr {round($length)}]]]
}

lassign [trace_scan_chains] chains old_buffers
if {![dict size $chains]} {
  error "scan_reorder: $design has no own scan chain"
}

# Flop positions and clock arrivals at SS
set flop_position {}
dict for {index flops} $chains {
  foreach inst $flops {
    set box [$inst getBBox]
    dict set flop_position $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# The timer must run before arrivals can be read.
sta::worst_slack_cmd max
set flop_arrival {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set arrival [clock_pin_arrival $pin SS]
  if {[dict exists $flop_position $inst] && $arrival ne ""} {
    dict set flop_arrival $inst [expr {$arrival * 1e12}]
  }
}
if {[dict size $flop_arrival] != [dict size $flop_position]} {
  error "scan_reorder: [dict size $flop_arrival] of [dict size $flop_position] scan flops have a clock arrival"
}

# The reset pipeline samples rst_n like a synchroniser, and the crossing
# check fails a chain that ends on a synchroniser's first stage.
set no_chain_end {u_reset.*}

# New order
# Flops on one clock leaf net see nearly the same arrival, so the leaves are
# taken latest first and each leaf's flops by nearest neighbour. A link then
# never captures much later than it launches and rarely needs a hold buffer.
# A link between two leaves also loses the reconvergence credit below their
# common clock net (about 20 ps at FF in the bank), so sibling leaves within
# sibling_window of each other are taken as one group. That leaves fewer
# links between groups and shortens the wire.
# The first flop is then among the latest clocked, so the link from scan_in
# still needs hold buffers, once per chain.
set sibling_window 4.0
set new_chains {}
set leaf_count {}
set group_count {}
dict for {index flops} $chains {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set leaf_arrivals {}
  dict for {net members} $leaves {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [dict get $flop_arrival $inst]}]
    }
    lappend leaf_arrivals [list [expr {$total / [llength $members]}] $members $net]
  }

  set groups {}
  set parent_group {}
  foreach leaf [lsort -real -decreasing -index 0 $leaf_arrivals] {
    lassign $leaf arrival members net
    set parent $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      foreach pin {A CLK} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
          break
        }
      }
    }
    if {[dict exists $parent_group $parent]} {
      set group [dict get $parent_group $parent]
      if {[lindex $groups $group 0] - $arrival <= $sibling_window} {
        lset groups $group 1 [concat [lindex $groups $group 1] $members]
        continue
      }
    }
    dict set parent_group $parent [llength $groups]
    lappend groups [list $arrival $members]
  }
  dict set leaf_count $index [llength $leaf_arrivals]
  dict set group_count $index [llength $groups]

  set box [[dict get $scan_in $index] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set ordered {}
  foreach group $groups {
    set members [lindex $group 1]
    while {[llength $members]} {
      set best 0
      set best_distance ""
      set position 0
      foreach inst $members {
        lassign [dict get $flop_position $inst] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend ordered $inst
      lassign [dict get $flop_position $inst] x y
    }
  }

  if {[string match $no_chain_end [[lindex $ordered end] getName]]} {
    for {set swap [expr {[llength $ordered] - 2}]} {$swap >= 0} {incr swap -1} {
      if {![string match $no_chain_end [[lindex $ordered $swap] getName]]} break
    }
    if {$swap >= 0} {
      set end [lindex $ordered $swap]
      set ordered [linsert [lreplace $ordered $swap $swap] end $end]
    }
  }
  if {[lsort $ordered] ne [lsort $flops]} {
    error "scan_reorder: the new order of chain $index lost or repeated a flop"
  }
  dict set new_chains $index $ordered
}

# The sink that joins scan_out's own path to the last flop: the port, or
# the input of the furthest buffer back whose net feeds only the path. A
# buffer further back may also drive logic (a repair buffer on the last
# flop's functional net) and stays where it is. T20 moved such a buffer to
# the new last flop, and two registers of core 4's ingress then read core
# 5's data in the final netlist.
proc scan_out_sink {term} {
  set sink $term
  set net [$term getNet]
  while {1} {
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

# Restitching
# The first flop takes the net that fed the old first SI. Every other SI
# takes the QN net of the flop before it, with no buffer between, and
# scan_out's own path takes the new last QN.
dict for {index flops} $chains {
  set ordered [dict get $new_chains $index]
  set net [[[lindex $flops 0] findITerm SI] getNet]
  set out_pin [scan_out_sink [dict get $scan_out $index]]

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $out_pin disconnect
  $out_pin connect $net
}

# Buffers left without a load
# They fed SI pins only. Buffers that also drive logic stay. Any long scan
# wire that this leaves is buffered again at the route stage.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $old_buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
  set old_buffers $kept
}
estimate_parasitics -placement

# Check and figures
set traced [lindex [trace_scan_chains] 0]
set total_before 0.0
set total_after 0.0
set rises_before 0
set rises_after 0
dict for {index flops} $chains {
  if {![dict exists $traced $index] || [dict get $traced $index] ne [dict get $new_chains $index]} {
    error "scan_reorder: chain $index does not trace in its new order after restitching"
  }
  lassign [chain_figures $index $flops] before_rises before_length
  lassign [chain_figures $index [dict get $traced $index]] after_rises after_length
  set rises_before [expr {$rises_before + $before_rises}]
  set rises_after [expr {$rises_after + $after_rises}]
  set total_before [expr {$total_before + $before_length}]
  set total_after [expr {$total_after + $after_length}]
  puts [format "scan_reorder: chain %d, %d flops on %d clock leaves in %d groups, rising links %d before and %d after, wire %.0f um before and %.0f um after" \
    $index [llength $flops] [dict get $leaf_count $index] [dict get $group_count $index] \
    $before_rises $after_rises $before_length $after_length]
}
puts [format "scan_reorder: %d chains of %s, rising links %d before and %d after, wire %.0f um before and %.0f um after, %d buffers removed" \
  [dict size $chains] $design $rises_before $rises_after $total_before $total_after $removed]
