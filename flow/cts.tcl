# Clock tree and timing repair against it
source $::env(FLOW_DIR)/common.tcl
load_design $out/place.odb
read_flow_sdc
set_flow_dont_use
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Macro clock pins
# The tree builder gives macros a tree of their own and clocks them far from
# the registers (the top's banks 324 to 780 ps against 644 ps for its
# registers in run T13), so their clock pins leave the clock net while the
# tree is built and are fed from the register tree afterwards.
set clock_net [$block findNet clk]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend macro_pins [list $inst [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins off the tree"

# Clock gates
# Synthesis gives each enable one clock gate, and at the top some of them
# clock registers in both edge strips, so the tree behind one gate spans the
# die (registers at 511 to 754 ps, 243 ps of skew, run T14). A gate whose
# registers spread further than CLOCK_GATE_SPAN_UM gets a copy for each group
# of them, split in halves along the longer side until each group fits.
proc split_sinks {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $sinks] < 8} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered {}
  foreach sink $sinks {
    lappend ordered [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set half [expr {[llength $ordered] / 2}]
  set low {}
  set high {}
  foreach item [lrange $ordered 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $ordered $half end] {
    lappend high [lindex $item 1]
  }
  return [concat [split_sinks $low $span] [split_sinks $high $span]]
}

if {$::env(CLOCK_GATE_SPAN_UM) ne ""} {
  set span [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN_UM)]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set groups [split_sinks $sinks $span]
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copies]
      set copy_net [odb::dbNet_create $block [$gated getName]_copy$copies]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      set x 0
      set y 0
      foreach sink $group {
        $sink connect $copy_net
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "cts: $copies clock gate copies for groups wider than $::env(CLOCK_GATE_SPAN_UM) um"
}

# A hardened block's insertion at SS, from its timing view
proc block_insertion {name} {
  set view [open $::env(BLOCK_DIR_$name)/${name}_SS.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "cts: no clock insertion in the timing view of $name"
  }
  return $insertion
}

# Tree
# The tree builder puts the clock gates, whose own trees give them an
# insertion delay, on a tree of their own, and by default clusters them in
# groups of four up to about the die's width across (561.6 um at the top):
# the top's gates then saw 393 to 682 ps and its registers 252 ps of skew
# (T15). They are clustered as the registers are, ten within 50 um.
# A level with a clock structure of its own (CLOCK_STRUCTURE_TCL) builds it
# there and runs the tree builder only below its taps.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {$::env(CLOCK_STRUCTURE_TCL) ne ""} {
  source $::env(CLOCK_STRUCTURE_TCL)
} else {
  set diameter {}
  if {$::env(CTS_CLUSTER_DIAMETER_UM) ne ""} {
    set diameter [list -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM)]
  }
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $buffers -sink_clustering_enable {*}$diameter \
    -macro_clustering_size 10 -macro_clustering_max_diameter 50 \
    -delay_buffer_derate $::env(CTS_DELAY_DERATE) -repair_clock_nets
}

# Ungated tree: the clock net and every net behind the tree's buffers, not
# behind a clock gate
set ungated [list $clock_net]
for {set index 0} {$index < [llength $ungated]} {incr index} {
  foreach iterm [[lindex $ungated $index] getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend ungated $output
    }
  }
}

