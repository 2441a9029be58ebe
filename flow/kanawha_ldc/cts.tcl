# Kanawha-LDC clock tree
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $build_dir/cts
file mkdir $out_dir

read_physical
read_corner_timing {SS FF}
read_db $build_dir/place.odb
read_constraints $sdc_func
source $derived_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# Take the memories off their clock nets.
# The tree builder would put them on a macro tree of their own, clocked well before the registers.
# A memory behind a clock gate keeps its gate, and the gate comes off the clock net in its place.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set pin [$gate findITerm CLK]
    } else {
      set gate ""
    }
    lappend memory_clocks [list $inst [$pin getNet] $gate]
    $pin disconnect
  }
}
puts "cts: [llength $memory_clocks] memory clock pins taken off their nets"

# Build the trees
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -repair_clock_nets

# Split the leaves that reach too far.
# The tree builder clustered seven sparse registers along the top of the macro row into one leaf whose last
# clock pin stood 88 um from its driver, and that pin's slew was 66 ps at TT against the 60 ps limit.
# Every other leaf of that tree reached 34 um at most. A leaf beyond the reach limit keeps the registers on
# one side of its widest gap, and the rest move to a copy of its driver, fed like it and placed among them,
# so that they keep the tree's depth.
set leaf_reach_limit 50.0
set dbu [$block getDbUnitsPerMicron]
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}
proc leaf_reach {net sinks} {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set reach 0
  foreach sink $sinks {
    lassign $sink iterm x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return $reach
}
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [$net getFirstOutput] ne "NULL"} {
    lappend leaves $net
  }
}
set split_count 0
while {[llength $leaves] > 0} {
  set net [lindex $leaves 0]
  set leaves [lrange $leaves 1 end]
  set sinks [leaf_sinks $net]
  set reach [expr {[leaf_reach $net $sinks] / double($dbu)}]
  if {$reach <= $leaf_reach_limit || [llength $sinks] < 2} {
    continue
  }
  # Cut along the wider side of the sinks' box, at its widest gap
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low [lrange $sinks 0 [expr {$cut - 1}]]
  set high [lrange $sinks $cut end]

  # The side nearer the driver stays on the leaf
  set driver [[$net getFirstOutput] getInst]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low_distance [expr {abs([lindex $low end $axis] - $driver_position)}]
  set high_distance [expr {abs([lindex $high 0 $axis] - $driver_position)}]
  set moved [expr {$low_distance <= $high_distance ? $high : $low}]

  set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_[$driver getId]"]
  set copy_net [odb::dbNet_create $block "clknet_split_[$driver getId]"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  incr split_count
  puts [format "cts: %s reached %.1f um; %d of its %d clock pins moved to %s" \
          [$net getName] $reach [llength $moved] [llength $sinks] [$copy_net getName]]
  lappend leaves $net $copy_net
}
puts "cts: $split_count leaves split at a reach of $leaf_reach_limit um"

# Find for each memory the leaf of its clock's register tree nearest its clock pin
set memory_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach entry $memory_clocks {
  lassign $entry inst root gate
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set output [$load getFirstOutput]
      if {[string match BUF* $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers == 0 || $driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register leaf under [$root getName] for [$inst getName]"
  }

  # Drive the memory from a buffer of its own beside the leaf buffer and fed like it.
  # Its clock pin loads 25 fF, as much as a leaf of registers, and on the leaf net it slowed the registers' clock edge.
  # A gated memory takes its gate there instead, sized up to drive the pin as the buffer would.
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  if {$gate ne ""} {
    $gate swapMaster $memory_gate_master
    [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    set buffer $gate
  } else {
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_memory_[$inst getId]"]
    set net [odb::dbNet_create $block "clknet_memory_[$inst getId]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
  }
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-45s beside %-28s %6.1f um from its driver" [$inst getName] [$nearest getName] \
          [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
repair_clock_nets
detailed_placement

# Read the constraints again, now that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# Free the scan enable, so that shift paths get hold repair.
# The enable is given no input delay: it is static in each mode, and timing it against the built tree would buffer every flop's SE pin.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# Reorder the chains along the clock leaves.
# A scan path from one leaf to a leaf with a later clock needs hold buffers, and such paths took most of them.
# Leaves whose clocks arrive within a 5 ps step are taken nearest first, which keeps the scan wires short.
set scan_chain_file $build_dir/scan_chains.txt
set scan_reorder_latency_step 5.0
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement
report_clock_skew > $out_dir/skew_before_repair.rpt
foreach corner {ss ff} {
  puts "cts: before repair at $corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]] ps"
}

# Repair setup and hold at both corners.
# The hold margin covers the difference between these estimates and extracted wires.
repair_timing -setup -hold -hold_margin 15 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report each corner
foreach corner {ss ff} {
  puts "cts: after repair at $corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]] ps"
  report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/hold_$corner.rpt
}
report_clock_skew > $out_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
tee -file $out_dir/utilization.rpt {report_design_area}
write_db $build_dir/cts.odb
