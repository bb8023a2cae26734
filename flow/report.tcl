# Placement reports: slack, utilization, threshold voltages and cells
estimate_parasitics -placement
set report [open $out/place_report.txt w]

# Slack
proc worst_path {label args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return "$label  no path"
  }
  set path [lindex $paths 0]
  return "$label  [format %.1f [get_property $path slack]] ps\
    ([get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]])"
}

proc cells_named {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

puts $report "worst setup slack before timing repair (ps)  [format %.1f $setup_before_repair]"
puts $report "worst setup slack (ps)  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "total negative slack (ps)  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "worst hold slack (ps)  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
if {$design eq "l2c_bank"} {
  set srams [get_cells -filter "ref_name =~ fakeram*" *]
  puts $report [worst_path "  SRAM read to register" -from $srams -to [all_registers -data_pins]]
  puts $report [worst_path "  register to SRAM" -from [all_registers -clock_pins] -to $srams]
} else {
  set ingress [cells_named "*u_ingress*"]
  set grants [cells_named "*u_arbiter.grant_q*"]
  puts $report [worst_path "  ingress to grant" -from $ingress -to $grants]
  set banks [get_cells -filter "ref_name == l2c_bank" *]
  puts $report [worst_path "  into the banks" -to $banks]
  puts $report [worst_path "  out of the banks" -from $banks]
}
puts $report [worst_path "  register to register" -from [all_registers -clock_pins] -to [all_registers -data_pins]]
puts $report [worst_path "  from inputs" -from [all_inputs -no_clocks]]
puts $report [worst_path "  to outputs" -to [all_outputs]]

# Utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  dict incr counts [$master getName]
}
puts $report "core area (um2)  [format %.1f $core_area]"
puts $report "macro area (um2)  [format %.1f $macro_area]"
puts $report "cell area, taps included (um2)  [format %.1f $cell_area]"
puts $report "utilization (%)  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"

# Threshold voltage share, taps and macros left out
set by_vt {L 0 SL 0 R 0}
set logic 0
dict for {master count} $counts {
  if {[string match TAPCELL* $master] || ![regexp {_ASAP7_75t_(\w+)$} $master -> vt]} continue
  dict incr by_vt $vt $count
  incr logic $count
}
dict for {vt count} $by_vt {
  puts $report "cells of Vt $vt  $count  ([format %.1f [expr {100.0 * $count / max($logic, 1)}]]%)"
}
puts $report "standard cells, taps left out  $logic"

# Cells by type
puts $report ""
foreach master [lsort [dict keys $counts]] {
  puts $report [format "%-28s %6d" $master [dict get $counts $master]]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $out/place_paths.txt
puts [exec sed -n {/^$/q;p} $out/place_report.txt]
write_def $out/place.def
