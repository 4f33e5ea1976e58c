# ============================================================================
# damage_spef.tcl : placement SPEF of a level with nets dropped
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

read_libs SS
read_db $::env(ODB)
set_parasitics
estimate_parasitics -placement -spef_file $::env(OUT).full

# Every tenth net loses its parasitics
set input  [open $::env(OUT).full]
set output [open $::env(OUT) w]
set net     0
set keep    1
set dropped 0
while {[gets $input line] >= 0} {
  if {[string match "*D_NET *" $line]} {
    incr net
    set keep [expr {$net % 10 != 0}]
    if {!$keep} {
      incr dropped
    }
  }
  if {$keep} {
    puts $output $line
  }
  if {[string trim $line] eq "*END" && !$keep} {
    set keep 1
  }
}
close $input
close $output
file delete $::env(OUT).full
puts "damage_spef: $dropped of $net nets dropped from the placement estimate"
