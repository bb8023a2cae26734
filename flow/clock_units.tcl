# Clock tree units and their arrivals, for the clock balance on global-route
# parasitics (flow/clock_balance.tcl) and on the routed database
# (flow/eco_repair.tcl). Sourced in a timing session with propagated clocks,
# with the slow corner first in CORNERS.
#
# The clock network is walked from the clock port's net through buffers and
# clock gates. A unit is a subtree whose sinks are registers only; the
# output of a clock gate starts a unit of its own, and registers on a net
# that also feeds a macro's or a gate's branch form a unit of their own.

source scripts/clock_report.tcl

set cb_block [ord::get_db_block]
set cb_corner [lindex $corners 0]
set cb_tolerance $::env(CLOCK_BALANCE_TOLERANCE_PS)
set cb_count 0

proc cb_arrival {pin} {
  set arrival [clock_pin_arrival $pin $::cb_corner]
  if {$arrival eq ""} {
    error "clock balance: no clock arrival at [get_full_name $pin]"
  }
  return [expr {$arrival * 1e12}]
}

proc cb_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc cb_is_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

# The clock network below the port: for each net, its child nets (behind
# buffers and clock gates), its register clock pins and its macro pins.
proc cb_walk {} {
  set root [$::cb_block findNet clk]
  set ::cb_children [dict create]
  set ::cb_registers [dict create]
  set ::cb_macros [dict create]
  set ::cb_parent [dict create]
  set queue [list $root]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    set name [$net getName]
    dict set ::cb_children $name {}
    dict set ::cb_registers $name {}
    dict set ::cb_macros $name {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend ::cb_macros $name $iterm
        continue
      } elseif {[cb_is_clock_pin $iterm]} {
        dict lappend ::cb_registers $name $iterm
        continue
      }
      if {$output ne "" && $output ne "NULL"} {
        dict lappend ::cb_children $name [$output getName]
        dict set ::cb_parent [$output getName] $name
        lappend queue $output
      }
    }
  }
  return $root
}

# Register clock pins below a net, or "" when a macro or a clock gate lies
# below it (a clock gate's output net is a unit of its own).
proc cb_register_only {name} {
  if {[llength [dict get $::cb_macros $name]]} {
    return 0
  }
  foreach child [dict get $::cb_children $name] {
    set driver [[[$::cb_block findNet $child] getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    if {![cb_register_only $child]} {
      return 0
    }
  }
  return 1
}

proc cb_sinks {name} {
  set sinks [dict get $::cb_registers $name]
  foreach child [dict get $::cb_children $name] {
    lappend sinks {*}[cb_sinks $child]
  }
  return $sinks
}

# The mean arrival of the given clock pins; "" for none (the top has clock
# nets without a register below them).
proc cb_mean {iterms} {
  if {![llength $iterms]} {
    return ""
  }
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [cb_arrival [cb_sta_pin $iterm]]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Units: register-only subtrees, split into their children while those
# spread by more than the tolerance.
proc cb_units {name} {
  if {[cb_register_only $name]} {
    return [cb_split_unit $name]
  }
  # Registers on a net that also feeds a macro's or a gate's branch form a
  # unit of their own, with the chain in front of them alone.
  set units {}
  if {[llength [dict get $::cb_registers $name]]} {
    lappend units [list $name [dict get $::cb_registers $name]]
  }
  foreach child [dict get $::cb_children $name] {
    lappend units {*}[cb_units $child]
  }
  return $units
}

proc cb_split_unit {name} {
  set children [dict get $::cb_children $name]
  if {![llength $children] || [llength [dict get $::cb_registers $name]]} {
    return [list [list $name {}]]
  }
  set means {}
  foreach child $children {
    set mean [cb_mean [cb_sinks $child]]
    if {$mean ne ""} {
      lappend means $mean
    }
  }
  if {[llength $means] < 2 || [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] <= $::cb_tolerance} {
    return [list [list $name {}]]
  }
  set units {}
  foreach child $children {
    lappend units {*}[cb_split_unit $child]
  }
  return $units
}

# A chain of buffers between a net's driver and the given loads, placed at
# the given point; the loads move to the chain's output.
proc cb_chain {net loads count master x y prefix} {
  set upstream $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $::cb_block $master ${prefix}_$::cb_count]
    set output [odb::dbNet_create $::cb_block ${prefix}_net_$::cb_count]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $output
    set upstream $output
    incr ::cb_count
  }
  foreach load $loads {
    $load disconnect
    $load connect $upstream
  }
}

proc cb_legalize_and_route {} {
  detailed_placement -max_displacement {100 100}
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

proc cb_summary {label} {
  set values {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[clock_sink_kind $pin] ne "registers"} continue
    lappend values [cb_arrival $pin]
  }
  set values [lsort -real $values]
  set count [llength $values]
  set low [lindex $values [expr {int(0.02 * ($count - 1))}]]
  set high [lindex $values [expr {int(0.98 * ($count - 1))}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set worst 0.0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    if {[clock_sink_kind $pin] ne "registers"} continue
    set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock balance: %s, %s registers %d, min %.1f, 2%% %.1f, mean %.1f, 98%% %.1f, max %.1f ps; worst clock pin slew %.1f ps at %s" \
    $label $::cb_corner $count [lindex $values 0] $low $mean $high [lindex $values end] $worst $worst_pin]
  return $values
}


# Balance on the routed database: each unit more than the tolerance before
# the target gets buffers in front of its driver's input, so that the unit's
# own net keeps its wires and only the net above it is routed again. A unit
# of registers on a mixed net has no driver of its own and is left as it is.
# Returns the number of buffers added.
proc cb_balance_routed {target stage_delay master prefix} {
  set root [cb_walk]
  set added 0
  foreach item [cb_units [$root getName]] {
    lassign $item unit loads
    set sinks [expr {[llength $loads] ? $loads : [cb_sinks $unit]}]
    set mean [cb_mean $sinks]
    if {$mean eq ""} continue
    set deficit [expr {$target - $mean}]
    if {$deficit <= $::cb_tolerance} continue
    if {[llength $loads]} {
      puts "clock balance: unit of [llength $loads] registers on $unit at [format %.1f $mean] ps left as it is"
      continue
    }
    set driver [[[$::cb_block findNet $unit] getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set count [expr {max(1, int(round($deficit / $stage_delay)))}]
    lassign [$driver getLocation] x y
    cb_chain [$input getNet] [list $input] $count $master $x $y $prefix
    incr added $count
    puts "clock balance: unit $unit ([llength $sinks] registers) at [format %.1f $mean] ps: $count buffers before [$driver getName]"
  }
  return $added
}
