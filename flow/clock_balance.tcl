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
#    over 56 to 72 um; in T30 the one pin over it (u_refill.out_id_q[2],
#    63.6 ps at TT) was one of two registers on a leaf net, 80 um from its
#    driver, so a leaf of two sinks is split too.
# 2. Balance. Every subtree whose sinks are registers only (a unit; the
#    output of a clock gate starts a unit of its own) gets buffers in front
#    of it when its mean arrival lies more than CLOCK_BALANCE_TOLERANCE_PS
#    below the target, which is the CLOCK_BALANCE_PERCENTILE percentile of
#    the registers' arrivals. A unit whose children's means spread by more
#    than the tolerance is balanced child by child. Each SRAM clock pin
#    gets the target plus its CLOCK_BALANCE_MACRO_LATE offset the same way. A
#    subtree can only be made later, so units above the target stay.
#
# Edits are made in odb, inside an incremental global route, and the
# buffers are legalized before the clock nets are routed again. The stage
# writes a database of its own (balance.odb), which the repair stage
# (flow/grt.tcl) reads in a new session: in one session with the edits,
# repair_design stopped with EST-0104 (inconsistent parasitics state).
# With CLOCK_BALANCE = split, only the leaf split is made (the top, whose
# structure is balanced at the tree stage). Without CLOCK_BALANCE the
# database passes through unchanged.

source $::env(FLOW_DIR)/common.tcl
load_design $out/global_route.odb
if {$::env(CLOCK_BALANCE) ni {1 split}} {
  write_db $out/balance.odb
  # The script is sourced at the top level, where return is an error.
  exit 0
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
# Without CLOCK_LEAF_SPLIT_UM, each failing leaf is split once, at the centre
# of the half of its registers furthest from the driver. With it (the
# bank), the registers further than CLOCK_LEAF_SPLIT_UM from the driver are
# cut at the widest gap along the longer side of their box into groups of
# at most twice that span (width plus height), and each group gets a
# second buffer at its centre; when no register and no other sink stays
# near the driver, the driver itself moves to the largest group's centre.
# That is repeated, up to three rounds, while a leaf stays over the limit.
# B35's balance stage, with the single split, left 104.3 ps at SS on a leaf
# whose four registers stood 85 um from their driver, and 21 register pins
# over 60 ps at TT after routing.
proc cb_split_groups {items span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || $dx + $dy <= $span} {
    return [list $items]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [cb_split_groups [lrange $sorted 0 [expr {$cut - 1}]] $span] \
    [cb_split_groups [lrange $sorted $cut end] $span]]
}
proc cb_new_leaf {driver loads x y} {
  set buffer [odb::dbInst_create $::cb_block [$driver getMaster] clkbuf_split_$::splits]
  set output [odb::dbNet_create $::cb_block clknet_split_$::splits]
  $output setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  incr ::splits
}
set split_um $::env(CLOCK_LEAF_SPLIT_UM)
set split_rounds [expr {$split_um eq "" ? 1 : 3}]
set ::splits 0
set moves 0
for {set split_round 0} {$split_round < $split_rounds} {incr split_round} {
  global_route -start_incremental
  set root [cb_walk]
  set round_splits 0
  dict for {name registers} $::cb_registers {
    if {[llength $registers] < ($split_um eq "" ? 2 : 1)} continue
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
    set far_items {}
    if {$split_um ne ""} {
      set reach [ord::microns_to_dbu $split_um]
      set near 0
      foreach item $ordered {
        if {[lindex $item 0] > $reach} {
          lappend far_items [lrange $item 1 3]
        } else {
          incr near
        }
      }
      # Sinks other than registers (buffers, clock gates, SRAMs) stay near
      # the driver.
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $registers $iterm] < 0} {
          incr near
        }
      }
    }
    if {![llength $far_items]} {
      if {[llength $registers] < 2} continue
      # The registers lie near the driver: the far half gets the buffer.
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
      cb_new_leaf $driver $loads $x $y
      puts "clock balance: leaf $name ([llength $registers] sinks, [format %.1f $worst] ps) split at\
        [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] um"
      incr round_splits
      continue
    }
    set groups {}
    foreach group [cb_split_groups $far_items [expr {2 * $reach}]] {
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
      }
      lappend groups [list [llength $group] [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] \
        [lmap item $group {lindex $item 0}]]
    }
    set groups [lsort -integer -decreasing -index 0 $groups]
    set moved ""
    if {!$near} {
      lassign [lindex $groups 0] -> x y
      $driver setLocation $x $y
      set groups [lrange $groups 1 end]
      set moved ", driver moved to [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] um"
      incr moves
    }
    foreach group $groups {
      lassign $group -> x y loads
      cb_new_leaf $driver $loads $x $y
    }
    puts "clock balance: leaf $name ([llength $registers] sinks, [format %.1f $worst] ps, [llength $far_items]\
      over $split_um um from the driver): [llength $groups] new leaves$moved"
    incr round_splits
  }
  cb_legalize_and_route
  puts "clock balance: split round $split_round, $round_splits leaf nets split"
  if {!$round_splits} break
  if {$split_rounds > 1} {
    cb_summary "after split round $split_round"
  }
}
set splits $::splits
puts "clock balance: $splits leaf nets split"
set values [cb_summary "after the leaf split"]
if {$::env(CLOCK_BALANCE) eq "split"} {
  write_db $out/balance.odb
  exit 0
}

# 2. Balance, in rounds
set target [lindex $values [expr {int($::env(CLOCK_BALANCE_PERCENTILE) / 100.0 * ([llength $values] - 1))}]]
puts "clock balance: target [format %.1f $target] ps at $cb_corner"
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  set added [cb_balance $target clkbuf_balance 1 $::env(CLOCK_BALANCE_MACRO_LATE)]
  cb_legalize_and_route
  cb_summary "after balance round $round ($added cells)"
  if {!$added} break
}
puts "clock balance: $cb_count balance cells, $splits leaf splits"
write_db $out/balance.odb
