# The top's own clock structure, sourced by cts.tcl in place of the stock tree

set tree_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set structure_count 0

proc clock_buffer {master name location upstream} {
  global block structure_count
  set buffer [odb::dbInst_create $block $master ${name}_$structure_count]
  set net [odb::dbNet_create $block ${name}_${structure_count}_net]
  incr structure_count
  $net setSigType CLOCK
  $buffer setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  return $net
}

# Repeaters along an L-shaped path, horizontal first, evenly spaced, with the
# last one at the end point. Returns the net that the last one drives.
proc clock_line {name start end upstream} {
  global tree_buffer
  lassign $start x0 y0
  lassign $end x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $::stage_length - 1e-6)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    if {$distance <= $across} {
      set point [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
    } else {
      set rise [expr {$distance - $across}]
      set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rise : -$rise)}]]
    }
    set upstream [clock_buffer $tree_buffer $name $point $upstream]
  }
  return $upstream
}

# Routing rule of the structure's nets
# The structure is balanced on estimated wires. Routed at the default
# spacing, its nets took their neighbours' capacitance: in T30 the spine's
# nets, among the crossbar's wires, read about 0.21 fF/um after extraction
# and the strips' nets about 0.13 fF/um, against 0.172 estimated, so the
# spine's taps came 51 ps late and the strips' 15 to 21 ps early. Double
# spacing on M4 to M7 keeps the neighbours away in both regions. Double
# width as well (T31) made the strips' taps 50 ps early and left 45 router
# violations on the wider wires. The global-route stage keeps this rule and
# drops the others (flow/groute.tcl).
proc structure_rule {} {
  global block
  set rule [$block findNonDefaultRule clock_structure]
  if {$rule eq "NULL"} {
    create_ndr -name clock_structure -spacing {M4:M7 *2}
    set rule [$block findNonDefaultRule clock_structure]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    [$output getNet] setNonDefaultRule $rule
    incr count
  }
  puts "clock: $count structure nets with the rule clock_structure"
}

# Delay buffers in series in front of an input pin, beside its cell
proc insert_delay {iterm count} {
  global delay_buffer
  set location [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]
  for {set index 0} {$index < $count} {incr index} {
    set upstream [$iterm getNet]
    $iterm disconnect
    $iterm connect [clock_buffer $delay_buffer clock_delay $location $upstream]
  }
}

# Floorplan
# The spine lies between the south banks' tops and the north banks' bottoms,
# and the strips between the banks and the long edges. Rows end 1 um from a
# bank.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set spine_bottom 0.0
set spine_top $die_height
set north_strip_bottom 0.0
set south_strip_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
  set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
  set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
  if {$bottom < $die_height / 2} {
    set spine_bottom [expr {max($spine_bottom, $top)}]
    set south_strip_top [expr {min($south_strip_top, $bottom)}]
  } else {
    set spine_top [expr {min($spine_top, $bottom)}]
    set north_strip_bottom [expr {max($north_strip_bottom, $top)}]
  }
}
set center_x [expr {$die_width / 2}]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set rows [dict create spine $spine_y north [expr {($north_strip_bottom + 1.0 + $die_height) / 2}] \
  south [expr {($south_strip_top - 1.0) / 2}]]

# Repeaters stand at most 100 um apart: a BUFx12f stage over 100 um of M5
# takes about 51 ps at SS and gives a slew of about 61 ps.
set stage_length 100.0

# Trunk
# One buffer beside the clock pin, since the pin's own driver is a BUFx4,
# then repeaters along the spine to its center.
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set trunk [clock_buffer $tree_buffer clock_trunk [list 1.0 $port_y] $clock_net]
set center_net [clock_line clock_trunk [list 1.0 $port_y] [list $center_x $spine_y] $trunk]

# Register tree
# Delay buffers go in front of the register root once the taps are measured,
# so that the registers' mean arrival matches the banks'.
set register_net [clock_buffer $tree_buffer clock_registers [list $center_x $spine_y] $center_net]
set register_root [[$register_net getFirstOutput] getInst]

# An H-tree along one row of the die from its center, in halves, quarters
# and eighths of the die's width: taps at odd sixteenths. The first level
# is two stages long.
proc h_tree {region y upstream} {
  global center_x die_width taps
  set quarter [expr {$die_width / 4}]
  set root [clock_buffer $::tree_buffer clock_${region} [list $center_x $y] $upstream]
  foreach side {-1 1} {
    set half_net [clock_line clock_${region} [list $center_x $y] \
      [list [expr {$center_x + $side * $quarter}] $y] $root]
    set node_x [expr {$center_x + $side * $quarter}]
    foreach branch {-1 1} {
      set eighth_x [expr {$node_x + $branch * $quarter / 2}]
      set eighth_net [clock_buffer $::tree_buffer clock_${region} [list $eighth_x $y] $half_net]
      foreach leaf {-1 1} {
        set tap_x [expr {$eighth_x + $leaf * $quarter / 4}]
        set tap_net [clock_buffer $::tree_buffer clock_tap_${region} [list $tap_x $y] $eighth_net]
        dict set taps [$tap_net getName] [list $region $tap_x $y]
      }
    }
  }
  return [[$root getFirstOutput] getInst]
}

