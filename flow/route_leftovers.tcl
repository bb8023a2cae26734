# The detailed router's leftovers and its runs on a routed database, shared by
# the repair stage (flow/eco_repair.tcl, flow/eco_route.tcl) and the cleanup
# stage (flow/route_cleanup.tcl)

# Leftovers of a router report (-output_drc): a list of {box nets}, the box
# as {x0 y0 x1 y1} in microns and the nets as the report names them, with
# the database's escaped brackets. A missing report or an entry of another
# form is an error.
proc read_route_leftovers {path} {
  set report [open $path]
  set text [read $report]
  close $report
  # Each leftover is three lines: its type, its sources and its box.
  set entries [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $text]
  if {[llength $entries] != [regexp -all {violation type:} $text]} {
    error "route leftovers: $path has entries of another form"
  }
  set leftovers {}
  foreach entry $entries {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $entry -> x0 y0 x1 y1]} {
      error "route leftovers: unparsed leftover in $path: $entry"
    }
    set nets [lmap name [regexp -all -inline {net:\S+} $entry] {string range $name 4 end}]
    lappend leftovers [list [list $x0 $y0 $x1 $y1] $nets]
  }
  return $leftovers
}

# Removes the wires of a net, unless it is special or has none; returns 1
# when it had wires.
proc drop_wires {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# Detailed route of the nets without wires, the others kept as routed, with
# the leftovers written to drc_report. ROUTE_END_ITER, where set, ends the
# router after that pass. A pin without an access point (DRT-1231) on a net
# that was not touched stops the router (B27, on the scan enable of a
# register beside a resized cell). The nets of that pin's cell then lose
# their wires and the route starts again, at most five times. The pin's name
# is read from the session's log.
proc route_again {drc_report log_path} {
  set block [ord::get_db_block]
  set passes {}
  if {$::env(ROUTE_END_ITER) ne ""} {
    set passes [list -droute_end_iter $::env(ROUTE_END_ITER)]
  }
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 {*}$passes} message]} break
    if {$attempt >= 5 || ![regexp {DRT-1231} $message]} {
      error "route: $message"
    }
    # The error's text names only the message; its pin is in the log.
    set log [open $log_path]
    set pins [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} [read $log]]
    close $log
    if {![llength $pins] || ![regexp {Pin (\S+) does} [lindex $pins end] -> pin_name]} {
      error "route: DRT-1231 without a pin name in $log_path"
    }
    # The database's names keep the escaped brackets that the router prints.
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "route: DRT-1231 on $pin_name, whose cell is not found"
    }
    set count 0
    foreach iterm [$inst getITerms] {
      incr count [drop_wires [$iterm getNet]]
    }
    puts "route: DRT-1231 on $pin_name: $count nets of its cell lose their wires, route again"
  }
}
