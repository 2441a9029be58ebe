# Kanawha-LDC ECO on the routed layout
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $build_dir/eco
file mkdir $out_dir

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

# Count the markers that the post-route stage's route left.
# That stage carries them on rather than stopping: on Release 2.0's layout it left 262, and this stage's route cleared them.
set post_route_markers [count_markers $build_dir/post_route/drc_eco.rpt]
puts "eco: the post-route layout carries $post_route_markers router markers"

# Repair to the setup target and route the changes
repair_routed_layout eco $block $out_dir $build_dir/post_route.odb $build_dir/eco.odb $post_route_markers
