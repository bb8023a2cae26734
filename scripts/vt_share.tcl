# SLVT share of a level's standard cells, at most 35% (make vt-share)
# Run as: LEVEL=<level> ODB=<database> openroad -exit scripts/vt_share.tcl, or
# with NETLIST=<Verilog netlist> in place of ODB, linked with LEVEL as its top.
#
# The share counts the cells of the level's netlist. Fillers, decaps, taps
# and antenna diodes are left out: they carry no logic, and the flow fills
# gaps with SLVT and LVT fillers alike. SRAMs and hardened blocks are left
# out too, so each bank's cells count at the bank's level only.
set level $::env(LEVEL)
set limit_percent 35

# Design
if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
  read_db $source
} else {
  set source $::env(NETLIST)
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  suppress_message STA 1212
  set vt_name {L LVT R RVT SL SLVT}
  foreach vt $::env(VT_LIST) {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_[dict get $vt_name $vt]_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  read_verilog $source
  link_design $level
}

# Cells by threshold voltage
set counts {L 0 R 0 SL 0}
set physical 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  if {![$master isCore] || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    puts "vt_share: $level ERROR: [$inst getName] ([$master getName], $type) is not a standard cell of Vt L, R or SL"
    exit 2
  }
  dict incr counts $vt
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "vt_share: $level ERROR: no standard cells in $source"
  exit 2
}

# Share and verdict
set slvt [dict get $counts SL]
set share [format %.1f [expr {100.0 * $slvt / $cells}]]
puts "vt_share: $level, $source"
puts "vt_share: $cells standard cells: LVT [dict get $counts L], RVT [dict get $counts R], SLVT $slvt"
puts "vt_share: left out $physical fillers, decaps and taps, and $macros macros and blocks"
if {100 * $slvt > $limit_percent * $cells} {
  puts "vt_share: $level FAIL: SLVT $slvt of $cells cells ($share%), over $limit_percent%"
  exit 1
}
puts "vt_share: $level PASS: SLVT $slvt of $cells cells ($share%), at most $limit_percent%"
