# Final database, netlist and parasitics, with the routed timing
source $::env(FLOW_DIR)/common.tcl
load_design $out/$::env(FINAL_SOURCE).odb

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/final.v

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scope $out/final.spef
}

# Routed timing in the functional mode, as sign-off reads it
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
proc worst_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "final: no $delay path at $corner"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
set report [open $out/final_report.txt w]
foreach corner $corners {
  puts $report "$corner worst setup slack (ps)  [worst_slack $corner max]"
  puts $report "$corner worst hold slack (ps)  [worst_slack $corner min]"
}
source scripts/clock_report.tcl
report_clock_sinks $report $corners
close $report
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout}
  report_checks -path_delay min -corner $corner -group_path_count 3
}
report_clock_skew -setup
report_clock_skew -hold
