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

# The level's own first two flops of chain 0, from the flow's chain list.
# At the top they lie outside the tiles wherever the tiles sit in the chain.
set handle [open $::env(CHAINS)]
set names {}
while {[gets $handle line] >= 0 && [llength $names] < 2} {
  if {[regexp {^0\s+[01]\s+(\S+)$} [string trim $line] -> name]} {
    lappend names [string map {\\ {}} $name]
  }
}
close $handle
if {[llength $names] != 2} {
  error "chain 0 has fewer than two flops in $::env(CHAINS)"
}

# The database escapes brackets and slashes in flat instance names, and the
# chain list does not, so names are compared without escapes
set by_name {}
foreach inst [$db_block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set flops {}
foreach name $names {
  if {![dict exists $by_name $name]} {
    error "flop $name of chain 0 is not in $::env(NETLIST)"
  }
  lappend flops [dict get $by_name $name]
}
lassign $flops first second

# The second flop's SI takes the first flop's SI net, so the first drops out
set bypass [[$first findITerm SI] getNet]
[$second findITerm SI] disconnect
[$second findITerm SI] connect $bypass
puts "damage_scan: [$first getName] bypassed in chain 0"

write_verilog $::env(OUT)
