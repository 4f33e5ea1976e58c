# ============================================================================
# platform.tcl : ASAP7 views and cell choices for OpenROAD
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Liberty of one corner (SS, TT or FF) for the given Vt flavours
proc cell_libs {corner {flavours {RVT LVT SLVT}}} {
  global lib_dir
  set libs {}
  foreach vt $flavours {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $libs
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_R H}
set tie_low     {TIELOx1_ASAP7_75t_R L}

# Flops without a scan twin, latches, and the fractional sizes that the
# platform bars are kept out of every repair
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
  SDFL*_ASAP7* ICG*_ASAP7*
}

# ----------------------------------------------------------------------------
# Session setup
# ----------------------------------------------------------------------------

proc read_libs {corner} {
  global extra_libs
  # Output-pin timing groups in the kit's Liberty are harmless and numerous
  suppress_message STA 1212
  foreach lib [concat [cell_libs $corner] [dict get $extra_libs $corner]] {
    read_liberty $lib
  }
}

proc read_netlist {corner netlist top} {
  global tech_lef cell_lefs extra_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $extra_lefs] {
    read_lef $lef
  }
  read_libs $corner
  read_verilog $netlist
  link_design $top
}

proc open_stage {corner stage} {
  global block
  read_libs $corner
  read_db build/$block/$stage.odb
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc set_parasitics {} {
  global platform_dir extra_layer_rc
  source $platform_dir/setRC.tcl
  dict for {layer resistance} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# Vt mix over logic cells, taps and fill aside
proc vt_mix {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set mix {}
  dict for {flavour count} $counts {
    lappend mix [format "%s %.1f%%" $flavour [expr {100.0 * $count / $total}]]
  }
  return [join $mix ", "]
}

proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}
