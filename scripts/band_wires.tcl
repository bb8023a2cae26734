# Wires along the bank's logic band, counted on a placed database
#   ODB=build/l2c_bank/place.odb openroad -exit scripts/band_wires.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

# Logical nets
# Buffers, inverters and hold cells that placement and repair added split one
# wire into several nets, so nets joined by such a cell count as one.
proc root {net} {
  while {$::parent($net) ne $net} {
    set ::parent($net) $::parent($::parent($net))
    set net $::parent($net)
  }
  return $net
}

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [$net getName]
  set parent($name) $name
  lappend signal_nets $net
}

foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists parent([$net getName])]} {
      lappend ends [$net getName]
    }
  }
  if {[llength $ends] == 2} {
    set a [root [lindex $ends 0]]
    set b [root [lindex $ends 1]]
    if {$a ne $b} {
      set parent($a) $b
    }
  }
}

# Pin spans
# A pin's place is its instance's center, or the bounding box of a port or
# an SRAM pin.
foreach net $signal_nets {
  set group [root [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} pin
      set kind($group) "[$master getName] $pin"
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs($group) $x
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs($group) [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  # Named by an SRAM pin, else by a net name that synthesis or repair did
  # not make up, else by the nearest register that synthesis kept a name
  # for, driver first
  if {[info exists kind($group)]} {
    continue
  }
  if {![regexp {^(net\d+|_\d+_|split\d+|wire\d+)$} [$net getName]]} {
    regsub -all {\[\d+\]} [string map {\\ {}} [$net getName]] {} kind($group)
  } else {
    foreach iterm [concat [$net getFirstOutput] [$net getITerms]] {
      if {$iterm eq "NULL"} {
        continue
      }
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      if {[regsub {\$_.*$} $name {} name]} {
        regsub -all {\[\d+\]} $name {} name
        set driven($group) "[expr {[$iterm isOutputSignal] ? {from} : {to}}] $name"
        break
      }
    }
  }
}

proc name_of {group} {
  if {[info exists ::kind($group)]} {
    return $::kind($group)
  }
  if {[info exists ::driven($group)]} {
    return $::driven($group)
  }
  return other
}

# Spans and cuts
set long 0
set cuts {}
for {set i 1} {$i < 8} {incr i} {
  lappend cuts [expr {$width * $i / 8.0}]
}
foreach cut $cuts {
  set crossing($cut) 0
  set across($cut) {}
}
set total_span 0.0
set spans {}
foreach group [array names xs] {
  set sorted [lsort -integer $xs($group)]
  set low [ord::dbu_to_microns [lindex $sorted 0]]
  set high [ord::dbu_to_microns [lindex $sorted end]]
  set name [name_of $group]
  set total_span [expr {$total_span + $high - $low}]
  if {![dict exists $spans $name]} {
    dict set spans $name 0.0
  }
  dict set spans $name [expr {[dict get $spans $name] + $high - $low}]
  if {$high - $low > $width / 2} {
    incr long
    dict incr buses $name
  }
  foreach cut $cuts {
    if {$low < $cut && $high > $cut} {
      incr crossing($cut)
      dict incr across($cut) $name
    }
  }
}

puts "band wires: [array size xs] logical nets, $long span more than [format %.1f [expr {$width / 2}]] um"
puts [format "band wires: pin spans along the band add up to %.1f mm" [expr {$total_span / 1000}]]
foreach {name span} [lrange [lsort -stride 2 -index 1 -real -decreasing $spans] 0 23] {
  puts [format "band wires: %7.2f mm  %s" [expr {$span / 1000}] $name]
}
foreach cut $cuts {
  puts [format "band wires: cut at %6.1f um crossed by %5d nets" $cut $crossing($cut)]
}
foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $buses] {
  puts [format "band wires: %5d  %s" $count $bus]
}
foreach cut $cuts {
  puts [format "band wires: at %.1f um:" $cut]
  foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $across($cut)] {
    if {$count >= 8} {
      puts [format "band wires: %5d  %s" $count $bus]
    }
  }
}
