# Top-level power grid
source $::env(FLOW_DIR)/common.tcl
load_design $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M5 reaches the cells in the strips and the spine, and the M6 and M7 straps
# cross the banks to feed them and to join the M8 and M9 mesh. The cut pitches
# keep the stacked vias of the upper layers at the deck's spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# M8 every 5.4 um (T27: 10.8 um): see the next paragraph.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0

# M9 under the bumps
# The package has a bump of each rail every 50 um, VDD at x = 25 + 50k and
# VSS 25 um east of it, and a bump feeds only the M9 straps under its 16 um
# pad. T21's straps, a pair every 21.6 um, met only two of every three bump
# columns, which left 108 um between fed columns on both rails and gave
# 6.57% of drop on VDD and 7.20% on VSS, each in the middle of a gap. Each
# bump column now has two straps of the widest M9 (2 um) under it, 6 um on
# either side of its center, and the M8 straps every 10.8 um carry the
# current across the 25 um to the nearest column of each rail. pdngen takes
# the first strap of a pair as VSS and the offset as a strap's center, so
# each rail's straps are given on their own, and it drops a strap that lies
# within about 2 um of another of the same net (straps 4 um apart, 2 um
# between edges, were dropped).
# T27 on that grid (two straps a column, M8 every 10.8 um) dropped 2.54% on
# VDD and 2.81% on VSS, at the four buffer SRAMs at the spine's east end
# (x 517 to 554 um, y 155 um), which draw 5.5 mW each midway between two
# bump rows; everywhere else the drop stayed under 3.6 mV (0.5%). Most of
# the current there ran along the M9 straps (up to 4.8 mA in one) and the
# M8 straps beside them. The same routed database with four M9 straps under
# each pad and M8 every 5.4 um dropped 1.63% and 1.72% (sign-off's ir check;
# M8 and M9 carry no signal wires at the top).
foreach {net column} {VDD 25.0 VSS 50.0} {
  foreach step {-6.5 -2.2 2.2 6.5} {
    add_pdn_stripe -grid top -layer M9 -nets $net -width 2.0 -pitch 50.0 -offset [expr {$column + $step}]
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# Their supply pins are the M5 straps of their own grid, which the top's M6
# straps cross.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells l2c_bank -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M5 M6}

# Buffer SRAMs
# Their supply pins are M4 bars across the whole macro. With only the core
# grid's M5 straps (5.4 um apart) over them, T20's four SRAMs were the worst
# points of its static drop, 6.6% on VDD and 4.1% on VSS, where the rest of
# the die stayed under 2.1%. Straps every 1.08 um over each SRAM spread the
# current over more vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out/pdn.odb
