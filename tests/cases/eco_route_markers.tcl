# ECO stage whose detailed route stops before it is clean.
# Runs flow/kanawha_ldc/eco.tcl unchanged, with detailed_route held to its first two iterations, so that the
# incremental route of the repair leaves markers. The stage must then write its own layout with those markers
# and go on to fill and extraction, never passing the post-route layout on in its place.
rename detailed_route eco_route_markers_detailed_route
proc detailed_route {args} {
  puts "eco_route_markers: detailed_route held to iterations 0 and 1"
  eco_route_markers_detailed_route {*}$args -droute_end_iter 1
}
source [file join [file dirname [info script]] .. .. flow kanawha_ldc eco.tcl]
