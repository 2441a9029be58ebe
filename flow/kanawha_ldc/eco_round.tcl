# Kanawha-LDC ECO round: repair on extracted wires and route only what changed
# Sourced by post_route.tcl and eco.tcl.
source [file join [file dirname [info script]] .. common fill.tcl]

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

# Print the violations at both corners and return how many there are
proc report_violations {stage label} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene ss max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene ff min]]
  set counts [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
                [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [format "%s: %s: setup %.1f ps at ss, %d endpoints; hold %.1f ps at ff, %d endpoints; slew %d, capacitance %d" \
          $stage $label $setup [lindex $counts 0] $hold [lindex $counts 1] [lindex $counts 2] [lindex $counts 3]]
  return [tcl::mathop::+ {*}$counts]
}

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

# Repair slew, capacitance, setup and hold with local changes, and route the nets that changed.
# Returns the detailed router's violation count, or -1 when a pin was left without access.
# A stage in a new session gives route_command, which takes detailed_route's arguments (eco_detailed_route),
# and a stage may ask for more setup margin than the post-route round's 5 ps.
proc eco_round {stage block out_dir {route_command detailed_route} {setup_margin 5}} {
  global min_routing_layer max_routing_layer
  set before [cell_states $block]

  # Set the layers before the incremental router starts, as the first route had them
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  foreach {layer adjustment} {M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # A long-wire limit above the die keeps repair from splitting nets in the macro pin channels.
  # On the route_04 layout those splits left 312 markers that no route could clear, most of them shorts with memory read nets.
  repair_design -slew_margin 5 -max_wire_length 1000
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 10 -repair_tns 100 -skip_buffer_removal

  # Find the new, resized and rewired cells
  set repaired [cell_states $block]
  set changed [dict create]
  dict for {name state} $repaired {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      dict set changed $name 1
    }
  }
  puts "$stage: [dict size $changed] cells added, resized or rewired"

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
  set rerouted 0
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stage: $rerouted nets to route again"

  # Tie the new cells to the supplies, and route the changed nets globally
  global_connect
  global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt

  # Route in detail, keeping every other wire.
  # A pin of an untouched net can be left without an access point (DRT-1231).
  # The router then stops, so that net's wires are cleared too and the route is run once more.
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {{*}$route_command -output_drc $out_dir/drc_eco.rpt -output_maze $out_dir/maze_eco.log -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set drc_count [detailed_route_num_drvs]
      puts "$stage: incremental route left $drc_count violations"
      return $drc_count
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
      error "$stage: detailed_route failed: $message"
    }
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $pin_name]
    }
    set net [$iterm getNet]
    puts "$stage: $pin_name has no access point, routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stage: incremental route left a pin without access"
  return -1
}

# Count the markers in a detailed router's report, none when the stage before wrote no report
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Repair a routed layout on its extracted wires and route only what changed, as the post-route and ECO stages do.
# The stage has read the layout, its parasitics and the constraints, and gives the markers that the layout carries.
# The result is written to target, or the source is passed on unchanged when nothing needs repair and no marker
# is left. Returns the router's marker count, or -2 when unchanged.
proc repair_routed_layout {stage block out_dir source target {markers 0}} {
  set start_time [clock seconds]
  set violations [report_violations $stage before]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_before.rpt

  # Route a layout that carries markers again, even with nothing to repair
  if {$markers > 0} {
    puts "$stage: [file tail $source] carries $markers router markers, so the stage routes it again"
    incr violations
  }

  # Keep setup margin for sign-off.
  # Sign-off read route_05's setup slack 5 ps under the ECO stage's extracted figure, and the project's goal is 20 ps,
  # so a setup slack under 30 ps counts as a miss here, and the repair works to a 40 ps margin.
  set setup_target 30.0
  set setup_margin 40.0
  set setup_slack [sta::time_sta_ui [sta::worst_slack_scene ss max]]
  if {$setup_slack < $setup_target} {
    puts [format "%s: setup %.1f ps at ss is under the stage's %.0f ps target, so the repair works to a %.0f ps margin" \
            $stage $setup_slack $setup_target $setup_margin]
    incr violations
  }

  # Pass the layout on when there is nothing to repair
  if {$violations == 0} {
    puts "$stage: nothing to repair, so [file tail $source] is kept unchanged"
    puts "$stage: nothing rerouted, so no signal wire was measured against the clock rule's spacing"
    file copy -force $source $target
    return -2
  }

  # Take the fill out to make room, and route the changes with the clock nets' rules taken off
  remove_fillers
  set drc_count [eco_round $stage $block $out_dir [list eco_detailed_route $stage $out_dir] $setup_margin]

  # Carry a route that left markers on to fill, GDS and sign-off, which judge them.
  # The layout before the repair is never passed on in its place, since that would drop the repair without a trace.
  set name [file tail $target]
  if {$drc_count > 0} {
    puts "$stage: WARNING: the incremental route left $drc_count markers ($out_dir/drc_eco.rpt)"
    puts "$stage: WARNING: $name is this stage's own layout with those markers, for the finish stage and sign-off to judge"
  } elseif {$drc_count < 0} {
    puts "$stage: WARNING: the incremental route left a pin without access, so nets stay unrouted"
  }
  check_antennas -report_file $out_dir/antenna.rpt
  fill_gaps
  write_db $target

  # Stop on an unrouted net
  if {![design_is_routed -verbose]} {
    error "$stage: the design has unrouted nets"
  }

  # Time the new wires
  extract_corners $target $out_dir/after.spef
  report_violations $stage after
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_after.rpt
  puts "$stage: $drc_count routing violations, [expr {([clock seconds] - $start_time) / 60}] minutes"
  if {$drc_count > 0} {
    puts "$stage: WARNING: $name carries $drc_count router markers on to the finish stage and sign-off"
  }

  # Stop on a spacing count that could not be measured
  if {$eco_route::spacing_count < 0} {
    error "$stage: the spacing of the rerouted signal wires to the clock wires could not be measured"
  }
  return $drc_count
}
