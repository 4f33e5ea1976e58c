# ============================================================================
# scan.tcl : swap every flop for its scan twin
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

read_netlist SS build/$block/synth.v $block

set db_block    [ord::get_db_block]
set scan_enable [[$db_block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# DFFHQN to SDFH
# ----------------------------------------------------------------------------

# SI takes the flop's own QN until the chains are stitched after placement,
# so that no input floats and no tie cell carries thousands of loads
set swapped 0
foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name        [$inst getName]
  set clock_net   [[$inst findITerm CLK] getNet]
  set data_net    [[$inst findITerm D] getNet]
  set output_net  [[$inst findITerm QN] getNet]

  # The masters differ in pin count, so the flop is rebuilt under its own name
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $db_block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D]   connect $data_net
  [$scan_flop findITerm QN]  connect $output_net
  [$scan_flop findITerm SE]  connect $scan_enable
  [$scan_flop findITerm SI]  connect $output_net
  incr swapped
}

# ----------------------------------------------------------------------------
# Every flop a scan flop
# ----------------------------------------------------------------------------

set plain {}
foreach inst [$db_block getInsts] {
  set master      [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isSequential] && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
puts "scan: $swapped flops swapped to SDFH, [llength $plain] left without scan"
if {[llength $plain]} {
  error "flops without scan: [lrange $plain 0 19]"
}

write_db build/$block/scan.odb
write_verilog build/$block/scan.v
