# Scan chain reorder on the clock tree

# Find the scan inputs that a net reaches through buffers
proc scan_reorder_inputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $load
      } elseif {[regexp {^(BUF|HB[0-9])} $master] && [[$load getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$load getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# Measure the wire between two flops and whether their clock leaves differ
proc scan_reorder_step {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  set crossing [expr {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]}]
  return [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $crossing]
}

# Sum the wire, the leaf crossings and the steps to a clock over 2 ps later along a chain
proc scan_reorder_measure {chain} {
  set length 0
  set crossings 0
  set later 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lassign [scan_reorder_step $from $to] wire crossing
    incr length $wire
    incr crossings $crossing
    if {$crossing && [scan_reorder_latency $to] > [scan_reorder_latency $from] + 2.0} {
      incr later
    }
  }
  return [list $length $crossings $later]
}

# Read the earliest clock arrival at a flop, once per leaf
proc scan_reorder_latency {flop} {
  global scan_reorder_leaf_latency
  set leaf [[$flop findITerm CLK] getNet]
  if {![info exists scan_reorder_leaf_latency($leaf)]} {
    set pin [get_pins -quiet "[$flop getName]/CLK"]
    if {[llength $pin] != 1} {
      error "scan_reorder: the timer has no clock pin on [$flop getName]"
    }
    set scan_reorder_leaf_latency($leaf) [get_property $pin arrival_min_rise]
  }
  return $scan_reorder_leaf_latency($leaf)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk each chain from its scan input in the database
set port_domains {}
foreach {domain count} $scan_chains {
  lappend port_domains {*}[lrepeat $count $domain]
}
set chains {}
foreach domain $port_domains {
  set index [llength $chains]
  set port "NULL"
  foreach name [list "scan_in\[$index\]" "scan_in\\\[$index\\\]"] {
    if {[$block findBTerm $name] ne "NULL"} {
      set port [$block findBTerm $name]
    }
  }
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_reorder: scan_in\[$index\] is missing or unconnected"
  }
  set chain {}
  set loads [scan_reorder_inputs [$port getNet]]
  while {[llength $loads] == 1 && [llength $chain] <= $scan_chain_limit} {
    set flop [lindex $loads 0]
    lappend chain $flop
    set loads [scan_reorder_inputs [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] != 0 || [llength $chain] == 0 || [llength $chain] > $scan_chain_limit} {
    error "scan_reorder: chain $index is broken after [llength $chain] flops"
  }
  lappend chains $chain
}

# Glue each synchronizer first stage to the stage after it
set orders {}
set wire_before 0
set crossings_before 0
set later_before 0
foreach chain $chains {
  set units {}
  set unit {}
  foreach flop $chain {
    lappend unit $flop
    if {![regexp $sync_first_stage_pattern [$flop getName]]} {
      lappend units $unit
      set unit {}
    }
  }
  if {[llength $unit] > 0} {
    error "scan_reorder: a chain ends on the synchronizer stage [[lindex $unit end] getName]"
  }
  lassign [scan_reorder_measure $chain] wire crossings later
  incr wire_before $wire
  incr crossings_before $crossings
  incr later_before $later
  if {[llength $units] < 3} {
    lappend orders $chain
    continue
  }

  # Group the inner units by the clock leaf of their first flop.
  # The first and last units stay, so that the scan ports keep their nets.
  set leaf_units [dict create]
  foreach unit [lrange $units 1 end-1] {
    dict lappend leaf_units [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set last_leaf [[[lindex $units end 0] findITerm CLK] getNet]

  # Visit each leaf in one run, the last unit's leaf at the end.
  # The leaves go in steps of clock arrival, latest first, and nearest first within a step,
  # because a scan path to a leaf with a later clock needs hold buffers.
  set latest 0.0
  dict for {candidate members} $leaf_units {
    set latest [expr {max($latest, [scan_reorder_latency [lindex $members 0 0]])}]
  }
  set order [list [lindex $units 0]]
  set leaf [[[lindex $units 0 end] findITerm CLK] getNet]
  while {[dict size $leaf_units] > 0} {
    lassign [[lindex $order end end] getLocation] x y
    if {![dict exists $leaf_units $leaf]} {
      set leaf ""
      set nearest 0
      set first_step ""
      dict for {candidate members} $leaf_units {
        if {$candidate eq $last_leaf && [dict size $leaf_units] > 1} {
          continue
        }
        set step [expr {int(($latest - [scan_reorder_latency [lindex $members 0 0]]) / $scan_reorder_latency_step)}]
        foreach unit $members {
          lassign [[lindex $unit 0] getLocation] ux uy
          set distance [expr {abs($ux - $x) + abs($uy - $y)}]
          if {$leaf eq "" || $step < $first_step || ($step == $first_step && $distance < $nearest)} {
            set leaf $candidate
            set nearest $distance
            set first_step $step
          }
        }
      }
    }

    # Walk the leaf's units nearest first
    set members [dict get $leaf_units $leaf]
    dict unset leaf_units $leaf
    while {[llength $members] > 0} {
      lassign [[lindex $order end end] getLocation] x y
      set best 0
      set nearest -1
      set position 0
      foreach unit $members {
        lassign [[lindex $unit 0] getLocation] ux uy
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set best $position
          set nearest $distance
        }
        incr position
      }
      lappend order [lindex $members $best]
      set members [lreplace $members $best $best]
    }
  }
  lappend order [lindex $units end]
  lappend orders [concat {*}$order]
}

# Disconnect every scan input but the first of each chain
set old_nets {}
foreach order $orders {
  foreach flop [lrange $order 1 end] {
    set scan_input [$flop findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
}

# Connect each flop's scan input to the output of the flop before it
foreach order $orders {
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    [$to findITerm SI] connect [[$from findITerm QN] getNet]
  }
}

# Remove the buffers left without a load
set removed 0
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB[0-9])} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}

# Check each chain again by walking it, and report it
set wire_after 0
set crossings_after 0
set later_after 0
set index 0
puts "scan_reorder: chain domain     length  crossings before  after  to a later clock before  after"
foreach order $orders chain $chains domain $port_domains {
  set walked {}
  set loads [list [lindex $order 0]]
  while {[llength $loads] == 1 && [llength $walked] <= [llength $order]} {
    lappend walked [lindex $loads 0]
    set loads [scan_reorder_inputs [[[lindex $loads 0] findITerm QN] getNet]]
  }
  if {$walked ne $order || [lsort $order] ne [lsort $chain]} {
    error "scan_reorder: chain $index does not walk in its new order"
  }
  lassign [scan_reorder_measure $chain] wire crossings later
  lassign [scan_reorder_measure $order] wire crossings_new later_new
  incr wire_after $wire
  incr crossings_after $crossings_new
  incr later_after $later_new
  puts [format "scan_reorder: %5d %-10s %6d %17d %6d %24d %6d" $index $domain [llength $order] \
          $crossings $crossings_new $later $later_new]
  incr index
}
puts [format "scan_reorder: %d leaf crossings before and %d after, %d and %d of them to a later clock" \
        $crossings_before $crossings_after $later_before $later_after]
puts [format "scan_reorder: %.0f um between neighbours before and %.0f um after, %d buffers removed" \
        [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] $removed]

# Write the chain list again
set channel [open $scan_chain_file w]
puts $channel "# Scan chains of kanawha_ldc, written by flow/kanawha_ldc/scan_reorder.tcl"
puts $channel "# chain <index> <clock domain> <length>, then its flip-flops from scan_in to scan_out"
set index 0
foreach order $orders domain $port_domains {
  puts $channel "chain $index $domain [llength $order]"
  foreach flop $order {
    puts $channel [string map {\\ ""} [$flop getName]]
  }
  incr index
}
close $channel
puts "scan_reorder: wrote $scan_chain_file"
