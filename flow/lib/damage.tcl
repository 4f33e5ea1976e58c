# ============================================================================
# damage.tcl : flawed database copy for the floorplan check
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(ODB)
set db_block [ord::get_db_block]

# Top: one SRAM of the bank loses its mirror. Tile: one pin leaves the
# spine edge for the north edge.
if {$block eq "coburg_me"} {
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq "MY"} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      puts "damage: [$inst getName] set to R0"
      break
    }
  }
} else {
  set bterm [$db_block findBTerm clk]
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set top   [[$db_block getDieArea] yMax]
  set x1    [$box xMin]
  set x2    [$box xMax]
  set depth [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 [expr {$top - $depth}] $x2 $top
  $bpin setPlacementStatus PLACED
  puts "damage: pin clk moved to the north edge"
}

write_db $::env(OUT)
