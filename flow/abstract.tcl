# Timing view of the bank at one corner, and its abstract LEF
source $::env(FLOW_DIR)/common.tcl
load_design $out/$::env(VIEW_SOURCE).odb

# The view leaves out the clock port's driver, which write_timing_model would
# count into every arc, and the derates, which the top applies to the whole
# bank instance.
# A view of the placed bank has an ideal clock; one of the bank after its
# clock tree (cts) has the tree with estimated wires, and the final one has
# the tree with extracted parasitics.
set ::timing_view 1
# A routed stage's view reads that stage's extracted parasitics, so the top
# can start its tree on the routed bank while the bank's repair stage runs.
# The threshold-voltage ECO keeps the routed wires.
set ::clock_tree_built [expr {$::env(VIEW_SOURCE) ne "place"}]
set view_spef [dict create final final eco route eco_repair eco_repair eco_round eco_round eco_clean eco_clean]
set routed [dict exists $view_spef $::env(VIEW_SOURCE)]
if {$routed} {
  read_spef $out/[dict get $view_spef $::env(VIEW_SOURCE)].spef
}
read_sdc $::env(SDC_FUNC)
unset_timing_derate
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {!$routed} {
  estimate_parasitics -placement
}
# The hand-off writes its views into a folder of its own (VIEW_DIR).
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $out}]
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
