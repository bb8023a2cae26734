# Slew, clock balance, setup sizing and hold repair on the routed database,
# up to the global route of the nets that the edits touch
#
# A second round (ECO_ROUND = 1) starts from the first round's routed and
# extracted database (eco_repair.odb and .spef) and writes eco_round*: the
# sizing then sees the routed wires of the nets that the first round
# resized, which it had estimated from placement, and the first round's
# router leftovers lose their wires, with the nets of the cells beside them.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/route_leftovers.tcl
# Round N (ECO_ROUND = 2 and on) starts from round N-1's database
# (eco_round, then eco_roundN) in the same way.
set eco_round_number [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 0}]
set eco_round [expr {$eco_round_number > 0}]
proc eco_round_name {number} {
  return [expr {$number == 0 ? "eco_repair" : $number == 1 ? "eco_round" : "eco_round$number"}]
}
set eco_name [eco_round_name $eco_round_number]
set eco_input [expr {$eco_round ? [eco_round_name [expr {$eco_round_number - 1}]] : "eco"}]
set eco_spef [expr {$eco_round ? $eco_input : "route"}]
set eco_grt [expr {$eco_round ? "${eco_name}_grt" : "eco_grt"}]
# New cells take the round's name: B34's second round stopped when its first
# slew buffer took the first round's name (eco_slew_0).
set eco_prefix [expr {$eco_round ? $eco_name : "eco"}]
load_design $out/$eco_input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layer fraction} [concat M2-$top_layer 0.15 $::env(ROUTE_LAYER_ADJUST)] {
  set_global_routing_layer_adjustment $layer $fraction
}

# Parasitics of the routed database, from the extraction stage
# Placement estimates come first, so that the nets that the repair makes get
# an estimate of their own. B16b's first repair left them without any (as
# EST-0027 warns), and a write-data net that it buffered to the ECC SRAMs
# came back from routing at 63 fF and 712 ps of slew, with setup at -143.5 ps.
# The fillers go before the estimate: removed after it, they left the
# estimator's state stale, and repair stopped with EST-0104.
remove_fillers
estimate_parasitics -placement
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scope $out/$eco_spef.spef
}

# Timing before the repair
foreach corner $corners {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] 0]
    set slack($delay) [format %.1f [get_property $path slack]]
  }
  puts "eco_repair: routed, $corner setup $slack(max) ps, hold $slack(min) ps"
}
puts "eco_repair: routed, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Pins, places and footprints of every net before the edits. A threshold
# voltage swap keeps the pins' shapes, so the flavour is left out of the name.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_S?[LR]$} $master {} master
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] $master"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set footprint([$inst getName]) "[$master getWidth] [$master getHeight]"
  set place_before([$inst getName]) [$inst getLocation]
}

