# ============================================================================
# corners.tcl : slow and fast corner session, repair, reports
# ============================================================================

proc open_corners {stage} {
  global block extra_libs
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [cell_libs $corner] [dict get $extra_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db build/$block/$stage.odb
}

# Constraints once the tree exists, with port budgets from the mean arrival
proc read_built_sdc {} {
  global flow_sdc
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
}

# Setup is repaired on the functional paths with scan_en held at 0. Hold is
# repaired with scan_en free, so that the shift paths into SI get their
# buffers too. Both procedures leave scan_en free, as electrical repair
# needs it.
proc repair_setup_hold {setup_margin hold_margin passes} {
  read_sdc flow/constraints/func_case.sdc
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $passes
  unset_case_analysis [get_ports scan_en]

  # A block's hook may leave hold to a later pass
  if {[info exists ::hold_repair] && !$::hold_repair} {
    puts "hold repair left out by the block's settings"
    return
  }

  # The platform's bar on fractional sizes also bars the hold delay cells
  # (HBnxp67). Freed for hold repair only, they left one endpoint open on
  # the tile where plain buffers left 1,951 and the next stage's global
  # route overflowed.
  set delay_cells [get_lib_cells */HB*]
  unset_dont_use $delay_cells
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_passes $passes} message]} {
    # The buffer cap (RSZ-0060) ends the repair with the misses that remain,
    # which the stage's report and sign-off then show
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold repair stopped at the buffer cap: $message"
  }
  set_dont_use $delay_cells
}

proc report_corners {report} {
  read_sdc flow/constraints/func_case.sdc
  set handle [open $report w]
  puts $handle "instances  [llength [[ord::get_db_block] getInsts]]"
  puts $handle "Vt mix     [vt_mix]"
  puts $handle ""
  puts $handle [format "%-8s %12s %14s %12s %14s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "arrival"]
  foreach corner {SS FF} {
    puts $handle [format "%-8s %12.1f %14.1f %12.1f %14.1f %12.1f" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min] \
      [mean_clock_arrival clk $corner]]
  }
  close $handle

  foreach corner {SS FF} {
    report_clock_skew -setup -corner $corner -digits 1 >> $report
    report_clock_skew -hold -corner $corner -digits 1  >> $report
  }
  report_clock_latency -digits 1 >> $report
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -corner SS -group_path_count 5 -format end >> $report
  report_checks -path_delay min -corner FF -group_path_count 5 -format end >> $report
  report_checks -path_delay max -corner SS -fields {slew cap fanout} >> $report
  report_checks -path_delay min -corner FF -fields {slew cap fanout} >> $report

  # Hold once more with the shift paths into SI
  unset_case_analysis [get_ports scan_en]
  set handle [open $report a]
  foreach corner {SS FF} {
    puts $handle [format "scan_en free %-4s hold WNS %8.1f TNS %10.1f" $corner \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  close $handle
}

# check_placement throws a vector range error on a block with a fence (the
# top's cost compare region), so there the error is reported and legality
# is left to sign-off's placement check
proc check_legal {} {
  if {[catch {check_placement} message]} {
    if {[llength [[ord::get_db_block] getRegions]] == 0} {
      error $message
    }
    puts "check_placement failed on the fenced block: $message"
  }
}

# OpenRCX with the platform's rules, one RC corner read by both timing
# corners. Run it only after the database is written, because it drops the
# router's patches from the database in memory.
proc extract_both_corners {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# Marker count of a router report, written as a one-line report
# The router writes its report, empty when clean, on every run, so a
# missing report is an error
proc report_markers {drc_report report {source ""}} {
  if {![file exists $drc_report]} {
    error "no router report $drc_report to count markers in"
  }
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  set handle [open $report w]
  if {$source eq ""} {
    puts $handle "router markers $markers"
  } else {
    puts $handle "router markers $markers ($source)"
  }
  close $handle
}
