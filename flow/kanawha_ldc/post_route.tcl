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

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
file delete $design.totCap
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/$design.spef
}

# Read the constraints on the extracted clock arrivals
set ::clock_tree_built 1
read_constraints $sdc_func

# Free the scan enable, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

foreach corner {ss ff} {
  puts "post_route: before repair at $corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]] ps"
}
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
check_antennas -report_file $out_dir/antenna.rpt
write_db $build_dir/post_route.odb
