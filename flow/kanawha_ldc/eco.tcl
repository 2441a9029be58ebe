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

# Extract the routed wires in a session of their own and read them for each corner.
# extract_parasitics rewrites the routed wires in memory: after it, the detailed router found 35,197 violations
# in a 30 x 20 um window of the clean route, and a detailed route of 47 changed nets stood at a million markers.
proc extract_corners {odb spef} {
  global root
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit $root/flow/kanawha_ldc/extract.tcl > [file rootname $spef].log 2>@1
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
extract_corners $build_dir/post_route.odb $out_dir/before.spef

# Read the constraints on the extracted clock arrivals
set ::clock_tree_built 1
read_constraints $sdc_func

# Free the scan enable, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

# Count the violations at both corners
proc report_violations {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene ss max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene ff min]]
  puts [format "eco: %s: setup %.1f ps at ss, %d endpoints; hold %.1f ps at ff, %d endpoints; slew %d, capacitance %d" \
          $label $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_violations before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_before.rpt

# Record each cell's master, place and connections
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}
set before [cell_states $block]

# Take the fill out to make room
remove_fillers

# Set the layers before the incremental router starts, as the first route had them
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair slew, capacitance, setup and hold with local changes
# A long-wire limit above the die keeps repair from splitting nets in the macro pin channels.
# On the route_04 layout those splits left 312 markers that no route could clear, most of them shorts with memory read nets.
repair_design -slew_margin 5 -max_wire_length 1000
repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -repair_tns 100 -skip_buffer_removal

# Find the new, resized and rewired cells
set repaired [cell_states $block]
set changed [dict create]
dict for {name state} $repaired {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    dict set changed $name 1
  }
}
puts "eco: [dict size $changed] cells added, resized or rewired"

# Legalize only the changed cells.
# Every other cell is locked, so that no routed neighbour moves under its wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets whose pins changed or moved.
# A cell that kept its master and place adds only the nets of its rewired pins.
set after [cell_states $block]
set reroute [dict create]
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
  if {$old eq $new} {
    continue
  }
  set old_pins [lindex $old 3]
  set new_pins [lindex $new 3]
  if {$old ne {} && $new ne {} && [lrange $old 0 2] eq [lrange $new 0 2]} {
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
      set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : {}}]
      set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : {}}]
      if {$old_net ne $new_net} {
        foreach net [list $old_net $new_net] {
          if {$net ne {}} {
            dict set reroute $net 1
          }
        }
      }
    }
  } else {
    foreach {pin net} [concat $old_pins $new_pins] {
      dict set reroute $net 1
    }
  }
}

# Clear the wires of those nets
set rerouted {}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend rerouted $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets to route again"

# Tie the new cells to the supplies before routing
global_connect

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Route in detail, keeping every other wire.
# The database keeps the first route's guides on every net, so track assignment still covers all nets.
# The router's first passes skip every net that has wires, and clearing those guides instead left 1.5 million markers.
# A pin of an untouched net can be left without an access point (DRT-1231).
# The router then stops, so that net's wires are cleared too and the route is run once more.
set drc_count -1
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    set drc_count [detailed_route_num_drvs]
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
    error "eco: detailed_route failed: $message"
  }
  set iterm [$block findITerm [string map {\\ {}} $pin_name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $pin_name]
  }
  set net [$iterm getNet]
  puts "eco: $pin_name has no access point, routing [$net getName] again"
  lappend rerouted $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: incremental route left [expr {$drc_count < 0 ? "a pin without access" : "$drc_count violations"}]"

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
report_violations after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_after.rpt
puts "eco: [llength $rerouted] nets rerouted, $drc_count routing violations, [expr {([clock seconds] - $start_time) / 60}] minutes"

# Stop on a routing violation or an unrouted net
if {$drc_count > 0} {
  error "eco: detailed routing left $drc_count violations"
}
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}