# Repair
# Slew: each net with a load over ECO_SLEW_TARGET_PS at any corner gets one
# buffer midway between its driver and the centre of its loads over 80% of
# that figure, and the buffer drives those loads. Midway halves the wire on
# each side; at the loads' centre, a net of one far load kept its whole
# wire in front of the buffer (T28's first repair). The stock repair_design
# is not used here: on B16b it buffered the ECC SRAMs' write data, whose
# pins have no slew limit, and setup lost 78 ps; on B17 it stopped with
# RSZ-0074. B22's misses were the
# scan enables of 19 registers 75 um from the long-wire buffer that drives
# them (362 ps at SS).
global_route -start_incremental
set target $::env(ECO_SLEW_TARGET_PS)
set slew_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set far {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * 1.0}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.8 * $target} {
      lappend far $iterm
    }
  }
  if {$worst > $target} {
    lappend slew_nets [list $net $far $worst]
  }
}
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set slew_buffers 0
foreach item $slew_nets {
  lassign $item net far worst
  # Driver and loads count at their pins, since a bank's or an SRAM's
  # origin lies up to its width away from the pin.
  set x 0
  set y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set x [expr {($x / [llength $far] + $driver_x) / 2}]
  set y [expr {($y / [llength $far] + $driver_y) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master ${eco_prefix}_slew_$slew_buffers]
  set output [odb::dbNet_create $block ${eco_prefix}_slew_net_$slew_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  puts "eco_repair: [$net getName] ([format %.1f $worst] ps) buffers [llength $far] loads at\
    [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] um"
  incr slew_buffers
}
puts "eco_repair: $slew_buffers slew buffers"

# Clock balance on the routed parasitics (ECO_CLOCK_BALANCE = 1)
# T27's registers at SS were 40 ps apart (2% to 98%) at the tree stage and
# 130 ps after routing: against the global route's estimate, the edge strips'
# registers came 40 to 50 ps earlier and the spine's 18 ps later. Units
# that arrive early get buffers in front of their driver, up to the target
# percentile of the routed arrivals.
set clock_buffers 0
if {$::env(ECO_CLOCK_BALANCE) eq "1"} {
  source $::env(FLOW_DIR)/clock_units.tcl
  set values [cb_summary "routed"]
  set clock_target [lindex $values [expr {int($::env(CLOCK_BALANCE_PERCENTILE) / 100.0 * ([llength $values] - 1))}]]
  puts "clock balance: target [format %.1f $clock_target] ps at $cb_corner"
  set clock_buffers [cb_balance $clock_target eco_clock 0 none]
  sta::worst_slack_cmd max
  cb_summary "after the routed balance ($clock_buffers buffers, wires of the nets above the units not yet routed)"
}

# The edits above leave the estimator's state stale, and T28's hold repair
# then stopped with EST-0104: every net is estimated again from placement,
# and the extracted parasitics are read over the estimates, so that only the
# new nets keep an estimate.
if {$slew_buffers || $clock_buffers} {
  estimate_parasitics -placement
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope $out/$eco_spef.spef
  }
}
# The balance moves the mean clock arrival that the port budgets count from,
# so the constraints are read again. On T28's ECO database, this took the
# reference from fill_n1_dest[0] to u_refill.err_flag_q[50] and the hold
# misses from 1,435 to 1,133 endpoints.
if {$clock_buffers} {
  array unset ::clock_arrival::chosen
  read_flow_sdc_again
  puts "eco_repair: port budgets now count from [lsort [array names ::clock_arrival::chosen]]"
}

# Registers on port paths, as the tree stage finds them (flow/cts_ports.tcl):
# those that the data inputs reach and those that reach the data outputs,
# scan ports left out. A dict of their instance names.
proc port_registers {} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set registers [dict create]
  foreach cell [concat [get_fanout -from $data_inputs -flat -only_cells -endpoints_only] \
    [get_fanin -to $data_outputs -flat -only_cells -startpoints_only]] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
    dict set registers [$inst getName] 1
  }
  return $registers
}

# Capture clock delay for setup (ECO_SETUP_SKEW = 1)
# B29's misses at SS (-38.2 ps, 290 endpoints) were captured by registers
# whose clock came early: the PLRU state on the ungated tree at 404 to 416 ps
# took data launched from gated registers at 432 ps, while the paths that
# the same registers launch had 137 ps or more, and their hold at FF 32 ps
# or more. Each leaf with a failing register gets one cell in front of its
# driver, or, where some of its registers have nothing to spare, the failing
# registers that do move to a cell and a clock buffer of their own. The cell
# then steps up from a BUFx4 through the hold buffers while the leaf still
# fails at SS and its registers keep ECO_SKEW_MARGIN_PS of setup on their
# outputs and of hold on their inputs at every corner; a step that breaks
# either is taken back. Only the clock changes here, and every data net
# keeps its extracted wires, so the figures of this step hold after routing.
proc routed_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::corners {
    set scope [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope $::out/$::eco_spef.spef
  }
}

