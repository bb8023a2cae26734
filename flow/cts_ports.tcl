# Port registers' clock arrival
# Port budgets count from the registers' mean arrival, so a port register that
# the tree clocks early or late eats into its port's setup or hold. Each clock
# gate or ungated leaf buffer above port registers is moved toward the mean at
# every corner, by delay buffers in front of it or by a feed from an earlier
# net of the ungated tree, and measured again.
if {![info exists ::env(PORT_CLOCK_TUNING)] || $::env(PORT_CLOCK_TUNING) ne "1"} {
  return
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"}]
}

# The clock gate above a register, or for an ungated register its leaf buffer.
# Buffers behind a gate carry the gated clock, so they move only with it.
proc clock_unit {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  set leaf [$output getInst]
  set driver $leaf
  while {1} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set output [[[$driver findITerm A] getNet] getFirstOutput]
    if {$output eq "NULL"} {
      return $leaf
    }
    set driver [$output getInst]
  }
}

proc clock_unit_input {unit} {
  return [$unit findITerm [expr {[string match ICG* [[$unit getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_unit_output {unit} {
  return [[$unit findITerm [expr {[string match ICG* [[$unit getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

# Registers below a clock net, and whether a macro clock pin hangs below it.
# Dummy loads of the tree have no output net and are passed over.
proc clock_unit_sinks {net} {
  set registers {}
  set macro 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro 1
    } elseif {[is_register $inst]} {
      lappend registers [$inst getName]
    } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set output [clock_unit_output $inst]
      if {$output eq "NULL"} continue
      lassign [clock_unit_sinks $output] below below_macro
      lappend registers {*}$below
      set macro [expr {$macro || $below_macro}]
    }
  }
  return [list $registers $macro]
}

proc add_clock_buffer {master location} {
  upvar #0 port_buffer count block block
  set buffer [odb::dbInst_create $block $master clkbuf_port_$count]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_port_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  incr count
  return $buffer
}

proc remove_clock_buffer {buffer} {
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  if {$net ne "NULL" && [$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

# Clock arrival of every register in ps, by corner
proc register_arrivals {corners} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[clock_sink_kind $pin] ne "registers"} continue
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    foreach corner $corners {
      set arrival [clock_pin_arrival $pin $corner]
      if {$arrival eq ""} {
        error "cts: no clock arrival at [get_full_name $pin] at $corner"
      }
      dict set arrivals $name $corner [expr {$arrival * 1e12}]
    }
  }
  return $arrivals
}

proc pin_arrival {name corner} {
  set arrival [clock_pin_arrival [get_pins $name] $corner]
  if {$arrival eq ""} {
    error "cts: no clock arrival at $name at $corner"
  }
  return [expr {$arrival * 1e12}]
}

# A register's distance from the mean is its worse corner's.
proc mean_distance {offsets} {
  set worst 0.0
  foreach offset $offsets {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

# Registers on port paths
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
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -flat -only_cells -endpoints_only] \
  [get_fanin -to $data_outputs -flat -only_cells -startpoints_only]] {
  set inst [sta::sta_to_db_inst $cell]
  if {[is_register $inst]} {
    dict set port_registers [$inst getName] 1
  }
}

# Port registers on a net that also feeds buffers or gates of the tree get
# a leaf buffer of their own, so that they can move without the branch.
# Dummy loads of the tree drive nothing and are no branch.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffer 0
set split_nets {}
foreach name [dict keys $port_registers] {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {[dict exists $split_nets [$net getName]]} continue
  dict set split_nets [$net getName] 0
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend registers $iterm
    } elseif {[[$inst getMaster] isBlock] || [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      incr branches
    }
  }
  if {!$branches} continue
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  set buffer [add_clock_buffer $delay_master [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]]
  [$buffer findITerm A] connect $net
  foreach iterm $registers {
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  dict set split_nets [$net getName] [llength $registers]
  puts "cts: [llength $registers] registers on [$net getName] moved behind [$buffer getName], away from the branches below it"
}

# Units
set units {}
foreach name [dict keys $port_registers] {
  set unit [clock_unit [[[$block findInst $name] findITerm CLK] getNet]]
  if {$unit ne ""} {
    dict set units [$unit getName] $unit
  }
}
set unit_outputs {}
set unit_registers {}
dict for {name unit} $units {
  dict set unit_outputs [[clock_unit_output $unit] getName] 1
  lassign [clock_unit_sinks [clock_unit_output $unit]] registers macro
  if {$macro} {
    puts "cts: $name left as it is because a macro clock pin hangs below it"
    dict unset units $name
    continue
  }
  dict set unit_registers $name $registers
}
puts "cts: [dict size $port_registers] port registers below [dict size $units] clock gates and leaf buffers"

# Delay of a BUFx4 in front of a gate or leaf buffer, and of a feed from an
# earlier net: a BUFx8 beside the source pin that drives the wire to the
# unit. Both were fitted to the moves of a first trial on T20's placement
# (24 to 29 ps per buffer at SS, 14 to 17 ps at FF). A leaf buffer fed anew
# often lands 10 to 30 ps earlier than the fit, because its input slew
# improves, and the next round takes that back with delay buffers.
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set delay_step {SS 25.0 FF 14.5}
set feed_delay {SS 26.0 FF 14.0}
set feed_per_um {SS 0.38 FF 0.30}
set delays {}
set feeds {}
set feeds_from {}

# Rounds
# The target is the mean of the registers without a port path. About half of
# the top's registers are port registers, so the mean of all follows them as
# they move, and ends where the others are once they are all on it.
# A unit moves when its port registers' mean lies more than 10 ps from the
# target at some corner and the move gains at least 5 ps there. The
# registers without a port path below the same unit move with it, so a move
# that puts them further from the mean, in sum, than it brings the port
# registers nearer is left out. A unit is fed anew once at most, so that a
# feed that lands early is corrected by delay buffers rather than by another
# feed.
set moved {}
set before ""
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set arrivals [register_arrivals $corners]
  if {$before eq ""} {
    set before $arrivals
  }
  foreach corner $corners {
    set total 0.0
    set other_count 0
    set others_total 0.0
    dict for {name times} $arrivals {
      set total [expr {$total + [dict get $times $corner]}]
      if {![dict exists $port_registers $name]} {
        set others_total [expr {$others_total + [dict get $times $corner]}]
        incr other_count
      }
    }
    set all_mean($corner) [expr {$total / [dict size $arrivals]}]
    set mean($corner) [expr {$others_total / $other_count}]
  }
  set offsets {}
  dict for {name times} $arrivals {
    set values {}
    foreach corner $corners {
      lappend values [expr {[dict get $times $corner] - $mean($corner)}]
    }
    dict set offsets $name $values
  }

  # Port registers against the mean of all
  set line "cts: port registers, round $round:"
  foreach corner $corners {
    set values {}
    foreach name [dict keys $port_registers] {
      lappend values [expr {[dict get $arrivals $name $corner] - $all_mean($corner)}]
    }
    set values [lsort -real $values]
    set outside 0
    foreach value $values {
      if {abs($value) > 30.0} {
        incr outside
      }
    }
    append line [format " %s mean %.1f ps (others %.1f), %+.1f to %+.1f, %d beyond 30 ps;" $corner \
      $all_mean($corner) $mean($corner) [lindex $values 0] [lindex $values end] $outside]
  }
  puts [string trimright $line ";"]
  if {$round == 4} break

  # Sources: pins of the ungated tree, other than the units' own nets
  set sources {}
  foreach net [lrange $ungated 1 end] {
    if {[dict exists $unit_outputs [$net getName]]} continue
    set pins {}
    set output [$net getFirstOutput]
    if {$output ne "NULL"} {
      lappend pins [[$output getInst] getName]/[[$output getMTerm] getName] [[$output getInst] getLocation]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      if {[[$iterm getMTerm] getName] ni {A CLK} || [is_register [$iterm getInst]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $x $y]
    }
    foreach {pin location} $pins {
      if {[string first {[} $pin] >= 0} continue
      set times {}
      foreach corner $corners {
        lappend times [pin_arrival $pin $corner]
      }
      lappend sources [list $net $location $times]
    }
  }

  set count 0
  dict for {name unit} $units {
    set registers [dict get $unit_registers $name]
    set ports {}
    set others {}
    foreach register $registers {
      if {[dict exists $port_registers $register]} {
        lappend ports $register
      } else {
        lappend others $register
      }
    }
    set port_offsets [lrepeat [llength $corners] 0.0]
    foreach register $ports {
      set port_offsets [lmap total $port_offsets offset [dict get $offsets $register] {
        expr {$total + $offset / [llength $ports]}
      }]
    }
    set distance [mean_distance $port_offsets]
    if {$distance <= 10.0} continue

    # Options: buffers added or taken out in front of the unit, or a new feed
    set options {}
    set present [expr {[dict exists $delays $name] ? [llength [dict get $delays $name]] : 0}]
    for {set step [expr {-$present}]} {$step <= 6} {incr step} {
      if {$step == 0} continue
      set shift {}
      foreach corner $corners {
        lappend shift [expr {$step * [dict get $delay_step $corner]}]
      }
      lappend options [list delay $step $shift]
    }
    set input [clock_unit_input $unit]
    set input_times {}
    foreach corner $corners {
      lappend input_times [pin_arrival [$unit getName]/[[$input getMTerm] getName] $corner]
    }
    lassign [$unit getLocation] unit_x unit_y
    foreach source [expr {[dict exists $feeds $name] ? {} : $sources}] {
      lassign $source net location times
      # Each feed loads its source net, so a net feeds two units at most.
      if {[dict exists $feeds_from [$net getName]] && [dict get $feeds_from [$net getName]] >= 2} continue
      set length [ord::dbu_to_microns [expr {abs([lindex $location 0] - $unit_x) + abs([lindex $location 1] - $unit_y)}]]
      if {$length > 120.0 || $net eq [$input getNet]} continue
      set shift {}
      foreach corner $corners time $times input_time $input_times {
        lappend shift [expr {$time + [dict get $feed_delay $corner] + [dict get $feed_per_um $corner] * $length - $input_time}]
      }
      # A feed from an earlier net lands the unit early by the shift, so only
      # a shift that is negative at every corner is taken.
      if {[tcl::mathfunc::max {*}$shift] >= 0.0} continue
      lappend options [list feed $source $shift]
    }

    set best ""
    foreach option $options {
      set predicted {}
      foreach offset $port_offsets change [lindex $option 2] {
        lappend predicted [expr {$offset + $change}]
      }
      set cost [mean_distance $predicted]
      if {$best eq "" || $cost < $best_cost} {
        set best $option
        set best_cost $cost
      }
    }
    if {$best eq "" || $distance - $best_cost < 5.0} continue

    # Registers without a port path
    set gain 0.0
    foreach register $ports {
      set old [dict get $offsets $register]
      set new {}
      foreach offset $old change [lindex $best 2] {
        lappend new [expr {$offset + $change}]
      }
      set gain [expr {$gain + [mean_distance $old] - [mean_distance $new]}]
    }
    set loss 0.0
    foreach register $others {
      set old [dict get $offsets $register]
      set new {}
      foreach offset $old change [lindex $best 2] {
        lappend new [expr {$offset + $change}]
      }
      set loss [expr {$loss + max(0.0, [mean_distance $new] - [mean_distance $old])}]
    }
    if {$gain <= 0.0} continue
    if {$loss > $gain} {
      puts [format "cts: %s kept, its %d other registers would lose %.0f ps against %.0f ps gained" \
        $name [llength $others] $loss $gain]
      continue
    }

    # Move
    lassign $best kind detail shift
    if {$kind eq "delay" && $detail > 0} {
      for {set index 0} {$index < $detail} {incr index} {
        set buffer [add_clock_buffer $delay_master [$unit getLocation]]
        set upstream [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $upstream
        $input connect [[$buffer findITerm Y] getNet]
        dict lappend delays $name $buffer
      }
      set action "[expr {$detail}] delay buffers added"
    } elseif {$kind eq "delay"} {
      for {set index 0} {$index < -$detail} {incr index} {
        set buffer [lindex [dict get $delays $name] end]
        dict set delays $name [lrange [dict get $delays $name] 0 end-1]
        set upstream [[$buffer findITerm A] getNet]
        $input disconnect
        remove_clock_buffer $buffer
        $input connect $upstream
      }
      set action "[expr {-$detail}] delay buffers taken out"
    } else {
      lassign $detail source_net location
      if {[dict exists $delays $name]} {
        foreach buffer [lreverse [dict get $delays $name]] {
          set upstream [[$buffer findITerm A] getNet]
          $input disconnect
          remove_clock_buffer $buffer
          $input connect $upstream
        }
        dict unset delays $name
      }
      set feed [add_clock_buffer $feed_master $location]
      [$feed findITerm A] connect $source_net
      $input disconnect
      $input connect [[$feed findITerm Y] getNet]
      dict set feeds $name $feed
      dict incr feeds_from [$source_net getName]
      set action "fed from [$source_net getName]"
    }
    set text ""
    foreach corner $corners offset $port_offsets change $shift {
      append text [format " %s %+.1f ps (predicted %+.1f)," $corner $offset [expr {$offset + $change}]]
    }
    puts "cts: $name, [llength $ports] port and [llength $others] other registers,[string trimright $text ,]: $action"
    dict set moved $name 1
    incr count
  }
  if {!$count} break
}

# Registers without a port path that moved
set shifted 0
set worst 0.0
dict for {name unit} $moved {
  foreach register [dict get $unit_registers $name] {
    if {[dict exists $port_registers $register]} continue
    incr shifted
    foreach corner $corners {
      set change [expr {[dict get $arrivals $register $corner] - [dict get $before $register $corner]}]
      set worst [expr {max($worst, abs($change))}]
    }
  }
}
puts [format "cts: %d clock gates and leaf buffers moved, %d delay buffers and %d feeds;\
  %d registers without a port path moved with them, by up to %.1f ps" [dict size $moved] \
  [tcl::mathop::+ 0 {*}[lmap {name list} $delays {llength $list}]] [dict size $feeds] $shifted $worst]