# Each macro clock pin gets a buffer of its own beside it, fed from the
# ungated net whose arrival, plus the wire to the pin and the buffer, comes
# nearest to the registers' mean arrival at SS, less the macro's own clock
# insertion. The wire and buffer delay is taken as 0.75 ps per um of distance
# and 22 ps, as measured on BUFx8 stages over 50 to 150 um of M5 in the
# bank's tree. An SRAM is fed from a leaf net only, because a wire from a net
# above the leaves slows a whole branch. A hardened block is fed from the
# clock port, below.
source scripts/clock_report.tcl
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [register_mean_arrival SS]
set sources {}
foreach net [lrange $ungated 1 end] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set leaf 1
    }
  }
  set driver [[$net getFirstOutput] getInst]
  set arrival [clock_pin_arrival [get_pins [$driver getName]/Y] SS]
  lappend sources [list $net {*}[$driver getLocation] [expr {$arrival * 1e12}] $leaf]
}
if {[llength $macro_pins] && ![llength $sources]} {
  error "cts: no ungated tree net for the macro clock pins"
}

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_buffer 0
foreach pin $macro_pins {
  lassign $pin inst name
  set iterm [$inst findITerm $name]
  lassign [$iterm getAvgXY] found x y
  set master_name [[$inst getMaster] getName]
  set is_block [expr {$master_name in $::env(BLOCKS)}]
  set pin_target [expr {$is_block ? $target - [block_insertion $master_name] : $target}]
  set best ""
  foreach source $sources {
    lassign $source net source_x source_y arrival leaf
    if {$is_block || !$leaf} continue
    set distance [ord::dbu_to_microns [expr {abs($source_x - $x) + abs($source_y - $y)}]]
    # Beyond 100 um the wire also slows the leaf's own registers, so
    # distance counts against a source from there on. A net above the
    # leaves would slow a whole branch, so only leaves are sources.
    set error [expr {abs($arrival + 0.75 * $distance + 22.0 - $pin_target) + max(0.0, $distance - 100.0)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_distance $distance
    }
  }
  if {$best eq "" && !$is_block} {
    error "cts: no clock source for [$inst getName]/$name"
  }
  # Made in odb rather than by insert_buffer, which refuses to work on a
  # design whose parasitics are estimated.
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_buffer]
  # A pin inside a placement blockage (the bank's SRAM region) gets its
  # buffer just below the blockage, where legalization can place it.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set y [expr {[$box yMin] - [$buffer_master getHeight]}]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block clknet_macro_$macro_buffer]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  incr macro_buffer
  if {$is_block} {
    # A block's own tree needs its clock early (the east banks of T19 landed
    # 103 ps late from the nearest net of the tree through one buffer), so
    # its pin is fed by repeaters every 80 um, along the spine and then to
    # the pin.
    # The source is the clock port or a net of the ungated tree, whichever
    # lands the pin first at 0.8 ps per um and 22 ps, the repeated stage's
    # delay in T19.
    set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
    set best $clock_net
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set earliest [expr {0.8 * [ord::dbu_to_microns [expr {abs($x - $port_x) + abs($y - $port_y)}]] + 22.0}]
    foreach source $sources {
      lassign $source net source_x source_y arrival leaf
      set landing [expr {$arrival + 0.8 * [ord::dbu_to_microns [expr {abs($x - $source_x) + abs($y - $source_y)}]] + 22.0}]
      if {$landing < $earliest} {
        set best $net
        set port_x $source_x
        set port_y $source_y
        set earliest $landing
      }
    }
    set along [expr {abs($x - $port_x)}]
    set length [expr {$along + abs($y - $port_y)}]
    set best_distance [ord::dbu_to_microns $length]
    set step [ord::microns_to_dbu 80.0]
    set upstream $best
    for {set distance $step} {$distance < $length} {incr distance $step} {
      if {$distance <= $along} {
        set point [list [expr {$port_x + ($x > $port_x ? $distance : -$distance)}] $port_y]
      } else {
        set rise [expr {$distance - $along}]
        set point [list $x [expr {$port_y + ($y > $port_y ? $rise : -$rise)}]]
      }
      set repeater [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_buffer]
      $repeater setLocation {*}$point
      $repeater setPlacementStatus PLACED
      set repeater_net [odb::dbNet_create $block clknet_macro_$macro_buffer]
      $repeater_net setSigType CLOCK
      [$repeater findITerm A] connect $upstream
      [$repeater findITerm Y] connect $repeater_net
      set upstream $repeater_net
      incr macro_buffer
    }
    [$buffer findITerm A] connect $upstream
    set best_error [expr {$length / $step}]
  } else {
    [$buffer findITerm A] connect $best
  }
  if {$is_block} {
    puts "cts: [$inst getName]/$name from [$best getName], [format %.1f $best_distance] um away,\
      [expr {int($best_error)}] repeaters, predicted [format %.1f $earliest] ps, target [format %.1f $pin_target] ps"
    lappend block_feeds [list $inst $name $buffer $best $pin_target]
  } else {
    puts "cts: [$inst getName]/$name from [$best getName], [format %.1f $best_distance] um away,\
      predicted [format %.1f $best_error] ps from its target of [format %.1f $pin_target] ps"
    # SRAMs whose inputs come over long wires from the band take their
    # clock later than the registers (SRAM_CLOCK_LATE: master and offset in
    # ps), tuned by measurement below like a block's pin. In B17 the data
    # SRAMs' clock landed at 241 ps at SS, 80 ps before the registers'
    # mean, while their address arrived from the read pointer through a
    # 122 ps wire (setup -113.2 ps), and their read data had 431 ps of slack.
    if {[dict exists $::env(SRAM_CLOCK_LATE) $master_name]} {
      set late [dict get $::env(SRAM_CLOCK_LATE) $master_name]
      lappend block_feeds [list $inst $name $buffer $best [expr {$pin_target + $late}]]
    }
  }
}

