# Scan chain stitching

# Find a clock net's port through buffers, inverters and clock gates
proc scan_clock_port {net} {
  global scan_clock_port_of_net
  set key [$net getId]
  if {[info exists scan_clock_port_of_net($key)]} {
    return $scan_clock_port_of_net($key)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set scan_clock_port_of_net($key) [$bterm getName]
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan: clock net [$net getName] has neither a port nor a driver"
  }
  set cell [$driver getInst]
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set clock_pin [$cell findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set inputs [list $clock_pin]
  }
  if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
    error "scan: cannot trace the clock through [$cell getName] ([[$cell getMaster] getName])"
  }
  set port [scan_clock_port [[lindex $inputs 0] getNet]]
  set scan_clock_port_of_net($key) $port
  return $port
}

# Tell whether a cell only buffers or inverts one signal
proc scan_is_repeater {inst} {
  regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]
}

# Find the one scan flop that a flop feeds through repeaters alone
proc scan_next_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set reached {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        continue
      }
      if {[scan_is_repeater $load]} {
        lappend nets [[$load getFirstOutput] getNet]
      } elseif {$pin eq "D" && [regexp {^SDFHx} [[$load getMaster] getName]]} {
        lappend reached $load
      } else {
        return ""
      }
    }
  }
  if {[llength $reached] != 1 || [lindex $reached 0] eq $flop} {
    return ""
  }
  return [lindex $reached 0]
}

# Tell whether a cell is a plain buffer
proc scan_is_buffer {inst} {
  regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]
}

# Follow a net forward through buffers that are its only load
proc scan_follow_forward {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      return $net
    }
    set buffer [[lindex $loads 0] getInst]
    if {![scan_is_buffer $buffer] || [[$buffer getFirstOutput] getNet] eq "NULL"} {
      return $net
    }
    set net [[$buffer getFirstOutput] getNet]
  }
}

# Find the input pin of a buffer
proc scan_buffer_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "scan: [$buffer getName] has no input"
}

# Tell whether a net reaches a port through buffers alone
proc scan_reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 0
}

# Find bit k of a scan port, whether the netlist kept the bus or split it
proc scan_port {block name index} {
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan: the design has no port $name\[$index\]"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the first stages of the synchronizers.
# Flattening can give a last stage its parent's net name, so only first stages are
# found by name, and the stage after each by tracing.
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]
      && [regexp $sync_first_stage_pattern [$inst getName]]} {
    lappend first_stages $inst
  }
}

# Sort the scan flip-flops by clock domain
array set domain_flops {}
set flop_total 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set domain [scan_clock_port [[$inst findITerm CLK] getNet]]
  lappend domain_flops($domain) $inst
  incr flop_total
}
if {$flop_total == 0} {
  error "scan_stitch: the design has no scan flip-flops"
}

# Pair each first stage with the flop it feeds
array set next_stage {}
array set has_previous {}
foreach flop $first_stages {
  set name [$flop getName]
  set next [scan_next_stage $flop]
  if {$next eq ""} {
    error "scan_stitch: the synchronizer stage $name does not feed exactly one flop"
  }
  if {[info exists has_previous([$next getName])]} {
    error "scan_stitch: [$next getName] follows two synchronizer stages"
  }
  if {[scan_clock_port [[$flop findITerm CLK] getNet]] ne [scan_clock_port [[$next findITerm CLK] getNet]]} {
    error "scan_stitch: the synchronizer stage $name feeds [$next getName] on another clock"
  }
  set next_stage($name) $next
  set has_previous([$next getName]) 1
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages, each kept beside the stage it feeds"

# Group the flip-flops into units that a chain never splits
array set domain_units {}
foreach domain [lsort [array names domain_flops]] {
  set domain_units($domain) {}
  foreach flop $domain_flops($domain) {
    set name [$flop getName]
    if {[info exists has_previous($name)]} {
      continue
    }
    set unit [list $flop]
    while {[info exists next_stage($name)] && [lsearch -exact $unit $next_stage($name)] < 0} {
      set flop $next_stage($name)
      set name [$flop getName]
      lappend unit $flop
    }
    lappend domain_units($domain) $unit
  }
  set grouped [llength [concat {*}$domain_units($domain)]]
  if {$grouped != [llength $domain_flops($domain)]} {
    error "scan_stitch: $domain has [llength $domain_flops($domain)] scan flops and $grouped of them were grouped"
  }
}

# Share the ports between the domains by the fixed map of the setup, in port order
set port_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\\?\[[0-9]+\\?\]$} [$bterm getName]]} {
    incr port_count
  }
}
array set chain_count $scan_chains
set assigned 0
foreach {domain count} $scan_chains {
  if {![info exists domain_flops($domain)]} {
    error "scan_stitch: the map names $domain, which clocks no scan flop"
  }
  set flops [llength $domain_flops($domain)]
  if {$flops > $count * $scan_chain_limit} {
    error "scan_stitch: $domain has $flops scan flops, more than its $count chains of $scan_chain_limit hold"
  }
  incr assigned $count
}
foreach domain [array names domain_flops] {
  if {![info exists chain_count($domain)]} {
    error "scan_stitch: $domain clocks [llength $domain_flops($domain)] scan flops and has no chain in the map"
  }
}
if {$assigned != $port_count} {
  error "scan_stitch: the map gives $assigned chains and the design has $port_count scan ports"
}

