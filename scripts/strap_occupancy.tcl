# Strap occupancy of the M6 and M7 tracks
source [file join [file dirname [info script]] .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
read_physical
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limits {M6 15.0 M7 25.0}
set misses 0

# Collect the notch obstruction so that its tracks are not counted
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [[$block getDieArea] xMax] && [$box yMax] >= [[$block getDieArea] yMax]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]

puts [format "%-6s %10s %10s %8s %8s" layer track_um strap_um percent limit]
dict for {layer_name limit} $limits {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]

  # Reach of a strap: a minimum wire on a track closer than this to a strap edge breaks spacing.
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

  # Gather the supply shapes on this layer
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Sum track length in the L and the part of it that the straps take
  set total 0.0
  set taken 0.0
  foreach track $tracks {
    if {$vertical} {
      set spans [list [list [$core yMin] [$core yMax]]]
      if {[llength $notch] && $track >= [lindex $notch 0]} {
        set spans [list [list [$core yMin] [lindex $notch 1]]]
      }
      if {$track < [$core xMin] || $track > [$core xMax]} {
        continue
      }
    } else {
      set spans [list [list [$core xMin] [$core xMax]]]
      if {[llength $notch] && $track >= [lindex $notch 1]} {
        set spans [list [list [$core xMin] [lindex $notch 0]]]
      }
      if {$track < [$core yMin] || $track > [$core yMax]} {
        continue
      }
    }
    lassign [lindex $spans 0] low high
    set total [expr {$total + $high - $low}]
    set covered {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$vertical} {
        if {$track <= $x0 - $reach || $track >= $x1 + $reach} { continue }
        lappend covered [list [expr {max($y0, $low)}] [expr {min($y1, $high)}]]
      } else {
        if {$track <= $y0 - $reach || $track >= $y1 + $reach} { continue }
        lappend covered [list [expr {max($x0, $low)}] [expr {min($x1, $high)}]]
      }
    }
    set end $low
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span start stop
      set start [expr {max($start, $end)}]
      if {$stop > $start} {
        set taken [expr {$taken + $stop - $start}]
        set end $stop
      }
    }
  }
  if {$total == 0} {
    error "no $layer_name tracks inside the core"
  }
  set percent [expr {100.0 * $taken / $total}]
  puts [format "%-6s %10.0f %10.0f %8.2f %8.1f %s" $layer_name [expr {$total / $dbu}] [expr {$taken / $dbu}] $percent $limit [expr {$percent <= $limit ? "PASS" : "MISS"}]]
  if {$percent > $limit} {
    incr misses
  }
}
exit [expr {$misses > 0}]
