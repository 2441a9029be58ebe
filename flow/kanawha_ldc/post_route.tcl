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
source $root/flow/common/eco_route.tcl

# Extract the routed wires for both corners
extract_corners $build_dir/route.odb $out_dir/$design.spef

# Read the constraints on the extracted clock arrivals
set ::clock_tree_built 1
read_constraints $sdc_func

# Free the scan enable, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

# Repair on the first route and route only the nets that changed.
# Release 1.3 routed every signal wire again here and lost up to 140 ps of setup: the new global route
# took long detours on nets that the first route had kept short (runs/speed_02.rst). The clock nets'
# rules are taken off for the route and put back with their first wires, as in the ECO stage.
file delete -force $out_dir/drc_eco.rpt
repair_routed_layout post_route $block $out_dir $build_dir/route.odb $build_dir/post_route.odb \
  [count_markers $build_dir/route/drc.rpt]
