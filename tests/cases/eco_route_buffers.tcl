# ECO route of buffers beside the clock tree
source [file join [file dirname [info script]] .. .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
source $root/flow/common/eco_route.tcl
set_thread_count $threads
set out_dir $build_dir/route
file mkdir $out_dir
set start_time [clock seconds]
set buffer_count 6

read_physical
read_db $build_dir/post_route.odb
set block [ord::get_db_block]

# Record every cell's place
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Start the incremental global route on the flow's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# List the drivers of routed signal nets with one to eight loads
set drivers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0
      || [llength [$net getITerms]] < 2 || [llength [$net getITerms]] > 9} {
    continue
  }
  lappend drivers [list $inst $net {*}[$inst getLocation]]
}
puts "eco_route_buffers: [llength $drivers] cells drive a routed signal net"

# Pick the driver nearest a sink of each ruled clock net, one net each
set ruled_names {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled_names [$net getName]
  }
}
set picked [dict create]
foreach clock_name [lsort $ruled_names] {
  if {[dict size $picked] == $buffer_count} {
    break
  }
  set sink NULL
  foreach iterm [[$block findNet $clock_name] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set sink [$iterm getInst]
      break
    }
  }
  if {$sink eq "NULL"} {
    continue
  }
  lassign [$sink getLocation] sink_x sink_y
  set best {}
  set best_distance {}
  foreach driver $drivers {
    lassign $driver inst net x y
    if {[dict exists $picked [$net getName]]} {
      continue
    }
    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  lassign $best inst net x y
  dict set picked [$net getName] [list $inst $x $y]
  puts "eco_route_buffers: buffer [$net getName] from [$inst getName], [expr {$best_distance / 1000.0}] um from [$sink getName] on $clock_name"
}
if {[dict size $picked] != $buffer_count} {
  error "eco_route_buffers: found [dict size $picked] nets to buffer, expected $buffer_count"
}

# Put a buffer in front of every load of each picked net, at its driver
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set index 0
foreach {name pick} $picked {
  lassign $pick inst x y
  set net [$block findNet $name]
  set buffered [odb::dbNet_create $block eco_route_net_$index]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_route_buffer_$index]
  [$buffer findITerm [lindex $buffer_cell 1]] connect $net
  [$buffer findITerm [lindex $buffer_cell 2]] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  odb::dbWire_destroy [$net getWire]
  incr index
}
global_connect

# Legalize the buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    error "eco_route_buffers: start cell $name moved"
  }
}
puts "eco_route_buffers: $buffer_count buffers placed, no start cell moved"

# Route the changed nets globally, then in detail with the clock rules off
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
set markers [eco_detailed_route eco_route_buffers $out_dir -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -verbose 1]
write_db $out_dir/routed.odb

# Check the figures
set ruled_count [llength $ruled_names]
set minutes [expr {([clock seconds] - $start_time) / 60}]
puts "eco_route_buffers: $markers markers, $eco_route::restored of $ruled_count clock wires restored,\
      $eco_route::spacing_count rerouted signal wires inside the clock rule's spacing, $minutes minutes on $threads threads"
set failures {}
if {$markers != 0} {
  lappend failures "$markers markers"
}
if {$eco_route::restored != $ruled_count} {
  lappend failures "clock wires not restored: $eco_route::changed_clock_nets"
}
if {$eco_route::spacing_count < 0} {
  lappend failures "spacing not measured"
}
if {![design_is_routed -verbose]} {
  lappend failures "unrouted nets"
}
if {[llength $failures] > 0} {
  error "eco_route_buffers: [join $failures {, }]"
}
puts "eco_route_buffers: the ECO routed clean with every clock wire restored"
