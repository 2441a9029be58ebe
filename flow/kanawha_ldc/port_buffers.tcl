# Port buffers beside their pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports {clk_core clk_pix clk_apb}

proc port_is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# Buffer the ports that buffer_ports left out: scan_mode under case analysis, and the scan inputs that the chains reached after it
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [port_is_buffer [[lindex $iterms 0] getInst]]} {
      continue
    }
  } elseif {[llength $iterms] == 1 && [port_is_buffer [[lindex $iterms 0] getInst]]} {
    continue
  } elseif {[llength $iterms] != 1} {
    error "port_buffers: output [$bterm getName] shares its net with [expr {[llength $iterms] - 1}] loads"
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer_$name -net_name port_net_$name
  incr added
}
puts "port_buffers: added $added buffers that buffer_ports left out"

# Tie the new buffers to the supplies while global_connect still reaches them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Collect one buffer for each port.
# dont_touch would keep repair off them, but it also stops repair_design from buffering a net that one of them loads (RSZ-3006).
set port_buffers {}
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![port_is_buffer $inst]} {
    lappend unbuffered [$bterm getName]
    continue
  }
  lappend port_buffers $inst
}
if {[llength $unbuffered] > 0} {
  error "port_buffers: no buffer at [join $unbuffered {, }]"
}

# Move each buffer onto its pin, just inside the core, for legalization to settle
foreach inst $port_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
      set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    }
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
}
puts "port_buffers: [llength $port_buffers] port buffers placed beside their pins"
