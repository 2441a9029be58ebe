# Kanawha-LDC global routing
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $build_dir/global_route
file mkdir $out_dir

read_physical
read_corner_timing {SS FF}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
source $derived_dir/setRC.tcl
set_dont_use $dont_use

# Free the scan enable, so that shift paths get hold repair.
# The enable is given no input delay: it is static in each mode, and timing it against the built tree would buffer every flop's SE pin.
unset_case_analysis [get_ports scan_en]

# Reserve routing room by layer.
# M2 and M3 carry the cells' pin access, so they keep the most, and the upper layers lose less than the platform's 0.25.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and stop on any overflow
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts "route: global route at $corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]] ps"
}

# Repair slew and capacitance on the routed estimates
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_design.rpt

# Repair setup and hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 15 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts "route: after repair at $corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]] ps"
  report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# The technology LEF states no antenna rule and the kit has no diode cell, so there is nothing to repair.
# The check is run to show that.
check_antennas -report_file $out_dir/antenna.rpt

write_guides $build_dir/route.guide
write_db $build_dir/global_route.odb
