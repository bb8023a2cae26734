# Clock insertion delay and skew at this level's sinks, by kind of sink
# Sourced in a timing session with propagated clocks. Writes to the channel
# $clock_report. Latency is the clock's rising-edge arrival at each clock pin,
# late at every corner loaded; a sink that has no arrival is an error.

proc clock_pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    # The path's tag names its corner second.
    if {[lindex [$path tag] 1] ne $corner} continue
    set arrival [$path arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc register_mean_arrival {corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[clock_sink_kind $pin] ne "registers"} continue
    set arrival [clock_pin_arrival $pin $corner]
    if {$arrival eq ""} {
      error "clock report: no clock arrival at [get_full_name $pin] at $corner"
    }
    set total [expr {$total + $arrival * 1e12}]
    incr count
  }
  if {!$count} {
    error "clock report: no register at $corner"
  }
  return [expr {$total / $count}]
}

proc clock_sink_kind {pin} {
  set name [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $name]} {
    return "clock gates"
  }
  if {[string match fake* $name] || $name eq "l2c_bank"} {
    return "macros"
  }
  return "registers"
}

proc report_clock_sinks {channel corners} {
  # Arrivals exist once the timer has run.
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    dict lappend sinks [clock_sink_kind $pin] $pin
  }
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    dict lappend sinks "clock gates" [get_pins [get_full_name $cell]/CLK]
  }
  foreach corner $corners {
    dict for {kind pins} $sinks {
      set values {}
      foreach pin $pins {
        set arrival [clock_pin_arrival $pin $corner]
        if {$arrival eq ""} {
          error "clock report: no clock arrival at [get_full_name $pin] at $corner"
        }
        lappend values [expr {$arrival * 1e12}]
      }
      set values [lsort -real $values]
      set count [llength $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
      set low [lindex $values [expr {int(0.02 * ($count - 1))}]]
      set high [lindex $values [expr {int(0.98 * ($count - 1))}]]
      puts $channel [format "%-3s %-12s %6d sinks  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %6.1f ps (2%%-98%% %6.1f)" \
        $corner $kind $count [lindex $values 0] $mean [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] [expr {$high - $low}]]
    }
  }
}
