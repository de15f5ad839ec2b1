# placed database, for the self-tests of vt_mix.py and utilization.tcl
set output $::env(BAD_OUTPUT)
read_db $::env(BAD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# every LVT logic cell swapped to its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_L$} [$master getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "bad inputs: $swapped cells swapped to SLVT"
write_db $output/slvt.odb

# then every macro removed, so that the cells fill far less of the core
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "bad inputs: $removed macros removed"
write_db $output/no_macros.odb
