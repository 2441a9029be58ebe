# Kanawha-LDC ECO on the routed layout
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $build_dir/eco
file mkdir $out_dir
set start_time [clock seconds]

read_physical
read_corner_timing {SS FF}
read_db $build_dir/post_route.odb
source $derived_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Stop on an unrouted net in the post-route layout
if {![design_is_routed -verbose]} {
  error "eco: the post-route layout has unrouted nets"
}

source [file join [file dirname [info script]] eco_round.tcl]
source $root/flow/common/eco_route.tcl

extract_corners $build_dir/post_route.odb $out_dir/before.spef

# Read the constraints on the extracted clock arrivals
set ::clock_tree_built 1
read_constraints $sdc_func

# Free the scan enable, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

set violations [report_violations eco before]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_before.rpt

# Keep setup margin for sign-off.
# Sign-off read route_05's setup slack 5 ps under this stage's extracted figure, and the project's goal is 20 ps,
# so a setup slack under 30 ps counts as a miss here, and the repair works to a 40 ps margin.
set setup_target 30.0
set setup_margin 40.0
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene ss max]]
if {$setup_slack < $setup_target} {
  puts [format "eco: setup %.1f ps at ss is under the stage's %.0f ps target, so the repair works to a %.0f ps margin" \
          $setup_slack $setup_target $setup_margin]
  incr violations
}

# Pass the post-route layout on when there is nothing to repair
if {$violations == 0} {
  puts "eco: nothing to repair, so the post-route layout is kept unchanged"
  puts "eco: nothing rerouted, so no signal wire was measured against the clock rule's spacing"
  file copy -force $build_dir/post_route.odb $build_dir/eco.odb
  exit 0
}

# Take the fill out to make room
remove_fillers

# Route the changes with the clock nets' rules taken off
set drc_count [eco_round eco $block $out_dir [list eco_detailed_route eco $out_dir] $setup_margin]

# Carry a route that left markers on to fill, GDS and sign-off, which judge them.
# The post-route layout is never passed on in its place, since that would drop the repair without a trace.
if {$drc_count > 0} {
  puts "eco: WARNING: the incremental route left $drc_count markers ($out_dir/drc_eco.rpt)"
  puts "eco: WARNING: eco.odb is this stage's own layout with those markers, for the finish stage and sign-off to judge"
} elseif {$drc_count < 0} {
  puts "eco: WARNING: the incremental route left a pin without access, so nets stay unrouted"
}
check_antennas -report_file $out_dir/antenna.rpt

# Fill every gap, decap cells first, in the flavour of the neighbours
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/eco.odb

# Stop on an unrouted net
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

# Time the new wires
extract_corners $build_dir/eco.odb $out_dir/after.spef
report_violations eco after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_after.rpt
puts "eco: $drc_count routing violations, [expr {([clock seconds] - $start_time) / 60}] minutes"
if {$drc_count > 0} {
  puts "eco: WARNING: eco.odb carries $drc_count router markers on to the finish stage and sign-off"
}

# Stop on a spacing count that could not be measured
if {$eco_route::spacing_count < 0} {
  error "eco: the spacing of the rerouted signal wires to the clock wires could not be measured"
}
