# Kanawha-LDC ECO 1
source [file join [file dirname [info script]] .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads
set out_dir $build_dir/eco1
file mkdir $out_dir
set start_time [clock seconds]

# Open the signed-off layout
set start_odb $root/build/flow/kanawha_ldc/final.odb
if {[info exists ::env(ECO1_START)] && $::env(ECO1_START) ne ""} {
  set start_odb [file normalize $::env(ECO1_START)]
}
read_physical
read_corner_timing {SS FF}
read_db $start_odb
source $derived_dir/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Time the start layout on its extracted wires
source $root/flow/kanawha_ldc/eco_round.tcl
extract_corners $start_odb $out_dir/start.spef
report_violations eco1 "start layout"

# Lock every start cell
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match FILL_* [$inst getName]]} {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

# Take the fill out to make room
remove_fillers

# Route on the first layout's layers, with M6 and M7 nearly closed
# The rerouted nets then stay below M6, whose straps and clock trunks the ECO must leave as they are.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.9 M7 0.9} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Record each pin's net, to find what the edit rewires
proc pin_nets {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $pins
}
set pins_before [pin_nets $block]

# Edit helpers, all by name
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc find_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco1: no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Add a cell, its pins given as pin and net pairs
# It is placed at the centre of its loads (side out) or of its inputs' drivers (side in), for the legalizer to finish.
proc new_cell {name master_name side connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set xs {}
  set ys {}
  foreach {pin net_name} $connections {
    set net [find_net $net_name]
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      if {($side eq "out" && [$iterm isOutputSignal] && [$other isInputSignal])
          || ($side eq "in" && [$iterm isInputSignal] && [$other isOutputSignal])} {
        lappend xs [lindex [$other_inst getLocation] 0]
        lappend ys [lindex [$other_inst getLocation] 1]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco1: nothing placed to put $name beside"
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Move a pin to another net
proc move_pin {inst_name pin_name net_name} {
  set iterm [find_pin $inst_name $pin_name]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# Hold the seen counts at zero while the core is in reset
# Each seen flip-flop stores D and drives QN, so D takes the synchronized count ANDed with apb_core_reset_n, the
# output of u_reset_core_to_apb's scan bypass (cell _59661_). One buffer feeds each group of flip-flops.
set core_reset_net [[[[$block findInst _59661_] findITerm Y] getNet] getName]
foreach {group width} {drop 16 solve 8} {
  set buffered [new_net eco1_${group}_seen_reset_n]
  for {set bit 0} {$bit < $width} {incr bit} {
    set flop "u_apb_regs.${group}_count_seen\\\[$bit\\\]\$_DFF_P_"
    set count_net [[[find_pin $flop D] getNet] getName]
    set d_net [new_net eco1_${group}_seen_d_$bit]
    move_pin $flop D [$d_net getName]
    new_cell eco1_${group}_seen_hold_$bit AND2x2_ASAP7_75t_L out [list A $count_net B [$buffered getName] Y [$d_net getName]]
  }
  new_cell eco1_${group}_seen_reset_buffer BUFx2_ASAP7_75t_L out [list A $core_reset_net Y [$buffered getName]]
}

# Read ID as 0x4C444302
# apb_prdata takes read_value when a transfer starts, so the decode of word 0 with the start term clears bit 0 and sets
# bit 1. The start term is the buffered AND of psel with no response pending (net4451), and net3677 is the buffered
# apb_reset_n, which must hold bit 1 at zero in reset.
set address_nets {}
for {set bit 2} {$bit < 12} {incr bit} {
  set bterm [$block findBTerm "apb_paddr\[$bit\]"]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    lappend address_nets [[[$buffer getFirstOutput] getNet] getName]
  }
}
if {[llength $address_nets] != 10} {
  error "eco1: expected one input buffer on each of apb_paddr\[11:2\], found [llength $address_nets]"
}
foreach name {eco1_id_upper eco1_id_middle eco1_id_lower eco1_id_word eco1_id_clear_n eco1_prdata0_d eco1_prdata1_d} {
  new_net $name
}
new_cell eco1_id_upper_or OR4x1_ASAP7_75t_L in [list A [lindex $address_nets 9] B [lindex $address_nets 8] C [lindex $address_nets 7] D [lindex $address_nets 6] Y eco1_id_upper]
new_cell eco1_id_middle_or OR4x1_ASAP7_75t_L in [list A [lindex $address_nets 5] B [lindex $address_nets 4] C [lindex $address_nets 3] D [lindex $address_nets 2] Y eco1_id_middle]
new_cell eco1_id_lower_or OR2x2_ASAP7_75t_L in [list A [lindex $address_nets 1] B [lindex $address_nets 0] Y eco1_id_lower]
new_cell eco1_id_decode NOR3x1_ASAP7_75t_L in [list A eco1_id_upper B eco1_id_middle C eco1_id_lower Y eco1_id_word]

set prdata0 "apb_prdata\\\[0\\\]\$_SDFFE_PN0P_"
set prdata1 "apb_prdata\\\[1\\\]\$_SDFFE_PN0P_"
set prdata0_next [[[find_pin $prdata0 D] getNet] getName]
set prdata1_next [[[find_pin $prdata1 D] getNet] getName]
move_pin $prdata0 D eco1_prdata0_d
move_pin $prdata1 D eco1_prdata1_d
new_cell eco1_prdata0_gate AND2x2_ASAP7_75t_L out [list A $prdata0_next B eco1_id_clear_n Y eco1_prdata0_d]
new_cell eco1_prdata1_set AO31x2_ASAP7_75t_L out [list A1 net4451 A2 eco1_id_word A3 net3677 B $prdata1_next Y eco1_prdata1_d]
new_cell eco1_id_clear NAND2x1_ASAP7_75t_L out [list A net4451 B eco1_id_word Y eco1_id_clear_n]

# Place the new cells in the gaps
# Every start cell is locked, so that nothing under the finished wires moves.
proc lock_start_cells {block start_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc place_new_cells {block start_cells} {
  set locked [lock_start_cells $block $start_cells]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new_cells $block $start_cells

# Repair only the nets that the edit adds
# Every start net is held with dont_touch, so repair can only buffer the new nets or size their drivers. Setup is
# left alone: the edit is on clk_apb's 10 ns paths. The new nets are estimated from placement, the rest are extracted.
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![string match eco1_* [$net getName]]} {
    $net setDoNotTouch 1
    dict set start_nets [$net getName] 1
  }
}
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/start.spef
}
report_violations eco1 "after the edit"
repair_design -slew_margin 20
repair_timing -hold -hold_margin 15 -skip_buffer_removal
foreach name [dict keys $start_nets] {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 2] ne [[$inst getMaster] getName]} {
    error "eco1: repair resized start cell $name"
  }
}
place_new_cells $block $start_cells
global_connect

# Count what the edit changed
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
    puts "eco1: start cell $name moved"
  }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
