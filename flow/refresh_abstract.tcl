# Rebuilds a routed top's database against the blocks' current abstracts
# A top placed and routed on an earlier abstract of a block keeps that
# abstract's master in its database. This writes the database as DEF
# (REFRESH_STEP = write) and reads it back against the LEFs that common.tcl
# loads now (REFRESH_STEP = read); wires, patches, special nets, blockages and
# placement come through the DEF, the global router's guides do not.
# T20 was placed on the bank's abstract from its first ECO, whose obstructions
# ended at y = 122.319 um; the final abstract's end at 122.531 um.
source $::env(FLOW_DIR)/common.tcl
set checkpoint $::env(REFRESH_DB)
switch $::env(REFRESH_STEP) {
  write {
    read_db $checkpoint
    write_def $out/refresh.def
  }
  read {
    read_def $out/refresh.def
    set block [ord::get_db_block]
    foreach name $::env(BLOCKS) {
      set master [[ord::get_db] findMaster $name]
      set count 0
      foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} { incr count }
      }
      puts "refresh: $count instances of $name on [[$master getLib] getName]"
      if {!$count} { error "refresh: no instance of $name" }
    }
    write_db $checkpoint
  }
  default { error "refresh: REFRESH_STEP must be write or read" }
}
