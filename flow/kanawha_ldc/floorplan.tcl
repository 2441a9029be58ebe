# Kanawha-LDC floorplan
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $build_dir/floorplan
file mkdir $out_dir

read_physical
read_timing
read_verilog $build_dir/synth.v
link_design $design
read_constraints $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set fill_area [expr {$cell_area + $macro_area}]

# Area of the core L inside a die of the given height
proc core_l_area {height} {
  global aspect_ratio notch_width_fraction notch_height_fraction core_margin
  set width [expr {$aspect_ratio * $height}]
  set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  set notch [expr {($notch_width_fraction * $width - $core_margin) * ($notch_height_fraction * $height - $core_margin)}]
  return [expr {$core - $notch}]
}

# Size the die so that cells and macros fill the target share of the L
set low 50.0
set high 1000.0
for {set step 0} {$step < 60} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {$fill_area / [core_l_area $middle] > $target_utilization} {
    set low $middle
  } else {
    set high $middle
  }
}
set x_grid 1.728
set y_grid 2.16
set die_height [expr {$y_grid * round($high / $y_grid)}]

# Keep the outline of the RTL freeze, and report the height that the area alone would give
if {[info exists frozen_die_height]} {
  puts [format "Outline fixed at RTL freeze: die height %.3f um, %.3f um from the cell area" $frozen_die_height $die_height]
  set die_height $frozen_die_height
}
set die_width [expr {$x_grid * round($aspect_ratio * $die_height / $x_grid)}]
set notch_x [expr {$die_width - $x_grid * round($notch_width_fraction * $die_width / $x_grid)}]
set notch_y [expr {$die_height - $y_grid * round($notch_height_fraction * $die_height / $y_grid)}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set l_area [expr {($core_right - $core_margin) * ($core_top - $core_margin) - ($core_right - $notch_x) * ($core_top - $notch_y)}]
puts "Floorplan derivation"
puts [format "  standard cells        %10.1f um2" $cell_area]
puts [format "  macros                %10.1f um2" $macro_area]
puts [format "  target utilization    %10.2f" $target_utilization]
puts [format "  unrounded die height  %10.2f um (width %.2f um)" $high [expr {$aspect_ratio * $high}]]
puts [format "  die                   %10.3f x %.3f um (ratio %.3f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  notch from            %10.3f, %.3f um" $notch_x $notch_y]
puts [format "  core L                %10.1f um2" $l_area]
puts [format "  utilization of the L  %10.1f %%" [expr {100.0 * $fill_area / $l_area}]]

# Check that the macro row fits
set macro_width 16.72
set macro_height 84.0
set west_gap 20.0
set minimum_channel 12.0
set east_margin 4.32
set row_width [expr {$west_gap + 12 * $macro_width + 6 * $minimum_channel + $east_margin}]
puts [format "  macro row needs       %10.2f um of %.2f um core width" $row_width [expr {$core_right - $core_margin}]]
if {$row_width > $core_right - $core_margin} {
  error "the macro row does not fit the die: redesign the floorplan, never lower the utilization"
}

# Create the die, the core rows and the tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $derived_dir/make_tracks.tcl

# Cut the notch out of the rows
# The row below the notch's south edge is cut too: its rail on that edge would reach 9 nm into the notch.
set notch_lx [expr {round($notch_x * $dbu)}]
set notch_ly [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_ly || [$box xMax] <= $notch_lx} {
    continue
  }
  set site_object [$row getSite]
  set site_width [$site_object getWidth]
  set origin [$row getOrigin]
  set sites [expr {($notch_lx - [lindex $origin 0]) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_object [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}

# Block the notch for placement and on every routing layer
set notch_ux [expr {round($die_width * $dbu)}]
set notch_uy [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $notch_lx $notch_ly $notch_ux $notch_uy

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_lx $notch_ly $notch_ux $notch_uy
  }
}

# Find the macros by master and instance name
set row_order {targets_bank0 targets_bank1 targets_bank2 gains_bank0 gains_bank1 gains_bank2 codes_set0_bank0 codes_set0_bank1 codes_set0_bank2 codes_set1_bank0 codes_set1_bank1 codes_set1_bank2}
set row_macros {}
foreach suffix $row_order {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp "(^|\[./\])u_${suffix}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one fakeram_256x128 for u_$suffix, found [llength $found]"
  }
  lappend row_macros [lindex $found 0]
}
set weights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {(^|[./])u_weights([./]|$)} [$inst getName]]} {
    lappend weights $inst
  }
}
if {[llength $weights] != 1} {
  error "expected one fakeram_256x64 for u_weights, found [llength $weights]"
}

# Place the row in mirrored pairs that share a pin channel
set spare [expr {$core_right - $core_margin - $row_width}]
set channel [expr {0.048 * floor(($minimum_channel + $spare / 6) / 0.048) - 0.048}]
puts [format "  pin channel           %10.2f um" $channel]

# Put every macro pin on an M4 and an M5 track, which for a mirrored macro sit 16.696 um from its origin.
set track 0.048
set pin_offset [expr {$macro_width - 0.024}]
set x [expr {$core_margin + $west_gap}]
foreach {west east} $row_macros {
  set x [expr {$track * ceil(($x + $pin_offset) / $track) - $pin_offset}]
  place_macro -macro_name [$west getName] -location [list $x $core_margin] -orientation MY
  set x [expr {$track * ceil(($x + $macro_width + $channel) / $track)}]
  place_macro -macro_name [$east getName] -location [list $x $core_margin] -orientation R0
  set x [expr {$x + $macro_width}]
}

# Place the weight table at the centre of the left arm
set weights_x [expr {$track * round((($core_margin + $notch_x) / 2 - $macro_width / 2) / $track)}]
set weights_y [expr {$track * round((($notch_y + $core_top) / 2 - 21.0) / $track)}]
place_macro -macro_name [[lindex $weights 0] getName] -location [list $weights_x $weights_y] -orientation R0

foreach inst [concat $row_macros $weights] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-32s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Insert taps and end caps, cutting rows around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2.16 -halo_width_y 1.08

# Keep the pin channels for hold buffers
foreach {west east} $row_macros {
  set blockage [odb::dbBlockage_create $block [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$east getBBox] yMax]]
  $blockage setSoft
}

# Place the pins beside their logic
set lower_arm_top [expr {$notch_y - 2.0}]
set gap_east [expr {$core_margin + $west_gap}]
set_io_pin_constraint -pin_names {stats_valid stats_ready stats_data[*] clk_pix rst_pix_n} -region left:[expr {$core_margin + 4}]-$lower_arm_top
set_io_pin_constraint -pin_names {scan_en scan_mode scan_in[*]} -region left:[expr {$notch_y + 2}]-[expr {$core_top - 4}]
set_io_pin_constraint -pin_names {pred_valid pred_ready pred_data[*] clk_core rst_core_n scan_out[*]} -region bottom:$core_margin-$gap_east
set_io_pin_constraint -pin_names {drive_valid drive_ready drive_data[*]} -region right:[expr {$core_margin + $macro_height + 2}]-$lower_arm_top
set_io_pin_constraint -pin_names {apb_* irq clk_apb rst_apb_n} -region top:[expr {$core_margin + 4}]-[expr {$notch_x - 4}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude top:$notch_x-$die_width -exclude right:$notch_y-$die_height \
  -min_distance 2 -min_distance_in_tracks

# Report and save
report_design_area
write_db $build_dir/floorplan.odb
