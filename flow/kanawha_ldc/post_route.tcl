# Kanawha-LDC repair on the extracted wires
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $build_dir/post_route
file mkdir $out_dir
set start_time [clock seconds]

read_physical
read_corner_timing {SS FF}
read_db $build_dir/route.odb
source $derived_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_round.tcl]
source $root/flow/common/eco_route.tcl

# Extract the routed wires for both corners
extract_corners $build_dir/route.odb $out_dir/$design.spef

# Read the constraints on the extracted clock arrivals
set ::clock_tree_built 1
read_constraints $sdc_func

# Free the scan enable, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

set violations [report_violations post_route "before repair"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_before.rpt

# Keep setup margin for sign-off, as the ECO stage does
set setup_target 30.0
set setup_margin 40.0
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene ss max]]
if {$setup_slack < $setup_target} {
  puts [format "post_route: setup %.1f ps at ss is under the stage's %.0f ps target, so the repair works to a %.0f ps margin" \
          $setup_slack $setup_target $setup_margin]
  incr violations
}
if {$violations == 0} {
  puts "post_route: nothing to repair, so the route is kept unchanged"
  file copy -force $build_dir/route.odb $build_dir/post_route.odb
  exit 0
}

# Repair on the first route and route only the nets that changed.
# Release 1.3 routed every signal wire again here and lost up to 140 ps of setup: the new global route
# took long detours on nets that the first route had kept short (runs/speed_02.rst). The clock nets'
# rules are taken off for the route and put back with their first wires, as in the ECO stage.
remove_fillers
set drc_count [eco_round post_route $block $out_dir [list eco_detailed_route post_route $out_dir] $setup_margin]
if {$drc_count > 0} {
  puts "post_route: WARNING: the incremental route left $drc_count markers ($out_dir/drc_eco.rpt), carried on to the ECO stage"
} elseif {$drc_count < 0} {
  puts "post_route: WARNING: the incremental route left a pin without access, so nets stay unrouted"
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
write_db $build_dir/post_route.odb

# Stop on an unrouted net or on a spacing count that could not be measured
if {![design_is_routed -verbose]} {
  error "post_route: the design has unrouted nets"
}
if {$eco_route::spacing_count < 0} {
  error "post_route: the spacing of the rerouted signal wires to the clock wires could not be measured"
}

# Time the new wires
extract_corners $build_dir/post_route.odb $out_dir/repaired.spef
report_violations post_route "after the repair's route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_after.rpt
puts "post_route: $drc_count routing violations, [expr {([clock seconds] - $start_time) / 60}] minutes"
