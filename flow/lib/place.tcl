# ============================================================================
# place.tcl : repair and detailed placement
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

open_stage SS global_place
read_sdc $flow_sdc

# Legalisation moves a cell at most this far, in sites and rows, unless the
# block's setup says otherwise
if {![info exists detail_displacement]} {
  set detail_displacement {500 100}
}
set wire_args {}
if {[info exists max_wire_length]} {
  set wire_args [list -max_wire_length $max_wire_length]
}
set_parasitics
apply_dont_use
estimate_parasitics -placement

# check_placement stops with a vector range error on a block with a fence
# (seen on the top's cost compare region), so it runs only on blocks without
# one. Legality is judged again by sign-off's placement check.
proc check_legal {} {
  if {[llength [[ord::get_db_block] getRegions]] == 0} {
    check_placement
  } else {
    puts "check_placement skipped: the block has a fence"
  }
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design {*}$wire_args
detailed_placement -max_displacement $detail_displacement
check_legal

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Timing repair works on the functional paths, so scan_en is held at 0 as in
# the func mode. It is read only now, because the electrical repair above
# must still see scan_en's own net, a shift-mode path of 10 ns that fans out
# to every flop.
read_sdc flow/constraints/func_case.sdc

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes $repair_passes

# Timing repair leaves some slews over the limit, which a second pass mends
repair_design {*}$wire_args
detailed_placement -max_displacement $detail_displacement

# Where legalisation moves buffers far, as over the top's tiles, the paths
# through them are repaired once more from their legal places
if {[info exists retime_after_legalise] && $retime_after_legalise} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes $repair_passes
  detailed_placement -max_displacement $detail_displacement
}
optimize_mirroring
check_legal

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report build/$block/place.rpt
report_worst_slack -max                            > $report
report_tns                                        >> $report
report_design_area                                >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout}       >> $report

set handle [open $report a]
puts $handle "Vt mix: [vt_mix]"
close $handle

# Buffers added by placement and repair take their supplies here
global_connect

write_db build/$block/place.odb
write_verilog build/$block/place.v
