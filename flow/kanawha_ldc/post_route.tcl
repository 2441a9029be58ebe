# Kanawha-LDC repair on the extracted wires
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $build_dir/post_route
file mkdir $out_dir

read_physical
read_corner_timing {SS FF}
read_db $build_dir/route.odb
source $derived_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_round.tcl]

# Extract the routed wires for both corners
extract_corners $build_dir/route.odb $out_dir/$design.spef

# Read the constraints on the extracted clock arrivals
set ::clock_tree_built 1
read_constraints $sdc_func

# Free the scan enable, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

report_violations post_route "before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_before.rpt

# Repair slew, setup and hold, with the fill taken out to make room.
# The margins cover what routing again changes: without them a layout lost about 10 ps of setup, and slews came out up to 67 ps over the limit.
remove_fillers
repair_design -slew_margin 20
repair_timing -setup -hold -setup_margin 20 -hold_margin 15 -repair_tns 100
detailed_placement
check_placement -verbose

# Route again from the start.
# An incremental detailed route of the repaired database reported 1.6 million markers in its first pass, so every signal wire is cleared instead.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -verbose 1
set drc_count [detailed_route_num_drvs]
puts "post_route: full reroute left $drc_count violations"
if {$drc_count != 0} {
  error "post_route: the full reroute left $drc_count violations"
}
set rerouted_odb $out_dir/rerouted.odb
write_db $rerouted_odb

# Repair once more on the extracted wires of the new route, and route only what changed, in this session.
# The full reroute moved the wires that the first repair was timed on: on the route_04 layout it left hold at -2.3 ps
# and four slews over the limit. In a new session the detailed router no longer reaches the same pin access and
# stopped near 300 markers on that layout (runs/eco_02.rst); in the session that routed it, the same repair routed clean.
extract_corners $rerouted_odb $out_dir/rerouted.spef
set violations [report_violations post_route "after full reroute"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_rerouted.rpt
if {$violations > 0} {
  set drc_count [eco_round post_route $block $out_dir]
  if {$drc_count != 0} {
    # Keep the clean full reroute, so that the misses go on to the ECO stage and to sign-off with their figures
    puts "post_route: the repair could not be routed, so the full reroute is kept"
    file copy -force $rerouted_odb $build_dir/post_route.odb
    exit 0
  }
  write_db $build_dir/post_route.odb
  extract_corners $build_dir/post_route.odb $out_dir/repaired.spef
  report_violations post_route "after the repair's route"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_after.rpt
} else {
  write_db $build_dir/post_route.odb
}
check_antennas -report_file $out_dir/antenna.rpt
