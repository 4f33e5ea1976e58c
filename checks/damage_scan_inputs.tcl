# ============================================================================
# damage_scan_inputs.tcl : tile copy with one scan flop's SE on its D net
# ============================================================================

read_db $::env(ODB)
set db_block [ord::get_db_block]

# The first scan flop behind scan_in[0], through its port buffer
set net [[$db_block findBTerm "scan_in\[0\]"] getNet]
set inst ""
while {$inst eq ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      break
    }
  }
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    set inst [$iterm getInst]
  } else {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}

set enable [$inst findITerm SE]
$enable disconnect
$enable connect [[$inst findITerm D] getNet]
puts "damage_scan_inputs: [$inst getName]/SE moved onto its D net"

write_db $::env(OUT)