puts "eco1: $added cells added, $removed start cells removed, $moved start cells moved"
if {$moved > 0 || $removed > 0} {
  error "eco1: the edit moved or removed start cells"
}

# Clear the wires of every net whose pins changed
set pins_after [pin_nets $block]
set rewired [dict create]
foreach pin [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
  set old [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : {}}]
  set new [expr {[dict exists $pins_after $pin] ? [dict get $pins_after $pin] : {}}]
  if {$old ne $new} {
    foreach name [list $old $new] {
      if {$name ne {}} {
        dict set rewired $name 1
      }
    }
  }
}
foreach name [dict keys $rewired] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [dict size $rewired] nets rewired"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Take the clock nets' non-default rules off for the detailed route
# A detailed route of the unchanged route_05 layout in a new session found 72 spacing markers, every one between a
# clock net with a rule and a supply rail at a pin on M1 or M2, where the session that routed it found none, and its
# later passes tore up clean wires around them. Without the rules it found none. Each ruled net's wire is kept, to be
# put back after the route.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set kept [odb::dbWire_create $block]
    $kept append [$net getWire]
    lappend ruled_nets $net $rule $kept
    $net setNonDefaultRule NULL
  }
}
puts "eco1: [expr {[llength $ruled_nets] / 3}] clock nets routed without their rules"

# Route the rewired nets in detail, keeping every other wire
set route_failed [catch {detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -verbose 1} message]
if {$route_failed} {
  puts "eco1: detailed_route stopped: $message"
  set drc_count -1
} else {
  set drc_count [detailed_route_num_drvs]
}
# Put back the rules, and the kept wire of each ruled net whose shapes the router left as they were
# The router writes such a net back with TAPER on every segment, which changes no shape, so only the layer and
# coordinate entries are compared.
proc wire_shapes {wire} {
  set shapes {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    set opcode [$wire getOpcode $i]
    if {($opcode & 0x1f) != 3} {
      lappend shapes [expr {$opcode & ~0x40}]:[$wire getData $i]
    }
  }
  return $shapes
}
set restored 0
foreach {net rule kept} $ruled_nets {
  $net setNonDefaultRule $rule
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $kept]} {
    odb::dbWire_destroy $wire
    $kept attach $net
    incr restored
  } else {
    puts "eco1: the router changed the wires of clock net [$net getName]"
    odb::dbWire_destroy $kept
  }
}
puts "eco1: $restored clock nets keep the first route's wires"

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
check_antennas -report_file $out_dir/antenna.rpt

# Write the layout, routed or not
write_db $build_dir/eco1.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
set routed [design_is_routed -verbose]
puts "eco1: $drc_count routing violations, [expr {$routed ? {every net routed} : {unrouted nets left}}], [expr {([clock seconds] - $start_time) / 60}] minutes"

# Fail the stage on a route that did not finish
if {$route_failed || $drc_count != 0 || !$routed} {
  error "eco1: the route did not finish; the best routed database was written"
}