# Late port registers (ECO_PORT_LATE_PS)
# The balance stage puts delay cells (clkbuf_balance_*) in front of units
# that arrive early; B37's stage put an HB2xp67 (60 ps at SS on the global
# route's parasitics) in front of the ungated registers' unit
# (delaynet_12_clk, 497 registers), and its port registers then came latest
# of all: on B37's routed database fill_valid's late arrival at SS stood
# 63.9 ps and u_pipeline.sweep_phase[0]'s 59.9 ps after mean_clock_arrival
# (the mean that the port budgets count from, midway between the early and
# late arrivals of every register), where the gated csr_rdata[21] stood 48.1
# ps after it; sign-off read 50.7 ps at sweep_phase[0] against its limit of
# 50. While the latest port register stands more than ECO_PORT_LATE_PS after
# that mean at the slow corner, the balance cell above it steps down the
# delay ladder (HB4xp67 to HB1xp67, or out), and the step stays only if the
# latest port register of all then comes earlier: the mean moves with the
# unit, so the other port registers count later.
set late_cells 0
if {$::env(ECO_PORT_LATE_PS) ne ""} {
  if {![llength [info procs clock_pin_arrival]]} {
    source scripts/clock_report.tcl
  }
  set late_corner [lindex $corners 0]
  set late_registers [dict keys [port_registers]]
  # The latest port register and its lateness against the mean
  proc latest_port_register {registers corner} {
    set mean [mean_clock_arrival clk $corner]
    set worst ""
    set worst_name ""
    foreach name $registers {
      set lateness [expr {[clock_pin_arrival [get_pins $name/CLK] $corner] * 1e12 - $mean}]
      if {$worst eq "" || $lateness > $worst} {
        set worst $lateness
        set worst_name $name
      }
    }
    return [list $worst $worst_name $mean]
  }
  # The first balance cell on the clock path above a register
  proc balance_cell_above {name} {
    set net [[[ord::get_db_block] findInst $name] findITerm CLK]
    set net [$net getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match clkbuf_balance_* [$inst getName]]} {
        return $inst
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    return ""
  }
  set late_ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set db [ord::get_db]
  lassign [latest_port_register $late_registers $late_corner] worst worst_name mean
  puts [format "eco_repair: %d port registers; latest %s, %.1f ps after the mean of %.1f ps at %s" \
    [llength $late_registers] $worst_name $worst $mean $late_corner]
  while {$worst > $::env(ECO_PORT_LATE_PS)} {
    set cell [balance_cell_above $worst_name]
    if {$cell eq ""} {
      puts "eco_repair: no balance cell above $worst_name"
      break
    }
    set master [[$cell getMaster] getName]
    set step [lsearch -exact $late_ladder $master]
    if {$step < 0} {
      puts "eco_repair: balance cell [$cell getName] is a $master, not on the delay ladder"
      break
    }
    if {$step == 0} {
      # The last step takes the cell out.
      set input [[$cell findITerm A] getNet]
      set output [[$cell findITerm Y] getNet]
      set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $cell ? [continue] : $iterm}}]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      set undo [list remove $cell $input $output $loads]
    } else {
      $cell swapMaster [$db findMaster [lindex $late_ladder [expr {$step - 1}]]]
      set undo [list swap $cell [$db findMaster $master]]
    }
    lassign [latest_port_register $late_registers $late_corner] after after_name mean
    if {$after >= $worst} {
      if {[lindex $undo 0] eq "swap"} {
        [lindex $undo 1] swapMaster [lindex $undo 2]
      } else {
        lassign $undo -> cell input output loads
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $output
        }
      }
      puts [format "eco_repair: %s a step down from %s: latest port register %s at %.1f ps, no earlier; taken back" \
        [$cell getName] $master $after_name $after]
      break
    }
    if {[lindex $undo 0] eq "remove"} {
      lassign $undo -> cell input output
      set cell_name [$cell getName]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      puts [format "eco_repair: %s (%s) taken out: latest port register %s at %.1f ps (mean %.1f ps)" \
        $cell_name $master $after_name $after $mean]
    } else {
      puts [format "eco_repair: %s from %s to %s: latest port register %s at %.1f ps (mean %.1f ps)" \
        [$cell getName] $master [[$cell getMaster] getName] $after_name $after $mean]
    }
    incr late_cells
    set worst $after
    set worst_name $after_name
  }
  if {$late_cells} {
    routed_parasitics
    foreach corner $corners {
      set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1] 0] slack]
      set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0] slack]
      puts "eco_repair: after the late port registers, $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    }
  }
}

