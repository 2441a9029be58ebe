# Kanawha-LDC detailed routing
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
source $root/flow/common/fill.tcl
set_thread_count $threads
set out_dir $build_dir/route
file mkdir $out_dir

read_physical
read_db $build_dir/global_route.odb
read_guides $build_dir/route.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Fill every gap with decap cells, and with filler cells where no decap fits, before the wires are drawn around them.
# A gap takes the threshold flavour of its neighbours, so every flavour is offered.
fill_gaps

# Route in detail on M2 to M7
detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out_dir/antenna.rpt
tee -file $out_dir/utilization.rpt {report_design_area}
write_db $build_dir/route.odb