set taps {}
set region_roots {}
dict set region_roots spine [h_tree spine $spine_y $register_net]

# The strips are reached through the channel between the west and east
# banks, which holds no rows, so the riser to each strip is one stage from
# the spine's edge.
foreach {region edge} [list north [expr {$spine_top - 1.5}] south [expr {$spine_bottom + 1.5}]] {
  set riser [clock_buffer $tree_buffer clock_$region [list $center_x $edge] $register_net]
  dict set region_roots $region [h_tree $region [dict get $rows $region] $riser]
}

# Bank branches
# From the center, one line each to the west and east banks' clock pins,
# which lie on the spine's edges, symmetrically about the die's center. The
# buffer at the end of each line drives the north and the south bank's pin,
# and cts.tcl delays it further if the pins land before their target.
set bank_pins {}
set kept_pins {}
foreach pin $macro_pins {
  lassign $pin inst name
  if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
    lappend bank_pins $pin
  } else {
    lappend kept_pins $pin
  }
}
set macro_pins $kept_pins
set bank_nodes {}
set block_feeds {}
foreach pin $bank_pins {
  lassign $pin inst name
  set x [ord::dbu_to_microns [lindex [[$inst findITerm $name] getAvgXY] 1]]
  set side [expr {$x < $center_x ? "west" : "east"}]
  if {![dict exists $bank_nodes $side]} {
    dict set bank_nodes $side [clock_line clock_bank_$side [list $center_x $spine_y] [list $x $spine_y] $center_net]
  }
  set node [dict get $bank_nodes $side]
  [$inst findITerm $name] connect $node
  lappend block_feeds [list $inst $name [[$node getFirstOutput] getInst]]
}

# Sinks to taps
# Each register and clock gate goes to the nearest tap of its row. A clock
# gate counts from the center of its registers, where it is moved, since
# its tree spans them.
proc nearest_tap {x y} {
  global taps spine_top spine_bottom
  set region [expr {$y >= $spine_top ? "north" : ($y <= $spine_bottom ? "south" : "spine")}]
  set best ""
  dict for {net place} $taps {
    lassign $place tap_region tap_x
    if {$tap_region ne $region} continue
    if {$best eq "" || abs($tap_x - $x) < $best_distance} {
      set best $net
      set best_distance [expr {abs($tap_x - $x)}]
    }
  }
  return $best
}

set gated_nets {}
set moved_gates 0
set trunk_buffer [[$trunk getFirstOutput] getInst]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $trunk_buffer} continue
  lassign [$inst getLocation] x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach sink [$gated getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr sum_x $sink_x
      incr sum_y $sink_y
      incr count
    }
    if {$count} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      $inst setLocation $x $y
      incr moved_gates
    }
    lappend gated_nets [$gated getName]
  }
  set tap [nearest_tap [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $iterm disconnect
  $iterm connect [$block findNet $tap]
}

# Taps that no sink is nearest to (two in each strip) are taken out.
dict for {net place} $taps {
  set tap_net [$block findNet $net]
  if {[llength [$tap_net getITerms]] > 1} continue
  set tap [[$tap_net getFirstOutput] getInst]
  foreach iterm [$tap getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net
  dict unset taps $net
}
puts "clock: [dict size $taps] taps, [llength $gated_nets] clock gates ($moved_gates moved to their registers),\
  [llength $block_feeds] bank pins on their own branches"

# Trees below the taps and the clock gates
clock_tree_synthesis -clk_nets [concat [dict keys $taps] $gated_nets] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $buffers -sink_clustering_enable -macro_clustering_size 10 -macro_clustering_max_diameter 50 \
  -delay_buffer_derate $::env(CTS_DELAY_DERATE) -repair_clock_nets

# Measured balance
# The taps' subtrees differ in depth, and a strip's path has one stage more
# than the spine's, so each tap's registers are measured at SS and the early
# ones delayed: first the register root (toward the banks' bound), then each
# row's root, then each tap, by whole BUFx4 delays (about 25 ps).
source scripts/clock_report.tcl
read_flow_sdc
set_propagated_clock [all_clocks]

proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set below [[$inst findITerm GCLK] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend pins [$inst getName]/CLK
      continue
    } else {
      set below [[$inst getFirstOutput] getNet]
    }
    if {$below ne "NULL"} {
      lappend pins {*}[registers_below $below]
    }
  }
  return $pins
}

set tap_registers {}
dict for {net place} $taps {
  dict set tap_registers $net [registers_below [$block findNet $net]]
}

proc tap_means {corner} {
  global tap_registers
  sta::worst_slack_cmd max
  set means {}
  dict for {net pins} $tap_registers {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_pin_arrival [get_pins $pin] $corner]}]
    }
    dict set means $net [expr {[llength $pins] ? 1e12 * $total / [llength $pins] : 0.0}]
  }
  return $means
}

