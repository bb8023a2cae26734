# Flat timing of l2c with its four banks, one corner and one mode per session
# Run by scripts/flat_sta.sh, which sets the FLAT_* variables.

proc fail {message} {
  set line "FAIL flat timing $::mode $::corner: $message"
  puts $line
  if {[info exists ::report]} {
    set channel [open $::report a]
    puts $channel $line
    close $channel
  }
  exit 1
}

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "?"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]
foreach name {FLAT_MODE FLAT_CORNER FLAT_REPORT FLAT_SDC FLAT_TOP_NETLIST FLAT_BANK_NETLIST
              FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_UNANNOTATED_MAX PLATFORM_DIR VT_LIST} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set report $::env(FLAT_REPORT)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

proc readable {file} {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

# Cell libraries
# The kit prints a warning for every timing group on an output pin.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
set libdir $::env(PLATFORM_DIR)/lib/NLDM
set vt_name {L LVT R RVT SL SLVT}
set libraries {}
foreach vt $::env(VT_LIST) {
  if {![dict exists $vt_name $vt]} {
    fail "VT_LIST names $vt, which is not a threshold voltage of the kit"
  }
  set name [dict get $vt_name $vt]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set pattern asap7sc7p5t_${group}_${name}_${corner}_nldm_2*.lib*
    set found [lsort [glob -nocomplain -directory $libdir $pattern]]
    if {![llength $found]} {
      fail "cannot read $libdir/$pattern: no such file"
    }
    lappend libraries [lindex $found end]
  }
}

# The SRAMs have one typical view, which serves every corner.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64} {
  lappend libraries $libdir/$macro.lib
}
foreach library $libraries {
  readable $library
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}

# OpenROAD links into its database, which needs the physical views.
set in_openroad [expr {[info commands ord::get_db] ne ""}]
if {$in_openroad} {
  set lefdir $::env(PLATFORM_DIR)/lef
  set lefs [list $lefdir/asap7_tech_1x_201209.lef]
  foreach vt $::env(VT_LIST) {
    lappend lefs $lefdir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64} {
    lappend lefs $lefdir/$macro.lef
  }
  foreach lef $lefs {
    readable $lef
    if {[catch {read_lef $lef} message]} {
      fail "cannot read $lef: $message"
    }
  }
}

# Netlists
# The bank is linked from its netlist, not from its timing view, so that
# paths run through its cells.
foreach netlist [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST)] {
  readable $netlist
  if {[catch {read_verilog $netlist} message]} {
    fail "cannot read $netlist: $message"
  }
}
# OpenROAD flattens the design on link unless told to keep the hierarchy.
set link_options [expr {$in_openroad ? "-hier" : ""}]
if {[catch {link_design {*}$link_options l2c} message]} {
  fail "link of l2c failed: $message"
}
# OpenROAD names each copy's module apart, such as l2c_bank_u_bank1.
foreach bank $banks {
  set instance [get_cells -quiet $bank]
  if {$instance eq "" || ![string match l2c_bank* [get_property $instance ref_name]]
      || ![get_property $instance is_hierarchical]} {
    fail "$bank is not linked to the netlist of l2c_bank in $::env(FLAT_BANK_NETLIST)"
  }
}

# A cell without Liberty is linked as a black box and cuts every path
# through it. Only cells without pins (tap cells) may be left that way.
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  if {[get_property $instance liberty_cell] in {NULL {}} && [llength [get_pins -quiet -of_objects $instance]]} {
    lappend black_boxes "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $black_boxes]} {
  fail "link left [llength $black_boxes] instances without Liberty, such as [lrange $black_boxes 0 4]"
}

# Parasitics
proc read_parasitics {} {
  readable $::env(FLAT_TOP_SPEF)
  readable $::env(FLAT_BANK_SPEF)
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    fail "cannot read $::env(FLAT_TOP_SPEF): $message"
  }
  foreach bank $::banks {
    if {[catch {read_spef -path $bank $::env(FLAT_BANK_SPEF)} message]} {
      fail "cannot read $::env(FLAT_BANK_SPEF) for $bank: $message"
    }
  }
}
read_parasitics

# Every driver of a net with a load must be annotated. Inputs that nothing
# reads (addr[3:0] of each core, the top's scan_in before stitching) have
# nets without loads and no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated listed partial]} {
  fail "report_parasitic_annotation printed no count: $annotation"
}
set loaded {}
foreach driver [split [string trim $listed] "\n"] {
  set driver [string trim $driver]
  if {$driver eq ""} {
    continue
  }
  if {[get_ports -quiet $driver] ne ""} {
    set nets [get_nets -quiet $driver]
  } else {
    set nets [get_nets -quiet -of_objects [get_pins $driver]]
  }
  foreach net $nets {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $driver
    }
  }
  if {[llength $loaded] > $::env(FLAT_UNANNOTATED_MAX)} {
    break
  }
}
if {[llength $loaded] + $partial > $::env(FLAT_UNANNOTATED_MAX)} {
  fail "$unannotated drivers without parasitics and $partial partly annotated, from $::env(FLAT_TOP_SPEF)\
    and $::env(FLAT_BANK_SPEF), where at most $::env(FLAT_UNANNOTATED_MAX) may have loads. With loads: [lrange $loaded 0 4]"
}

# Constraints
# The SDC's port budgets count from the mean clock arrival, which needs the
# built tree and the parasitics. A stand-in without a tree sets FLAT_CLOCK to
# ideal.
set propagated [expr {![info exists ::env(FLAT_CLOCK)] || $::env(FLAT_CLOCK) ne "ideal"}]
set ::clock_tree_built $propagated
readable $::env(FLAT_SDC)
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "cannot read $::env(FLAT_SDC): $message"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# The bank's SRAMs have only a typical view, so they get 10% instead of 5%,
# as in the bank's own constraints. The top's SDC derates only its buffer
# SRAMs.
set bank_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $bank_srams
set_timing_derate -late -cell_delay 1.10 $bank_srams

# The SDC's set_load reaches a net's reduced model only when its parasitics
# are read again. Timing is brought up to date first, because OpenSTA adds
# the wire capacitance of a SPEF read with -path to the earlier reading
# instead of replacing it when no timing was found in between.
sta::find_timing -full_update
read_parasitics

# Reports
set channel [open $report a]
puts $channel "Flat timing of l2c, mode $mode, corner $corner"
puts $channel "  netlists: $::env(FLAT_TOP_NETLIST), $::env(FLAT_BANK_NETLIST) as [join $banks {, }]"
puts $channel "  parasitics: $::env(FLAT_TOP_SPEF), $::env(FLAT_BANK_SPEF) for each bank"
puts $channel "  drivers without parasitics: $unannotated ([llength $loaded] with loads), partly annotated: $partial"
puts $channel "  constraints: $::env(FLAT_SDC), clock [expr {$propagated ? "propagated" : "ideal"}]"
close $channel

set summary "flat $mode $corner"
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $check path"
  }
  set slack [get_property [lindex $ends 0] slack]
  append summary [format " %s %.1f ps" $check $slack]

  set channel [open $report a]
  puts $channel [format "\nWorst %s slack, mode %s, corner %s: %.1f ps" $check $mode $corner $slack]
  close $channel
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $report
}
puts $summary
set channel [open $report a]
puts $channel "\n$summary\n"
close $channel
