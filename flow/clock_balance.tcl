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
source $::env(FLOW_DIR)/clock_units.tcl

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
    if {$mean eq ""} continue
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
