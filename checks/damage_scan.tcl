# ============================================================================
# damage_scan.tcl : stitched netlist copy with one flop bypassed
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $extra_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $block

set db_block [ord::get_db_block]

# Walk back from scan_out[0] through its port buffers to the last flop,
# then feed the last flop's SI from the one before it, which drops that
# flop from chain 0
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# Scan flop behind the net, through buffers or inverters
proc flop_behind {net} {
  set cell [driver_of $net]
  while {![string match SDFH* [[$cell getMaster] getName]]} {
    set cell [driver_of [[$cell findITerm A] getNet]]
  }
  return $cell
}

set last     [flop_behind [[$db_block findBTerm {scan_out[0]}] getNet]]
set previous [flop_behind [[$last findITerm SI] getNet]]
set bypass   [[$previous findITerm SI] getNet]

[$last findITerm SI] disconnect
[$last findITerm SI] connect $bypass
puts "damage_scan: [$previous getName] bypassed in chain 0"

write_verilog $::env(OUT)
