source [file join [file dirname [info script]] settings.tcl]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(FLOW_DIR)/final/$design.def

# Cells and macros only. The fill, the wires and the supply mesh would cover
# them, so they are dropped from this session's copy of the layout.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
  }
}
file delete -force $::env(PICTURE)
save_image -width 800 $::env(PICTURE)
if {![file exists $::env(PICTURE)]} { error "no picture written to $::env(PICTURE)" }
