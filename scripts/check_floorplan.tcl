# Floorplan and scan check
source [file join [file dirname [info script]] .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
read_physical
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc verdict {passed name detail} {
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "MISS  %-22s %s" $name $detail]
    incr ::misses
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die dx]
set die_height [$die dy]
set ratio [expr {double($die_width) / $die_height}]
verdict [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] outline [format "die %.3f x %.3f um, ratio %.3f" [microns $die_width] [microns $die_height] $ratio]

# Find the notch blockage at the northeast corner
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  verdict 0 notch "no placement blockage at the northeast corner"
  puts "check_floorplan: $misses misses"
  exit 1
}
set notch_lx [$notch xMin]
set notch_ly [$notch yMin]
set notch_ux [$die xMax]
set notch_uy [$die yMax]
set notch_width [expr {double($notch_ux - $notch_lx) / $die_width}]
set notch_height [expr {double($notch_uy - $notch_ly) / $die_height}]
verdict [expr {abs($notch_width - $notch_width_fraction) <= 0.01 && abs($notch_height - $notch_height_fraction) <= 0.01}] notch_size \
  [format "notch %.1f%% wide, %.1f%% tall from %.3f, %.3f um" [expr {100 * $notch_width}] [expr {100 * $notch_height}] [microns $notch_lx] [microns $notch_ly]]

# Keep rows, cells and pins out of the notch
set inside 0
foreach row [$block getRows] {
  incr inside [overlaps [$row getBBox] $notch_lx $notch_ly $notch_ux $notch_uy]
}
verdict [expr {$inside == 0}] notch_rows "$inside rows reach into the notch"
set inside 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr inside [overlaps [$inst getBBox] $notch_lx $notch_ly $notch_ux $notch_uy]
  }
}
verdict [expr {$inside == 0}] notch_cells "$inside instances reach into the notch"
set inside {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMax] >= $notch_lx && [$box yMax] >= $notch_ly} {
    lappend inside [$bterm getName]
  }
}
verdict [expr {[llength $inside] == 0}] notch_pins "[llength $inside] pins on the notch edges [lrange $inside 0 4]"

# Block the notch on every routing layer from its own edges
set unblocked {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_lx && [$box yMin] <= $notch_ly && [$box xMax] >= $notch_ux && [$box yMax] >= $notch_uy} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked [$layer getName]
  }
}
verdict [expr {[llength $unblocked] == 0}] notch_layers "layers not obstructed from the notch edges: [expr {[llength $unblocked] ? $unblocked : {none}}]"

# No rail, strap, via or routed wire of the block inside the notch
# Special wires are read box by box, and every signal wire shape by shape (metal of segments, patches and vias).
source $root/flow/common/eco_route.tcl
set special {}
set special_count 0
set wired {}
set wired_count 0
set nets_read 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special_count
      if {[overlaps $box $notch_lx $notch_ly $notch_ux $notch_uy]} {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend special [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] $layer \
                           [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr nets_read
  foreach rectangle [wire_rectangles $wire] {
    lassign $rectangle layer_name lx ly ux uy
    incr wired_count
    if {$lx < $notch_ux && $ux > $notch_lx && $ly < $notch_uy && $uy > $notch_ly} {
      lappend wired [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] $layer_name [microns $lx] [microns $ly] [microns $ux] [microns $uy]]
    }
  }
}
if {$special_count == 0} {
  verdict 0 notch_rails "the database has no special wires, so the rails could not be read"
} else {
  verdict [expr {[llength $special] == 0}] notch_rails "[llength $special] of $special_count rail, strap and via boxes reach into the notch [lrange $special 0 2]"
}
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) && $nets_read == 0} {
  verdict 0 notch_wires "no net of the routed database has a wire, so the routed shapes could not be read"
}
verdict [expr {[llength $wired] == 0}] notch_wires "[llength $wired] routed shapes reach into the notch ($nets_read routed nets read) [lrange $wired 0 2]"
foreach line [lrange $special 0 49] {
  puts "INFO  notch_rail             $line"
}
foreach line [lrange $wired 0 49] {
  puts "INFO  notch_wire             $line"
}

