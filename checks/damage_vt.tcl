# ============================================================================
# damage_vt.tcl : database copy with every cell swapped to SLVT
# ============================================================================

read_db $::env(ODB)

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "damage_vt: $swapped cells swapped to SLVT"

write_db $::env(OUT)
