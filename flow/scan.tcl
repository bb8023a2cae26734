# Scan flop replacement
source $::env(FLOW_DIR)/common.tcl

read_verilog $out/synth.v
link_design $design
set block [ord::get_db_block]

# Replace each DFFHQN by the SDFH of the same drive and threshold voltage.
# SDFH has only QN, like DFFHQN, so the functional connections carry over
# unchanged, while the chains will invert at every stage. SI is left open for
# the stitching step.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: $design has no scan_en net"
}
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

# Flops that are left have no scan twin and must not reach layout.
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend unscanned "[$inst getName] ($master)"
  }
}
if {[llength $unscanned]} {
  error "scan: [llength $unscanned] registers have no scan flop: [lrange $unscanned 0 9]"
}
puts "scan: $replaced flops replaced by SDFH"

write_db $out/scan.odb