# Utilization of the L from the synthesized area
set core_area [expr {double([$core dx]) * [$core dy]}]
set l_area [expr {($core_area - double([$core xMax] - $notch_lx) * ([$core yMax] - $notch_ly)) / $dbu / $dbu}]
set stat [open $build_dir/synth/stat.txt]
set synth_area [lindex [regexp -inline -line {^cell_area_um2 (\S+)$} [read $stat]] 1]
close $stat
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
  set placed_area [expr {$placed_area + $area}]
}
set utilization [expr {100 * ($synth_area + $macro_area) / $l_area}]
verdict [expr {abs($utilization - 100 * $target_utilization) <= 1.0}] utilization \
  [format "synthesized cells and macros fill %.1f%% of the L (%.1f um2), target %.0f%%" $utilization $l_area [expr {100 * $target_utilization}]]
puts [format "INFO  %-22s %.1f%% with every placed cell, taps and repair included" placed_utilization [expr {100 * $placed_area / $l_area}]]

# Pin edges
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return none
}
set rules {
  {stats_* west} {clk_pix west} {rst_pix_n west}
  {pred_* south} {drive_* east}
  {apb_* north} {irq north} {clk_apb north} {rst_apb_n north}
  {scan_* {west south}} {clk_core {south east}} {rst_core_n {south east}}
}
foreach rule $rules {
  lassign $rule pattern edges
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set edge [pin_edge $bterm]
    set box [$bterm getBBox]
    if {$edge ni $edges || ($edge eq "east" && [$box yMax] > $notch_ly) || ($edge eq "north" && [$box xMax] > $notch_lx)} {
      lappend wrong "[$bterm getName]:$edge"
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern" "$count on [join $edges { or }], [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# Core clock and reset beside a core interface
foreach name {clk_core rst_core_n} {
  set bterm [$block findBTerm $name]
  set nearest 1e9
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    foreach other [$block getBTerms] {
      if {[string match pred_* [$other getName]] || [string match drive_* [$other getName]]} {
        set other_box [$other getBBox]
        set distance [expr {abs([$box xCenter] - [$other_box xCenter]) + abs([$box yCenter] - [$other_box yCenter])}]
        set nearest [expr {min($nearest, $distance)}]
      }
    }
  }
  verdict [expr {[microns $nearest] <= 30.0}] "pins $name beside" [format "%.1f um from the nearest stream pin" [microns $nearest]]
}

# Macro row
set row_order {targets_bank0 targets_bank1 targets_bank2 gains_bank0 gains_bank1 gains_bank2 codes_set0_bank0 codes_set0_bank1 codes_set0_bank2 codes_set1_bank0 codes_set1_bank1 codes_set1_bank2}
set row {}
set weights {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend row [list [[$inst getBBox] xMin] $inst]
  } elseif {$master eq "fakeram_256x64"} {
    lappend weights $inst
  }
}
set row [lsort -integer -index 0 $row]
verdict [expr {[llength $row] == 12}] macro_count "[llength $row] fakeram_256x128 in the row"
set index 0
set previous_east [$core xMin]
foreach entry $row {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set name [$inst getName]
  set expected [lindex $row_order $index]
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  set gap [microns [expr {[$box xMin] - $previous_east}]]
  set problems {}
  if {![regexp "(^|\[./\])u_${expected}(\[./\]|$)" $name]} { lappend problems "expected u_$expected" }
  if {[$inst getOrient] ne $orient} { lappend problems "orientation [$inst getOrient], expected $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[microns [expr {[$box yMin] - [$core yMin]}]] > 5.0} { lappend problems "not at the south edge" }
  if {$index == 0 && $gap < 18.0} { lappend problems [format "west gap %.2f um" $gap] }
  if {$index % 2 == 1 && $gap < 12.0} { lappend problems [format "channel %.2f um" $gap] }
  if {[$box yMax] > $notch_ly} { lappend problems "reaches the left arm" }
  verdict [expr {[llength $problems] == 0}] "macro $index" [format "%s %s at %.3f %.3f, gap %.2f um %s" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $gap [join $problems {, }]]
  set previous_east [$box xMax]
  incr index
}
foreach inst $weights {
  set box [$inst getBBox]
  set in_arm [expr {[$box yMin] >= $notch_ly && [$box xMax] <= $notch_lx && [regexp {(^|[./])u_weights([./]|$)} [$inst getName]]}]
  verdict $in_arm macro_weights [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
verdict [expr {[llength $weights] == 1}] macro_weights_count "[llength $weights] fakeram_256x64"

# Macro pins on the M4 and M5 tracks, macros apart
foreach {layer_name axis} {M4 y M5 x} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set on_track($layer_name) {}
  foreach coordinate [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
    dict set on_track($layer_name) $coordinate 1
  }
}
set off_grid 0
set macro_pins 0
foreach inst [concat [lmap entry $row {lindex $entry 1}] $weights] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr macro_pins
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $on_track(M4) $y] || ![dict exists $on_track(M5) $x]} {
      incr off_grid
    }
  }
}
verdict [expr {$macro_pins > 0 && $off_grid == 0}] macro_tracks "$off_grid of $macro_pins macro pins off the M4 and M5 tracks"
set overlapping 0
set macros [concat [lmap entry $row {lindex $entry 1}] $weights]
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [overlaps [$first getBBox] [[$second getBBox] xMin] [[$second getBBox] yMin] [[$second getBBox] xMax] [[$second getBBox] yMax]]} {
      incr overlapping
    }
  }
}
verdict [expr {$overlapping == 0}] macro_overlap "[expr {$overlapping / 2}] overlapping pairs"

