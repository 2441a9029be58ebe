# ECO detailed route on a routed database

# Results of the last route, with the spacing count at -1 until one is measured
namespace eval eco_route {
  variable spacing_count -1
  variable restored 0
  variable changed_clock_nets {}
}

# Wire entries as one string
proc wire_entries {wire} {
  set entries {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend entries [$wire getOpcode $i]:[$wire getData $i]
  }
  return [join $entries " "]
}

# Wire entries without rule entries and default-width flags.
# The router writes a net that it routed without its rule back with TAPER on every segment, which changes no shape
# while the rule's widths are the default widths, so only the layer and coordinate entries are compared.
proc rule_free_entries {wire} {
  set entries {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    set opcode [$wire getOpcode $i]
    if {($opcode & 0x1f) != 3} {
      lappend entries [expr {$opcode & ~0x40}]:[$wire getData $i]
    }
  }
  return [join $entries " "]
}

# Take the clock nets' rules off, keeping a copy of each wire.
# Returns net, rule and kept wire for each ruled net.
proc release_clock_rules {stage block} {
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    set kept NULL
    if {[$net getWire] ne "NULL"} {
      set kept [odb::dbWire_create $block]
      $kept append [$net getWire]
    }
    lappend ruled $net $rule $kept
    $net setNonDefaultRule NULL
  }
  puts "$stage: [expr {[llength $ruled] / 3}] clock nets routed without their rules"
  return $ruled
}

# Put the rules back, and the kept wire of each net whose shapes the router left as they were.
# Returns the names of the ruled nets whose wires the router changed.
proc restore_clock_rules {stage ruled} {
  set restored 0
  set changed {}
  foreach {net rule kept} $ruled {
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if {$kept ne "NULL" && $wire ne "NULL" && [rule_free_entries $wire] eq [rule_free_entries $kept]} {
      odb::dbWire_destroy $wire
      $kept attach $net
      incr restored
      continue
    }
    lappend changed [$net getName]
    puts "$stage: the router changed the wires of clock net [$net getName], which keeps the router's wires"
    if {$kept ne "NULL"} {
      odb::dbWire_destroy $kept
    }
  }
  puts "$stage: $restored of [expr {[llength $ruled] / 3}] clock nets got their first-route wires back"
  set eco_route::restored $restored
  set eco_route::changed_clock_nets $changed
  return $changed
}

