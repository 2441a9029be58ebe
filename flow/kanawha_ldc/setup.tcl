# Kanawha-LDC flow settings

# Design
set design kanawha_ldc
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir $root/build/flow/$design
set threads 8

# Let a side run keep its own database folder and thread count
if {[info exists ::env(FLOW_BUILD_DIR)] && $::env(FLOW_BUILD_DIR) ne ""} {
  set build_dir [file normalize $::env(FLOW_BUILD_DIR)]
}
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set threads $::env(FLOW_THREADS)
}
file mkdir $build_dir

# Sources
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [lsort [glob $root/rtl/ldc_*.sv]]
  lappend rtl_files $root/rtl/$design.sv
}
set sdc_func $root/constraints/$design.func.sdc
set sdc_shift $root/constraints/$design.shift.sdc

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set derived_dir $root/build/platform
set tech_lef $derived_dir/asap7_tech_7m.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $library_dir/$master.lib
}

# Liberty of one corner (SS, TT or FF)
proc corner_libs {corner {tags {L R SL}}} {
  global library_dir
  set files {}
  foreach tag $tags {
    foreach group {AO OA SIMPLE} {
      lappend files $library_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $library_dir/asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz
    lappend files $library_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# Cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Synthesis
# The core period in ps, from design.json's first clock (the one place that holds it)
proc design_core_period_ps {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {"clocks"\s*:\s*\[\s*\{\s*"port"\s*:\s*"clk_core"\s*,\s*"period_ns"\s*:\s*([0-9.]+)} $text -> period_ns]} {
    error "setup: no clk_core period_ns as the first clock in $path"
  }
  return [expr {round($period_ns * 1000.0)}]
}
set clock_period [design_core_period_ps $root/design.json]
set mapping_vt_tags {L SL}
set flop_liberty $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Scan chains by clock domain in port order
set scan_chains {clk_apb 2 clk_core 13 clk_pix 1}
set scan_chain_limit 500

# Synchronizer first stages (ldc_sync and the delay stage of ldc_reset_sync), which no chain may end on
set sync_first_stage_pattern {(^|\.)u_([A-Za-z0-9_]*sync[A-Za-z0-9_]*\.first_stage|reset_[A-Za-z0-9_]*\.delay_stage_n)(\\?\[|\$|$)}

# Floorplan
set site asap7sc7p5t
set target_utilization 0.52
# Outline fixed at RTL freeze (die height in um; the width follows from the ratio)
set frozen_die_height 192.240
set aspect_ratio 1.6
set notch_width_fraction 0.40
set notch_height_fraction 0.45
set core_margin 2.16
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_L

# Routing
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.62