set skew_cells 0
set skew_corner [lindex $corners 0]
set path [lindex [find_timing_paths -path_delay max -corner $skew_corner -group_path_count 1] 0]
if {[get_property $path slack] < 0 && $::env(ECO_SETUP_SKEW) eq "1"} {
  if {![llength [info procs cb_walk]]} {
    source $::env(FLOW_DIR)/clock_units.tcl
  }
  set skew_prefix [expr {$eco_round ? "${eco_name}_skew" : "eco_skew"}]
  set skew_ladder {BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  cb_walk

  # Port registers keep their clock within ECO_PORT_SKEW_PS of the mean
  # arrival of the registers at every corner, less the margin, since the
  # port budgets count from that mean. T33's step delayed 9 of the top's port
  # registers (u_regs.drop_id_q[0] among them) to 57.0 ps from the mean at
  # SS. The registers on port paths are found as the tree stage finds them
  # (flow/cts_ports.tcl), and the mean is read once before the step: the
  # step moves a few hundred of the top's registers by tens of picoseconds,
  # which moves the mean by well under the margin.
  set ::skew_port_registers [dict create]
  if {[info exists ::env(ECO_PORT_SKEW_PS)] && $::env(ECO_PORT_SKEW_PS) ne ""} {
    if {![llength [info procs register_mean_arrival]]} {
      source scripts/clock_report.tcl
    }
    set ::skew_port_registers [port_registers]
    set ::skew_port_mean [dict create]
    foreach corner $corners {
      dict set ::skew_port_mean $corner [register_mean_arrival $corner]
    }
    puts "eco_repair: [dict size $::skew_port_registers] port registers kept within\
      $::env(ECO_PORT_SKEW_PS) ps of the mean arrival ([join [lmap {c m} $::skew_port_mean {format "%s %.1f ps" $c $m}] {, }])"
  }

  # Failing registers by leaf
  set skew_failing [dict create]
  foreach path [find_timing_paths -path_delay max -corner $skew_corner -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL" || ![dict exists $::cb_registers [$leaf getName]]} continue
    dict lappend skew_failing [$leaf getName] $clock_pin
  }

  # What a group of registers on one clock can spare, less the margin: the
  # worst setup slack of the paths that they launch and the worst hold slack
  # of the paths that they capture, at every corner, leaving out paths
  # within the group, which the delay moves at both ends. A PLRU state
  # register's own hold path (its output back through the enable to its
  # input) limited B29's leaves to about 38 ps at FF. Paths past the search's
  # limits count with the slack of the last path found.
  proc skew_spare {clock_pins} {
    set members [dict create]
    set data_pins {}
    set sta_clock_pins {}
    foreach clock_pin $clock_pins {
      set sta_pin [cb_sta_pin $clock_pin]
      lappend sta_clock_pins $sta_pin
      dict set members [get_full_name [$sta_pin instance]] 1
      foreach iterm [[$clock_pin getInst] getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $clock_pin || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lappend data_pins [cb_sta_pin $iterm]
      }
    }
    set spare 1e3
    foreach corner $::corners {
      foreach {delay side} {min startpoint max endpoint} {
        if {$delay eq "min"} {
          set paths [find_timing_paths -path_delay min -corner $corner -to $data_pins -group_path_count 400 -endpoint_path_count 8]
        } else {
          set paths [find_timing_paths -path_delay max -corner $corner -from $sta_clock_pins -group_path_count 400 -endpoint_path_count 8]
        }
        set inside [dict create]
        set last ""
        foreach path $paths {
          set slack [get_property $path slack]
          set last $slack
          set pin [get_property $path $side]
          set name [get_full_name [$pin instance]]
          if {![dict exists $members $name]} {
            set spare [expr {min($spare, $slack)}]
          } elseif {$delay eq "min"} {
            dict lappend inside [get_full_name [get_property $path endpoint]] $slack
          }
        }
        if {[llength $paths] >= 400} {
          set spare [expr {min($spare, $last)}]
        }
        dict for {end slacks} $inside {
          if {[llength $slacks] >= 8} {
            set spare [expr {min($spare, [tcl::mathfunc::max {*}$slacks])}]
          }
        }
      }
    }
    # A port register can move only as far as the port skew leaves it.
    foreach clock_pin $clock_pins {
      if {![dict exists $::skew_port_registers [[$clock_pin getInst] getName]]} continue
      set sta_pin [cb_sta_pin $clock_pin]
      foreach corner $::corners {
        set arrival [expr {[clock_pin_arrival $sta_pin $corner] * 1e12}]
        set room [expr {$::env(ECO_PORT_SKEW_PS) - ($arrival - [dict get $::skew_port_mean $corner])}]
        set spare [expr {min($spare, $room)}]
      }
    }
    return [expr {$spare - $::env(ECO_SKEW_MARGIN_PS)}]
  }
  # Worst setup slack at the data inputs of the given registers
  proc skew_need {clock_pins} {
    set worst 1e3
    foreach clock_pin $clock_pins {
      foreach iterm [[$clock_pin getInst] getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $clock_pin || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set slack [get_property [cb_sta_pin $iterm] slack_max]
        if {[string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
    return $worst
  }

  set first [[ord::get_db] findMaster [lindex $skew_ladder 0]]
  set edits {}
  dict for {name failing} $skew_failing {
    set failing [lsort -unique $failing]
    set registers [dict get $::cb_registers $name]
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set pure [expr {![llength [dict get $::cb_children $name]] && ![llength [dict get $::cb_macros $name]]}]
    set input [$driver findITerm A]
    set leaf_spare [skew_spare $registers]
    if {$pure && $input ne "NULL" && $leaf_spare >= 8.0} {
      set count_before $::cb_count
      cb_chain [$input getNet] [list $input] [list $first] $x $y $skew_prefix
      lappend edits [list [$block findInst ${skew_prefix}_$count_before] $registers $failing]
      continue
    }
    # The failing registers with something to spare get a delay cell and a
    # clock buffer of their own, which adds about 35 ps at SS.
    set loads {}
    foreach iterm $failing {
      if {[skew_spare [list $iterm]] >= 40.0} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      puts "eco_repair: leaf $name left as it is, [format %.1f $leaf_spare] ps to spare"
      continue
    }
    set count_before $::cb_count
    cb_chain $net $loads [list $first [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]] $x $y $skew_prefix
    lappend edits [list [$block findInst ${skew_prefix}_$count_before] $loads $loads]
  }
  set skew_cells [llength $edits]
  if {$skew_cells} {
    routed_parasitics
  }

  # Steps up the ladder. A cell whose first step already breaks a margin is
  # taken out with the clock buffer behind it.
  set db [ord::get_db]
  set removed 0
  foreach edit $edits {
    lassign $edit cell registers failing
    if {[skew_spare $registers] < 0} {
      set input [[$cell findITerm A] getNet]
      set chain [list $cell]
      set output [[$cell findITerm Y] getNet]
      set next [lindex [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $cell ? [continue] : [$iterm getInst]}}] 0]
      if {[string match ${skew_prefix}_* [$next getName]]} {
        lappend chain $next
        set output [[$next findITerm Y] getNet]
      }
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ni $chain} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      foreach inst $chain {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      incr removed
      continue
    }
    set step 0
    while {[skew_need $failing] < 0 && $step + 1 < [llength $skew_ladder]} {
      set previous [$cell getMaster]
      $cell swapMaster [$db findMaster [lindex $skew_ladder [expr {$step + 1}]]]
      if {[skew_spare $registers] < 0} {
        $cell swapMaster $previous
        break
      }
      incr step
    }
    puts "eco_repair: [$cell getName] ([[$cell getMaster] getName]) for [llength $registers] registers,\
      worst setup [format %.1f [skew_need $failing]] ps, [format %.1f [skew_spare $registers]] ps to spare"
  }
  if {$skew_cells} {
    array unset ::clock_arrival::chosen
    read_flow_sdc_again
    routed_parasitics
  }
  puts "eco_repair: capture clock delay on [expr {[llength $edits] - $removed}] leaves or groups of registers,\
    $removed taken out"
  # A path end lasts only until the next search, so each slack is read at once.
  foreach corner $corners {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0] slack]
    puts "eco_repair: after the capture clock delay, $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  }
}

# Setup, only where it fails: cells on failing paths are sized up, and
# gates swap pins, without new buffers and without moving other cells. After
# the threshold-voltage ECO, B24's paths at SS missed by 41 ps, on wires
# between the SRAMs' pins and the logic band with drivers of 1x and 2x.
set setup_failing 0
foreach corner $corners {
  set path [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1] 0]
  if {[get_property $path slack] < 0} {
    set setup_failing 1
  }
}
# The sizer times the design on placement estimates and stops when they
# meet its margin: B29's session read +1.3 ps after sizing and -38.2 ps once
# routed. The extracted wires are read again after it, for the hold repair
# and the figures. A second round at a margin raised by that gap (41.9 ps)
# moved the extracted figure from -21.7 to -22.7 ps on B31's databases,
# since the worst paths left are long wires that sizing does not shorten,
# so there is one round. With ECO_SETUP_SIZING = buffer, the sizing also
# buffers the failing paths' long nets, which the route then takes again.
if {$setup_failing && $::env(ECO_SETUP_SIZING) in {1 buffer}} {
  set buffering [expr {$::env(ECO_SETUP_SIZING) eq "buffer" ? {} : {-skip_buffering}}]
  if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) {*}$buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_last_gasp} message]} {
    puts "eco_repair: setup repair stopped: $message"
  }
  foreach corner $corners {
    set sizing_slack [get_property [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1] 0] slack]
    puts "eco_repair: after sizing, $corner setup [format %.1f $sizing_slack] ps"
  }
  routed_parasitics
  foreach corner $corners {
    set sizing_slack [get_property [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1] 0] slack]
    puts "eco_repair: after sizing, on the extracted wires, $corner setup [format %.1f $sizing_slack] ps"
  }
}

