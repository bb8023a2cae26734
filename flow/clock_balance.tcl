# Clock tree balance on global-route parasitics (CLOCK_BALANCE = 1)
# A stage between the global route and the repair on its parasitics, with
# the slow corner first in CORNERS.
#
# Why here: the tree builder balances on placement estimates. In B22 its
# gate groups were 330 to 408 ps at SS at the tree stage and 356 to 469 ps
# after routing, while the global route's estimate of the same database came
# within 5 ps of the routed figures for 30 of the 31 groups (10 ps for the
# last). The worst setup path (-52.1 ps) ran from a register clocked at
# 398 ps to one clocked at 356 ps. So the tree is measured and mended once
# the clock nets have global routes:
#
# 1. Leaf split. A leaf net whose sinks see more than CLOCK_LEAF_SLEW_PS of
#    slew at the slow corner gets a second buffer of the leaf driver's
#    master, on the same input net, placed at the centre of the half of the
#    sinks furthest from the driver, which it then drives. In B19 and B22
#    the pins over the clock slew limit sat on leaf nets of 10 to 13 sinks
#    over 56 to 72 um.
# 2. Balance. Every subtree whose sinks are registers only (a unit; the
#    output of a clock gate starts a unit of its own) gets buffers in front
#    of it when its mean arrival lies more than CLOCK_BALANCE_TOLERANCE_PS
#    below the target, which is the CLOCK_BALANCE_PERCENTILE percentile of
#    the registers' arrivals. A unit whose children's means spread by more
#    than the tolerance is balanced child by child. Each SRAM clock pin
#    gets the target plus its SRAM_CLOCK_LATE offset the same way. A
#    subtree can only be made later, so units above the target stay.
#
# Edits are made in odb, inside an incremental global route, and the
# buffers are legalized before the clock nets are routed again. The stage
# writes a database of its own (balance.odb), which the repair stage
# (flow/grt.tcl) reads in a new session: in one session with the edits,
# repair_design stopped with EST-0104 (inconsistent parasitics state).
# Without CLOCK_BALANCE the database passes through unchanged.

source $::env(FLOW_DIR)/common.tcl
load_design $out/global_route.odb
if {$::env(CLOCK_BALANCE) ne "1"} {
  write_db $out/balance.odb
  return
}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layer fraction} [concat M2-$top_layer 0.15 $::env(ROUTE_LAYER_ADJUST)] {
  set_global_routing_layer_adjustment $layer $fraction
}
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

proc cb_mean {iterms} {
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
    lappend means [cb_mean [cb_sinks $child]]
  }
  if {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] <= $::cb_tolerance} {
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

estimate_parasitics -global_routing
sta::worst_slack_cmd max
cb_summary "before"

# 1. Leaf split
global_route -start_incremental
set root [cb_walk]
set splits 0
dict for {name registers} $::cb_registers {
  if {[llength $registers] < 4} continue
  set net [$cb_block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  if {![string match BUF* [$master getName]]} continue
  set worst 0.0
  foreach iterm $registers {
    set worst [expr {max($worst, [get_property [cb_sta_pin $iterm] slew_max_rise] * 1.0)}]
  }
  if {$worst <= $::env(CLOCK_LEAF_SLEW_PS)} continue
  lassign [$driver getLocation] driver_x driver_y
  set ordered {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend ordered [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
  set x 0
  set y 0
  set loads {}
  foreach item $far {
    lappend loads [lindex $item 1]
    incr x [lindex $item 2]
    incr y [lindex $item 3]
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  set buffer [odb::dbInst_create $cb_block $master clkbuf_split_$splits]
  set output [odb::dbNet_create $cb_block clknet_split_$splits]
  $output setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  puts "clock balance: leaf $name ([llength $registers] sinks, [format %.1f $worst] ps) split at\
    [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] um"
  incr splits
}
cb_legalize_and_route
puts "clock balance: $splits leaf nets split"
set values [cb_summary "after the leaf split"]

# 2. Balance, in rounds
set target [lindex $values [expr {int($::env(CLOCK_BALANCE_PERCENTILE) / 100.0 * ([llength $values] - 1))}]]
puts "clock balance: target [format %.1f $target] ps at $cb_corner"
set stage_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# A BUFx12f stage beside its neighbour, as the tree builder's delay buffers
# stand, took 17 to 18 ps at SS in B22.
set stage_delay 17.5
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  set root [cb_walk]
  set added 0
  foreach item [cb_units [$root getName]] {
    # A unit is a net and the loads that the chain takes: every load of the
    # net, or only its registers.
    lassign $item unit loads
    set net [$cb_block findNet $unit]
    set sinks [expr {[llength $loads] ? $loads : [cb_sinks $unit]}]
    set mean [cb_mean $sinks]
    set deficit [expr {$target - $mean}]
    if {$deficit <= $cb_tolerance} continue
    set count [expr {max(1, int(round($deficit / $stage_delay)))}]
    if {![llength $loads]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    cb_chain $net $loads $count $stage_master $x $y clkbuf_balance
    incr added $count
    puts "clock balance: round $round, unit $unit ([llength $sinks] registers) at [format %.1f $mean] ps: $count buffers"
  }
  # SRAM clock pins, to the target plus their offset
  dict for {name pins} $::cb_macros {
    foreach iterm $pins {
      set master [[[$iterm getInst] getMaster] getName]
      set offset [expr {[dict exists $::env(SRAM_CLOCK_LATE) $master] ? [dict get $::env(SRAM_CLOCK_LATE) $master] : 0}]
      set arrival [cb_arrival [cb_sta_pin $iterm]]
      set deficit [expr {$target + $offset - $arrival}]
      if {$deficit <= $cb_tolerance} continue
      set count [expr {max(1, int(round($deficit / $stage_delay)))}]
      set net [$cb_block findNet $name]
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      cb_chain $net [list $iterm] $count $stage_master $x $y clkbuf_balance
      incr added $count
      puts "clock balance: round $round, [[$iterm getInst] getName] at [format %.1f $arrival] ps,\
        target [format %.1f [expr {$target + $offset}]] ps: $count buffers"
    }
  }
  cb_legalize_and_route
  cb_summary "after balance round $round ($added buffers)"
  if {!$added} break
}
puts "clock balance: $cb_count balance buffers, $splits leaf splits"
write_db $out/balance.odb