# Metal rectangles of a wire, as layer name and corners
proc wire_rectangles {wire} {
  set rectangles {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set virtual 0
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
        || $opcode == $odb::dbWireDecoder_VWIRE || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set virtual [expr {$opcode == $odb::dbWireDecoder_VWIRE}]
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      }

      # Segment from the previous point
      if {$point ne {} && !$virtual} {
        lassign $point x0 y0 extension0
        set half [expr {$width / 2}]
        if {$x0 < $x || ($x0 == $x && $y0 < $y)} {
          set low [list $x0 $y0 $extension0]
          set high [list $x $y $extension]
        } else {
          set low [list $x $y $extension]
          set high [list $x0 $y0 $extension0]
        }
        lassign $low xl yl el
        lassign $high xh yh eh
        if {$yl == $yh} {
          lappend rectangles [list [$layer getName] [expr {$xl - $el}] [expr {$yl - $half}] [expr {$xh + $eh}] [expr {$yh + $half}]]
        } else {
          lappend rectangles [list [$layer getName] [expr {$xl - $half}] [expr {$yl - $el}] [expr {$xh + $half}] [expr {$yh + $eh}]]
        }
      }
      set point [list $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $point x y
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING"} {
          lappend rectangles [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set point [list $x $y [expr {$width / 2}]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # Read the patch's corners from the wire, since the decoder gives them only through references
      set index [$decoder getJunctionId]
      lassign $point x y
      lappend rectangles [list [$layer getName] [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                            [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    }
  }
  rename $decoder ""
  return $rectangles
}

# Spacing count that could not be measured
proc clock_spacing_not_measured {stage report reason} {
  set message "$stage: the spacing of rerouted signal wires to clock wires could not be measured: $reason"
  puts $message
  set channel [open $report w]
  puts $channel $message
  close $channel
  return -1
}

# Count the given signal nets whose wires come closer to a ruled clock net's wire than the rule's spacing on that
# layer, and write them to a report. Returns the count, or -1 when it could not be measured.
proc report_clock_spacing {stage nets report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDefUnits]
  set bucket [expr {2 * $units}]

  # Index the clock wires by layer and 2 um bucket, each grown by its rule's spacing
  set clock_rectangles {}
  set grid [dict create]
  set clock_nets 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    incr clock_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return [clock_spacing_not_measured $stage $report "clock net [$net getName] has no wire"]
    }
    foreach rectangle [wire_rectangles $wire] {
      lassign $rectangle layer_name xl yl xh yh
      set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set spacing [$layer_rule getSpacing]
      set index [llength $clock_rectangles]
      lappend clock_rectangles [list [$net getName] $layer_name $xl $yl $xh $yh $spacing]
      for {set bx [expr {($xl - $spacing) / $bucket}]} {$bx <= ($xh + $spacing) / $bucket} {incr bx} {
        for {set by [expr {($yl - $spacing) / $bucket}]} {$by <= ($yh + $spacing) / $bucket} {incr by} {
          dict lappend grid $layer_name,$bx,$by $index
        }
      }
    }
  }
  if {$clock_nets == 0} {
    return [clock_spacing_not_measured $stage $report "no net carries a non-default rule"]
  }
  if {[llength $clock_rectangles] == 0} {
    return [clock_spacing_not_measured $stage $report "no clock wire lies on a layer of its rule"]
  }

  # Find each signal net's closest clock wire inside the rule's spacing
  set closest [dict create]
  set places 0
  set checked 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr checked
    foreach rectangle [wire_rectangles $wire] {
      lassign $rectangle layer_name sxl syl sxh syh
      set seen [dict create]
      for {set bx [expr {$sxl / $bucket}]} {$bx <= $sxh / $bucket} {incr bx} {
        for {set by [expr {$syl / $bucket}]} {$by <= $syh / $bucket} {incr by} {
          if {![dict exists $grid $layer_name,$bx,$by]} {
            continue
          }
          foreach index [dict get $grid $layer_name,$bx,$by] {
            if {[dict exists $seen $index]} {
              continue
            }
            dict set seen $index 1
            lassign [lindex $clock_rectangles $index] clock_name - cxl cyl cxh cyh spacing
            set dx [expr {max(0, $cxl - $sxh, $sxl - $cxh)}]
            set dy [expr {max(0, $cyl - $syh, $syl - $cyh)}]
            set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
            if {$gap >= $spacing} {
              continue
            }
            incr places
            set name [$net getName]
            if {![dict exists $closest $name] || $gap < [lindex [dict get $closest $name] 1]} {
              set x [expr {(max($sxl, $cxl) + min($sxh, $cxh)) / 2.0 / $units}]
              set y [expr {(max($syl, $cyl) + min($syh, $cyh)) / 2.0 / $units}]
              dict set closest $name [list $layer_name $gap $spacing $clock_name $x $y]
            }
          }
        }
      }
    }
  }

  # Write one line for each net
  set channel [open $report w]
  puts $channel "Rerouted signal wires closer to a clock wire than the clock rule's spacing"
  puts $channel "$checked rerouted signal nets checked against the wires of $clock_nets clock nets with a rule"
  puts $channel ""
  puts $channel [format "%-40s %-5s %9s %9s %-40s %s" net layer "gap (um)" "rule (um)" "clock net" "place (um)"]
  foreach name [lsort [dict keys $closest]] {
    lassign [dict get $closest $name] layer_name gap spacing clock_name x y
    puts $channel [format "%-40s %-5s %9.3f %9.3f %-40s (%.3f, %.3f)" $name $layer_name \
                     [expr {$gap / $units}] [expr {double($spacing) / $units}] $clock_name $x $y]
  }
  puts $channel ""
  puts $channel "[dict size $closest] of $checked rerouted signal wires, $places places"
  close $channel
  puts "$stage: [dict size $closest] rerouted signal wires closer to a clock wire than the clock rule's spacing\
        ($checked rerouted signal nets checked, $places places, [file tail $report])"
  return [dict size $closest]
}

# Route an ECO in detail in a new session, with the clock nets' rules taken off.
# A detailed route of the unchanged route_05 database in a new session found 72 spacing markers on M1 and M2, each
# between a ruled clock net and a supply rail at a pin, that the session which routed it never saw. Without the rules
# it found none. The rules and the first-route wires of the untouched clock nets are put back afterwards.
# The arguments after out_dir go to detailed_route. Returns the router's marker count.
proc eco_detailed_route {stage out_dir args} {
  global threads min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set start_time [clock seconds]
  set eco_route::spacing_count -1
  set_thread_count $threads
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

  # Record the signal wires, to find the ones that the router writes
  set signal_wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set wire [$net getWire]
    dict set signal_wires [$net getName] [expr {$wire eq "NULL" ? {} : [wire_entries $wire]}]
  }

  # Route without the rules, and put them back even when the router stops
  set ruled [release_clock_rules $stage $block]
  set failed [catch {detailed_route {*}$args} message options]
  restore_clock_rules $stage $ruled
  if {$failed} {
    return -options $options $message
  }
  set markers [detailed_route_num_drvs]

  # Collect the rewritten signal nets
  set rerouted {}
  dict for {name entries} $signal_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {[wire_entries [$net getWire]] ne $entries} {
      lappend rerouted $net
    }
  }
  puts "$stage: the router wrote [llength $rerouted] signal nets"

  set eco_route::spacing_count [report_clock_spacing $stage $rerouted $out_dir/clock_spacing.rpt]
  puts "$stage: detailed route left $markers markers, [expr {([clock seconds] - $start_time) / 60}] minutes"
  return $markers
}
