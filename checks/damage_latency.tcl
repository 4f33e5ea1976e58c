# ============================================================================
# damage_latency.tcl : top netlist copy with four extra bus stages
# ============================================================================

source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(TILE_LEF) $lef_dir/fakeram_256x64.lef]] {
  read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
link_design coburg_me

set db_block [ord::get_db_block]
set flop     [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set clock    [[$db_block findBTerm clk] getNet]

# The last tile's bus_data[0] gets four more registers in front of it
set tile [lindex [lsort [lmap inst [$db_block getInsts] {
  expr {[[$inst getMaster] getName] eq "me_tile" ? [$inst getName] : [continue]}
}]] end]
set pin  [[$db_block findInst $tile] findITerm {bus_data[0]}]
set net  [$pin getNet]
$pin disconnect
foreach stage {1 2 3 4} {
  set register [odb::dbInst_create $db_block $flop damage_stage_$stage]
  set output   [odb::dbNet_create $db_block damage_stage_${stage}_q]
  [$register findITerm CLK] connect $clock
  [$register findITerm D]   connect $net
  [$register findITerm QN]  connect $output
  set net $output
}
$pin connect $net
puts "damage_latency: four registers in front of $tile bus_data\[0\]"

write_verilog $::env(OUT)
