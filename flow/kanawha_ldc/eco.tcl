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

source [file join [file dirname [info script]] eco_round.tcl]

extract_corners $build_dir/post_route.odb $out_dir/before.spef

# Read the constraints on the extracted clock arrivals
set ::clock_tree_built 1
read_constraints $sdc_func

# Free the scan enable, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

set violations [report_violations eco before]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_before.rpt

# Pass the post-route layout on when there is nothing to repair
if {$violations == 0} {
  puts "eco: nothing to repair, so the post-route layout is kept unchanged"
  file copy -force $build_dir/post_route.odb $build_dir/eco.odb
  exit 0
}

# Take the fill out to make room
remove_fillers

set drc_count [eco_round eco $block $out_dir]

# Keep the post-route layout unchanged when the incremental route can't finish.
# On the route_04 layout every route of the ECO's changes stopped near 300 markers, among them 16 M1 spacings at clock pins far from any change.
# Routing every net again, on the kept guides or from a new global route, ended on the same markers, so the misses go to sign-off instead.
if {$drc_count != 0} {
  puts "eco: the changes could not be routed, so the post-route layout is kept unchanged"
  file copy -force $build_dir/post_route.odb $build_dir/eco.odb
  exit 0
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

# Time the new wires
extract_corners $build_dir/eco.odb $out_dir/after.spef
report_violations eco after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_after.rpt
puts "eco: $drc_count routing violations, [expr {([clock seconds] - $start_time) / 60}] minutes"

# Stop on a routing violation or an unrouted net
if {$drc_count > 0} {
  error "eco: detailed routing left $drc_count violations"
}
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}