# Hold, only where it fails: hold passed after the routed ECO in B19 and B22.
set hold_failing 0
foreach corner $corners {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
  if {[get_property $path slack] < 0} {
    set hold_failing 1
  }
}
set delay_cells 0
if {$hold_failing} {
  if {$::env(HOLD_DELAY_CELLS) eq "1"} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  }
  if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 5} message]} {
    puts "eco_repair: hold repair stopped: $message"
  }
  # Hold repair can leave endpoints short (RSZ-0064; on T28 it inserted
  # nothing for 1,435 core-input misses). Each of them, where its setup
  # slack at every corner is at least ECO_HOLD_SETUP_GUARD_PS, gets a delay
  # cell of its own beside its register: the smallest of the ladder first,
  # then the next while hold still fails and setup stays met, and none where
  # the smallest already breaks setup. T28's stage put 1,000 cells where
  # insert_buffer chose; one of them hung 83 fF on a core input's buffer
  # (406 ps of slew) and setup at SS fell to -523.1 ps.
  set ladder [expr {$::env(HOLD_DELAY_CELLS) eq "1" ?
    {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} :
    {BUFx2_ASAP7_75t_L}}]
  set guard $::env(ECO_HOLD_SETUP_GUARD_PS)
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend endpoints [get_full_name $pin]
  }
  set skipped 0
  set inserted {}
  foreach name $endpoints {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $guard} {
      incr skipped
      continue
    }
    # The database's names escape the brackets, so the pin is mapped, not
    # looked up by name.
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${eco_prefix}_hold_$delay_cells -net_name ${eco_prefix}_hold_net_$delay_cells
    # insert_buffer may add a number to the names given, so the new cell is
    # found as the driver of the endpoint's net.
    set cell_name [[[[$iterm getNet] getFirstOutput] getInst] getName]
    lappend inserted [list $cell_name $name]
    incr delay_cells
  }
  if {$delay_cells} {
    estimate_parasitics -placement
    foreach corner $corners {
      set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
      read_spef {*}$scope $out/$eco_spef.spef
    }
  }
  set db [ord::get_db]
  set removed {}
  set steps 0
  foreach item $inserted {
    lassign $item cell_name name
    set cell [$block findInst $cell_name]
    if {[get_property [get_pins $name] slack_max] < 0} {
      lappend removed $cell_name
      continue
    }
    for {set step 1} {$step < [llength $ladder]} {incr step} {
      if {[get_property [get_pins $name] slack_min] >= 0} break
      set previous [$cell getMaster]
      $cell swapMaster [$db findMaster [lindex $ladder $step]]
      if {[get_property [get_pins $name] slack_max] < 0} {
        $cell swapMaster $previous
        break
      }
      incr steps
    }
  }
  # Taken out by hand: remove_buffers with a name that matches nothing
  # strips every buffer of the design.
  foreach cell_name $removed {
    set cell [$block findInst $cell_name]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $cell} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  puts "eco_repair: per-endpoint delay cells: [llength $endpoints] endpoints left, $skipped under\
    the setup guard of $guard ps, $delay_cells inserted, $steps steps up the ladder,\
    [llength $removed] taken out for setup"
  set delay_cells [expr {$delay_cells - [llength $removed]}]
  foreach corner $corners {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
    set hold [format %.1f [get_property $path slack]]
    set path [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1] 0]
    puts "eco_repair: after the delay cells, $corner setup [format %.1f [get_property $path slack]] ps, hold $hold ps"
  }
  set_flow_dont_use
}
puts "eco_repair: $delay_cells delay cells on endpoints that hold repair left"

