# Kanawha-LDC abstract read back
source [file join [file dirname [info script]] setup.tcl]
set lef_file $::env(HANDOFF_LEF)
set netlist_file $::env(HANDOFF_NETLIST)
set outline_file $::env(HANDOFF_OUTLINE)
set misses 0

proc miss {message} {
  global misses
  incr misses
  puts "handoff_check_lef: MISS $message"
}

# Read the outline of the layout
set outline [open $outline_file]
foreach line [split [read $outline] \n] {
  if {[llength $line] > 1} {
    set geometry([lindex $line 0]) [lrange $line 1 end]
  }
}
close $outline
lassign $geometry(die) die_x0 die_y0 die_x1 die_y1
lassign $geometry(notch) notch_x notch_y

# Read the ports of the netlist
set ports {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {[string match *endmodule* $line]} {
    break
  }
}
close $netlist
puts "handoff_check_lef: [dict size $ports] ports in $netlist_file"

# Read the technology and the block, and keep the reader's warnings
utl::teeStringBegin
read_lef $tech_lef
read_lef $lef_file
set log [utl::teeStringEnd]
set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
foreach warning $warnings {
  if {![string match {*undefined layer (OVERLAP)*} $warning]} {
    miss "reader: $warning"
  }
}
puts "handoff_check_lef: read $lef_file with [llength $warnings] warnings"

# Check the macro and its size
set master [[ord::get_db] findMaster kanawha_ldc]
if {$master eq "NULL"} {
  miss "no macro kanawha_ldc in $lef_file"
  error "handoff_check_lef: FAIL, $misses misses"
}
if {[$master getType] ne "BLOCK"} {
  miss "class [$master getType], expected BLOCK"
}
if {[$master getWidth] != $die_x1 - $die_x0 || [$master getHeight] != $die_y1 - $die_y0} {
  miss "size [$master getWidth] x [$master getHeight], expected the die [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}]"
}

# Check each port's pin: present, drawn, on an outer edge and not on the notch
set pins 0
foreach name [lsort [dict keys $ports]] {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "pin $name is missing from the LEF"
    continue
  }
  incr pins
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    miss "pin $name has no shape"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set west [expr {$x0 == $die_x0}]
    set east [expr {$x1 == $die_x1 && $y1 <= $notch_y}]
    set south [expr {$y0 == $die_y0}]
    set north [expr {$y1 == $die_y1 && $x1 <= $notch_x}]
    if {!($west || $east || $south || $north)} {
      miss "pin $name on $layer at $x0 $y0 $x1 $y1 is not on an outer edge of the L"
    }
  }
}
puts "handoff_check_lef: $pins of [dict size $ports] ports have pins"

# Check that no signal pin is left over
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $ports [$mterm getName]]} {
    miss "pin [$mterm getName] is not a port of the netlist"
  }
}

# Check the obstructions: every routing layer of the stack, none in the notch
set blocked {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  dict set blocked $layer 1
  if {[$obstruction xMax] > $notch_x && [$obstruction yMax] > $notch_y} {
    miss "obstruction on $layer at [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax] reaches into the notch"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer]} {
    miss "no obstruction on $layer"
  }
}
puts "handoff_check_lef: obstructions on [lsort [dict keys $blocked]]"

if {$misses > 0} {
  error "handoff_check_lef: FAIL, $misses misses"
}
puts "handoff_check_lef: PASS"