proc bank_bound {} {
  global block_feeds
  set bound 0.0
  foreach feed $block_feeds {
    lassign $feed inst name
    set arrival [expr {1e12 * [clock_pin_arrival [get_pins [$inst getName]/$name] SS]}]
    set bound [expr {max($bound, $arrival + [block_insertion [[$inst getMaster] getName]])}]
  }
  return $bound
}

proc report_taps {label} {
  global taps
  estimate_parasitics -placement
  set means(SS) [tap_means SS]
  set means(FF) [tap_means FF]
  foreach region {spine north south} {
    set line [format "clock: %-13s %-5s" $label $region]
    foreach corner {SS FF} {
      append line " $corner"
      dict for {net place} $taps {
        if {[lindex $place 0] eq $region} {
          append line [format " %5.1f" [dict get $means($corner) $net]]
        }
      }
    }
    puts $line
  }
  puts [format "clock: %-13s bank bound at SS %.1f ps" $label [bank_bound]]
  return $means(SS)
}

# The target is set once, by the latest tap or the banks, whichever is
# later, so that a tap delayed a little past it does not raise it.
set step 25.0
set target ""
for {set round 0} {$round < 3} {incr round} {
  set means [report_taps "round $round"]
  if {$target eq ""} {
    set target [expr {max([tcl::mathfunc::max {*}[dict values $means]], [bank_bound])}]
  }
  set deficits {}
  dict for {net tap_mean} $means {
    dict set deficits $net [expr {$target - $tap_mean}]
  }
  set common [expr {int([tcl::mathfunc::min {*}[dict values $deficits]] / $step)}]
  set added 0
  if {$common > 0} {
    insert_delay [$register_root findITerm A] $common
    dict for {net deficit} $deficits {
      dict set deficits $net [expr {$deficit - $common * $step}]
    }
    incr added $common
  }
  dict for {region root} $region_roots {
    set lowest ""
    dict for {net place} $taps {
      if {[lindex $place 0] ne $region} continue
      set deficit [dict get $deficits $net]
      set lowest [expr {$lowest eq "" ? $deficit : min($lowest, $deficit)}]
    }
    set count [expr {int($lowest / $step)}]
    if {$count <= 0} continue
    insert_delay [$root findITerm A] $count
    incr added $count
    dict for {net place} $taps {
      if {[lindex $place 0] eq $region} {
        dict set deficits $net [expr {[dict get $deficits $net] - $count * $step}]
      }
    }
  }
  # A delay buffer in a chain takes about 26 ps rather than 25, so the
  # first round rounds down and the next one rounds to the nearest.
  dict for {net deficit} $deficits {
    set count [expr {$round ? int(round($deficit / $step)) : int($deficit / $step)}]
    if {$count <= 0} continue
    insert_delay [[[[$block findNet $net] getFirstOutput] getInst] findITerm A] $count
    incr added $count
  }
  puts [format "clock: round %d, target %.1f ps at SS: %d delay buffers" $round $target $added]
  if {!$added} break
}
report_taps final

# Clock gates and leaf buffers
# The tree builder does not balance a clock gate's tree against the other
# registers of its tap (with no delay added, one tap's port registers spread
# from 147 ps before the mean to 161 ps after it at SS). Every clock gate,
# and every leaf buffer of ungated registers, whose registers' mean lies
# before the target gets delay buffers in front of it, in two measured
# rounds. Late ones are left to the port tuning.
proc collect_units {net driver} {
  global units
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set units [$inst getName] [list [$inst findITerm CLK] [registers_below [[$inst findITerm GCLK] getNet]]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      if {[string match clock_tap_* [$driver getName]]} continue
      set unit [$driver getName]
      set pins [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 1] : {}}]
      dict set units $unit [list [$driver findITerm A] [concat $pins [list [$inst getName]/CLK]]]
    } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      collect_units [[$inst getFirstOutput] getNet] $inst
    }
  }
}

set units {}
dict for {net place} $taps {
  set tap_net [$block findNet $net]
  collect_units $tap_net [[$tap_net getFirstOutput] getInst]
}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set added 0
  set early 0
  dict for {name unit} $units {
    lassign $unit input pins
    if {![llength $pins]} continue
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + 1e12 * [clock_pin_arrival [get_pins $pin] SS]}]
    }
    set deficit [expr {$target - $total / [llength $pins]}]
    set count [expr {$round ? int(round($deficit / $step)) : int($deficit / $step)}]
    if {$count <= 0} continue
    insert_delay $input $count
    incr added $count
    incr early
  }
  puts [format "clock: units, round %d: %d of %d clock gates and leaf buffers early, %d delay buffers" \
    $round $early [dict size $units] $added]
  if {!$added} break
}
report_taps units

# Bank pins' targets: the registers' mean less the bank's own insertion
set register_mean [register_mean_arrival SS]
set block_feeds [lmap feed $block_feeds {
  lassign $feed inst name buffer
  list $inst $name $buffer [[$buffer findITerm A] getNet] \
    [expr {$register_mean - [block_insertion [[$inst getMaster] getName]]}]
}]