# Legalization
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists footprint($name)]
      && $footprint($name) eq "[$master getWidth] [$master getHeight]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco_repair: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free or fixed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net whose pins changed or moved loses its wires.
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rewired
  }
}
# With ECO_REWIRE_NEIGHBOURS = 1 (the top), the nets of the cells beside
# each new or moved cell lose their wires too. T28's first routing of this
# stage stopped in its third pass with DRT-1231 (a pin without an access
# point) on the scan input of an ingress register beside the new delay
# cells, a net that the edits had not touched. The bank leaves them: in B25
# this rerouted 804 nets beside 1,178 changed cells, some came back longer,
# and setup at SS went from +0.3 ps in the session to -85.5 ps routed.
set bin [ord::microns_to_dbu 5.0]
set margin [ord::microns_to_dbu 1.0]
set near [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)] && $place_before($name) eq [$inst getLocation]} continue
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $margin) / $bin}]} {$bx <= ([$box xMax] + $margin) / $bin} {incr bx} {
    for {set by [expr {([$box yMin] - $margin) / $bin}]} {$by <= ([$box yMax] + $margin) / $bin} {incr by} {
      dict lappend near "$bx $by" [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}
set neighbours 0
foreach inst [expr {$::env(ECO_REWIRE_NEIGHBOURS) eq "1" ? [$block getInsts] : {}}] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
  if {![dict exists $near $key]} continue
  set beside 0
  foreach area [dict get $near $key] {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set beside 1
      break
    }
  }
  if {!$beside} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rewired
    incr neighbours
  }
}
puts "eco_repair: $rewired nets to route again, $neighbours of them on cells beside a new or moved cell"

# Second round: the first round's router leftovers (eco_repair_drc.rpt)
# lose the wires of their nets and of every net of a cell within 1 um of
# one, so that the router takes them again from their guides.
if {$eco_round} {
  set boxes {}
  set named 0
  foreach leftover [read_route_leftovers $out/${eco_input}_drc.rpt] {
    lassign $leftover box nets
    lassign $box x0 y0 x1 y1
    lappend boxes [lmap value [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]] {ord::microns_to_dbu $value}]
    foreach name $nets {
      incr named [drop_wires [$block findNet $name]]
    }
  }
  set beside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr beside
      }
      break
    }
  }
  puts "eco_repair: [llength $boxes] leftovers of the first round, $named of their nets and $beside nets of cells beside them to route again"
}

# Global route of those nets, and the guides of every net for the next session
global_route -end_incremental -allow_congestion
write_db $out/$eco_grt.odb
