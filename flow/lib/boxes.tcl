# ============================================================================
# boxes.tcl : instance outlines of a database for the layout picture
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set handle [open $::env(OUT) w]

set die [$block getDieArea]
puts $handle "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# One line an instance: group, then its box in um. The group is the unit
# that the instance name starts with (the last part of its first level), or
# the master's class for macros and physical cells. Cells that synthesis or
# repair added outside any unit go to the group other.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] ne "CORE"} {
    set group physical
  } else {
    set name [$inst getName]
    set slash [string first / $name]
    if {$slash < 0} {
      set group other
    } else {
      set group [lindex [split [string range $name 0 [expr {$slash - 1}]] .] end]
    }
  }
  set box [$inst getBBox]
  puts $handle "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "blockage [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $handle
