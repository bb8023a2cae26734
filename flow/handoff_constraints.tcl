# Constraints of one mode for the hand-off, resolved against the routed level,
# and in the functional mode the clock arrival at the port registers
source $::env(FLOW_DIR)/common.tcl
load_design $out/final.odb
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scope $out/final.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds in the routed tree. write_sdc names that register's
# clock pin, so the written file needs neither the budget file nor the
# sign-off's arrival procedures.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set mode $::env(MODE)
write_sdc -no_timestamp $::env(VIEW_DIR)/${design}_$mode.sdc
if {$mode ne "func"} {
  exit
}

# Port registers
# Registers that take data from an input port or drive an output port,
# through logic, with the scan ports left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend outputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  lappend port_cells [get_cells -of_objects $pin]
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_ports -quiet [get_full_name $pin]] eq ""} {
    lappend port_cells [get_cells -of_objects $pin]
  }
}
set port_clocks {}
foreach cell [lsort -unique $port_cells] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin ne "" && [string match *DF* [get_property $cell ref_name]]} {
    dict set port_clocks [get_full_name $clock_pin] $clock_pin
  }
}

# Insertion and skew at each corner
source scripts/clock_report.tcl
set report [open $::env(VIEW_DIR)/${design}_clock.txt w]
puts $report "$design late clock arrival at the registers, with the SDC's derates and extracted parasitics (ps)"
report_clock_sinks $report $corners
foreach corner $corners {
  set values {}
  foreach pin [dict values $port_clocks] {
    set arrival [clock_pin_arrival $pin $corner]
    if {$arrival eq ""} {
      error "handoff: no clock arrival at [get_full_name $pin] at $corner"
    }
    lappend values [expr {$arrival * 1e12}]
  }
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set reference [register_mean_arrival $corner]
  set farthest [tcl::mathfunc::max [expr {$reference - [lindex $values 0]}] [expr {[lindex $values end] - $reference}]]
  puts $report [format "%-3s %-12s %6d sinks  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %6.1f ps  farthest from the registers' mean %6.1f ps" \
    $corner "port registers" $count [lindex $values 0] $mean [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}] $farthest]
}
close $report