# Routing layers
set above {}
set seen_top 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {$seen_top} {
    lappend above [$layer getName]
  }
  if {[$layer getName] eq $max_routing_layer} {
    set seen_top 1
  }
}
verdict [expr {$seen_top && [llength $above] == 0 && $max_routing_layer eq "M7"}] layers_database "top routing layer $max_routing_layer, above it: [expr {[llength $above] ? $above : {none}}]"
set named {}
foreach file [list $derived_dir/make_tracks.tcl $derived_dir/setRC.tcl $derived_dir/fastroute.tcl $tech_lef] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach layer {M8 M9 V7 V8 V9 Pad} {
    if {[regexp "\\m${layer}\\M" $text]} {
      lappend named "[file tail $file]:$layer"
    }
  }
}
verdict [expr {[llength $named] == 0}] layers_settings "layers above M7 named in the settings: [expr {[llength $named] ? $named : {none}}]"

# Trace a net back through buffers and clock gates to its port
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Find the net beyond buffers that reaches a scan input or a scan output
proc buffered_scan_net {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach port [$output getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return $output
        }
      }
      foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          return $output
        }
      }
      lappend nets $output
    }
  }
  return ""
}

# Scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set port_domains {}
foreach {domain count} $scan_chains {
  lappend port_domains {*}[lrepeat $count $domain]
}
if {[llength $scan_flops] == 0} {
  puts "SKIP  chains                 no scan flops yet, so no chain to measure"
} else {
  set on_chain 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\\?\[([0-9]+)\\?\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    for {set step 0} {$step < 100000 && $end eq ""} {incr step} {
      if {$net eq "NULL" || $net eq ""} {
        set end "nowhere"
        break
      }
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          set end [$port getName]
        }
      }
      if {$end ne ""} {
        break
      }

      # Step to the next scan input, or else through buffers to a scan input or output
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          incr length
          set last $inst
          dict set domains [source_port [[$inst findITerm CLK] getNet]] 1
          set next [[$inst findITerm QN] getNet]
        }
      }
      if {$next eq ""} {
        set next [buffered_scan_net $net]
      }
      set net $next
    }
    incr on_chain $length
    set expected [lindex $port_domains $index]
    set problems {}
    if {$length > $scan_chain_limit} { lappend problems "over $scan_chain_limit" }
    if {[dict keys $domains] ne [list $expected]} { lappend problems "expected $expected alone" }
    if {$end eq "nowhere"} { lappend problems "reaches no scan output" }
    if {$last ne "" && [regexp $sync_first_stage_pattern [$last getName]]} { lappend problems "ends on the synchronizer stage [$last getName]" }
    verdict [expr {[llength $problems] == 0}] "chain [$bterm getName]" "$length flops to $end, clocks [dict keys $domains] [join $problems {, }]"
  }
  verdict [expr {$on_chain == [llength $scan_flops]}] chain_cover "$on_chain of [llength $scan_flops] scan flops on a chain"
}

puts "check_floorplan: $misses misses"
exit [expr {$misses > 0}]