# Hardened blocks and late SRAMs
# A block's clock pin lands all of its registers, so its arrival is tuned by
# measurement: buffers go in between the repeaters and the pin's own buffer
# until the pin's arrival at SS is within 10 ps of its target. The banks of
# T17 landed 34 to 83 ps off on the wire model alone. The SRAMs named in
# SRAM_CLOCK_LATE are tuned the same way.
proc block_clock_arrival {pin} {
  # Arrivals exist once the timer has run.
  sta::worst_slack_cmd max
  set arrival [clock_pin_arrival $pin SS]
  if {$arrival eq ""} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {$arrival * 1e12}]
}

foreach feed [expr {[info exists block_feeds] ? $block_feeds : {}}] {
  lassign $feed inst name buffer source pin_target
  set pin [get_pins [$inst getName]/$name]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrival [block_clock_arrival $pin]
    set deficit [expr {$pin_target - $arrival}]
    if {$deficit < 10.0} break
    set count [expr {max(1, int($deficit / 25.0))}]
    lassign [$buffer getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set delay [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_buffer]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block clknet_macro_$macro_buffer]
      $delay_net setSigType CLOCK
      set first [$buffer findITerm A]
      set upstream [$first getNet]
      $first disconnect
      [$delay findITerm A] connect $upstream
      [$delay findITerm Y] connect $delay_net
      $first connect $delay_net
      set buffer $delay
      incr macro_buffer
    }
    puts "cts: [$inst getName]/$name at [format %.1f $arrival] ps, target [format %.1f $pin_target] ps:\
      $count buffers added"
  }
  estimate_parasitics -placement
  puts "cts: [$inst getName]/$name lands at [format %.1f [block_clock_arrival $pin]] ps"
}

# Port registers' clock groups toward the mean arrival (the top only,
# PORT_CLOCK_TUNING = 1)
source $::env(FLOW_DIR)/cts_ports.tcl

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Scan chains in the order of their clock arrival, so that shift paths need
# few hold buffers
source $::env(FLOW_DIR)/scan_reorder.tcl

# Timing repair
# Hold is repaired at both corners with a margin for the flat timing of the
# whole design, which reads a bank's hold a few picoseconds worse than alone.
repair_timing -setup -repair_tns 100 -max_passes 5
# Hold that is left here is repaired again after global routing.
# At the top, each core input needs about 50 ps at FF: the input delay
# counts from the early arrival of a register near the mean and the capture
# from the late one, 5% apart on 370 ps of tree. In BUFx2 cells (10 ps each)
# that took 15,088 hold buffers in T21's first tree, most of them on the core
# inputs. The kit's delay cells (HB*xp67, about 30 ps at FF), which the flow
# otherwise bars, are allowed for hold repair there (HOLD_DELAY_CELLS = 1).
if {$::env(HOLD_DELAY_CELLS) eq "1"} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
}
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30} message]} {
  puts "cts: hold repair stopped: $message"
}
set_flow_dont_use

detailed_placement -max_displacement {100 100}
check_placement -verbose
# The structure's nets get their routing rule once the tree is complete.
if {$::env(CLOCK_STRUCTURE_TCL) ne ""} {
  structure_rule
}
write_db $out/cts.odb

# Reports
estimate_parasitics -placement
set report [open $out/cts_report.txt w]
puts $report "worst setup slack (ps)  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "total negative slack (ps)  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "worst hold slack (ps)  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_clock_sinks $report $corners
close $report
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
