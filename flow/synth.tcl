# Yosys synthesis of one level, run as: yosys -c flow/synth.tcl
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set libdir $::env(PLATFORM_DIR)/lib/NLDM

# Cell libraries at the slow corner
# The first threshold voltage in the list also gives the flops, clock gates and tie cells.
set vt_list $::env(VT_LIST)
set vt_name {L LVT R RVT SL SLVT}
set cell_libs {}
foreach vt $vt_list {
  set name [dict get $vt_name $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $libdir/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs $libdir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
set first_vt [lindex $vt_list 0]
set seq_lib $libdir/asap7sc7p5t_SEQ_[dict get $vt_name $first_vt]_SS_nldm_220123.lib

foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
# Macros of this level, and those inside its hardened blocks, whose RTL is
# parsed but not elaborated
set all_macros [concat $::env(MACROS) $::env(INNER_MACROS)]
foreach macro $all_macros {
  read_liberty -lib -overwrite $libdir/$macro.lib
}

# Cells kept out of mapping
# DFFHQx4 is the only flop with a Q output and has no scan twin, so every
# register must map to DFFHQN, which SDFH replaces one for one.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Elaboration
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach module [concat $all_macros $::env(BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis
synth -flatten -nofsm -top $design -run :fine
synth -top $design -nofsm -run fine: -noabc
opt_clean -purge

# Register names
splitnets
yosys rename -wire t:*DFF*

# Clock gates
# Only register groups of eight or more get a gate, so that small enables stay
# as muxes and the tree does not get many short gated branches.
set icg ICGx1_ASAP7_75t_$first_vt
clockgate -pos $icg ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Test enable of the clock gates
# clockgate tied SE low; the gates take scan_en instead, which functional
# mode holds low by case analysis.
set gates [tee -q -s result.string select -list t:$icg]
foreach gate [split [string trim $gates] "\n"] {
  if {$gate eq ""} continue
  set cell [lindex [split $gate /] 1]
  connect -port $cell SE scan_en
}

# Flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $out/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $fh "set_load 3.898"
close $fh

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
setundef -zero
abc -script $::env(FLOW_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y

# Reports
tee -o $out/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs [lmap m $::env(MACROS) {string cat $libdir/$m.lib}]] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args

# Cells by threshold voltage, from the cell counts of the statistics
set fh [open $out/synth_stat.txt]
set by_vt {}
set total 0
foreach line [split [read $fh] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(\w+)$} $line -> count vt]} {
    dict incr by_vt $vt $count
    incr total $count
  }
}
close $fh
set fh [open $out/synth_vt.txt w]
dict for {vt count} $by_vt {
  puts $fh [format "%d cells of Vt %s (%.1f%%)" $count $vt [expr {100.0 * $count / $total}]]
}
close $fh

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Hardened blocks keep their RTL defaults as instance parameters, which the
# timer's netlist reader does not accept, so they are dropped.
if {[llength $::env(BLACKBOXES)]} {
  set fh [open $out/synth.v]
  set netlist [read $fh]
  close $fh
  foreach module $::env(BLACKBOXES) {
    regsub -all "\n(\\s*)$module #\\((?:\[^()\]|\\(\[^()\]*\\))*\\) (\\S+) \\(" $netlist "\n\\1$module \\2 (" netlist
  }
  set fh [open $out/synth.v w]
  puts -nonewline $fh $netlist
  close $fh
}