# Order each domain serpentine over bands of rows.
# The band height sqrt(3 A / N) balances the walk along a band against the steps between bands.
set chains {}
foreach {domain count} $scan_chains {
  set units $domain_units($domain)
  set xs {}
  set ys {}
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $units])))}]
  set y_origin [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach unit $units x $xs y $ys {
    set row [expr {($y - $y_origin) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # Split the order into chains of nearly equal length
  set total [llength $domain_flops($domain)]
  set chain {}
  set done 0
  set index 1
  foreach unit $ordered {
    if {$index < $count && $done >= $index * $total / $count} {
      lappend chains [list $domain $chain]
      set chain {}
      incr index
    }
    lappend chain {*}$unit
    incr done [llength $unit]
  }
  lappend chains [list $domain $chain]
  puts [format "scan_stitch: %-10s %6d flip-flops in %2d chains, bands of %.2f um" \
          $domain $total $count [expr {double($band) / $dbu}]]
}
if {[llength $chains] != $port_count} {
  error "scan_stitch: [llength $chains] chains for $port_count scan ports"
}

# Connect each chain from scan_in to scan_out
set index 0
foreach entry $chains {
  set chain [lindex $entry 1]
  set input_port [scan_port $block scan_in $index]
  set output_port [scan_port $block scan_out $index]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input_port connect $net
  }
  set net [scan_follow_forward $net]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # Move the output from its constant to the chain's last flop.
  # Buffers between the constant and the port stay, and an unused tie cell goes.
  set sink $output_port
  set old_net [$output_port getNet]
  while {$old_net ne "NULL"} {
    set driver [$old_net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    if {![scan_is_buffer $buffer] || [$old_net getITermCount] != 1 || [$old_net getBTermCount] != 1} {
      error "scan_stitch: scan_out\[$index\] is driven by [$buffer getName], not by a constant"
    }
    set sink [scan_buffer_input $buffer]
    set old_net [$sink getNet]
  }
  $sink disconnect
  $sink connect $net

  # Rename a constant net that kept the port's name, or the netlist would drive the port twice
  if {$old_net ne "NULL" && [$old_net getName] eq [$output_port getName]} {
    set suffix 0
    while {[$block findNet "scan_constant_${index}_$suffix"] ne "NULL"} {
      incr suffix
    }
    $old_net rename "scan_constant_${index}_$suffix"
  }
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set driver [$old_net getFirstOutput]
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  incr index
}

# Check each chain by walking it in the database
set index 0
set wire_length 0
foreach entry $chains {
  lassign $entry domain chain
  set net [scan_follow_forward [[scan_port $block scan_in $index] getNet]]
  set output_port [scan_port $block scan_out $index]
  set previous ""
  foreach flop $chain {
    set scan_inputs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs [$iterm getInst]
      }
    }
    if {[llength $scan_inputs] != 1 || [lindex $scan_inputs 0] ne $flop} {
      error "scan_stitch: chain $index does not reach [$flop getName] through SI"
    }
    if {[scan_clock_port [[$flop findITerm CLK] getNet]] ne $domain} {
      error "scan_stitch: chain $index mixes clock domains at [$flop getName]"
    }
    if {$previous ne ""} {
      set from [$previous getLocation]
      set to [$flop getLocation]
      incr wire_length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    }
    set previous $flop
    set net [[$flop findITerm QN] getNet]
  }
  set last [lindex $chain end]
  if {[info exists next_stage([$last getName])]} {
    error "scan_stitch: chain $index ends on the synchronizer stage [$last getName]"
  }
  foreach flop $chain {
    set name [$flop getName]
    if {[info exists next_stage($name)] && [lindex $chain [expr {[lsearch -exact $chain $flop] + 1}]] ne $next_stage($name)} {
      error "scan_stitch: chain $index separates $name from its next stage"
    }
  }
  if {[llength $chain] > $scan_chain_limit} {
    error "scan_stitch: chain $index holds [llength $chain] flip-flops"
  }
  if {![scan_reaches_port $net $output_port]} {
    error "scan_stitch: chain $index does not reach scan_out\[$index\]"
  }
  incr index
}

# Report the chains
puts "scan_stitch: chain domain     length"
set index 0
foreach entry $chains {
  puts [format "scan_stitch: %5d %-10s %6d" $index [lindex $entry 0] [llength [lindex $entry 1]]]
  incr index
}
puts [format "scan_stitch: %d flip-flops in %d chains, %.0f um between neighbours in all" \
        $flop_total [llength $chains] [expr {double($wire_length) / $dbu}]]

# Write the chain list
set channel [open $scan_chain_file w]
puts $channel "# Scan chains of kanawha_ldc, written by flow/kanawha_ldc/scan_stitch.tcl"
puts $channel "# chain <index> <clock domain> <length>, then its flip-flops from scan_in to scan_out"
set index 0
foreach entry $chains {
  lassign $entry domain chain
  puts $channel "chain $index $domain [llength $chain]"
  foreach flop $chain {
    puts $channel [string map {\\ ""} [$flop getName]]
  }
  incr index
}
close $channel
puts "scan_stitch: wrote $scan_chain_file"
