# Kanawha-LDC placement checks for CI
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/open.tcl
set_thread_count $threads

read_physical
read_timing
read_db $::env(CHECK_ODB)
read_constraints $sdc_func
source $derived_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set failures 0

# Every endpoint constrained, no clock missing, no loop
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [utl::teeStringEnd]
set findings [regexp -all -line {^Warning|^\[WARNING|unconstrained|no clock|loop} $log]
puts "check_ci: check_setup findings $findings"
if {$findings > 0} {
  incr failures
}

# Every supply pin on its net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "check_ci: unconnected supply pins [llength $unconnected] [lrange $unconnected 0 4]"
if {[llength $unconnected] > 0} {
  incr failures
}

# Every macro placed, fixed, inside the core and on the manufacturing grid
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getLocation] x y
  set on_grid [expr {$grid <= 1 || ($x % $grid == 0 && $y % $grid == 0)}]
  if {![$inst isFixed] || !$inside || !$on_grid} {
    lappend illegal [$inst getName]
  }
}
puts "check_ci: illegal macros [llength $illegal] $illegal"
if {[llength $illegal] > 0} {
  incr failures
}

puts "check_ci: $failures failures"
exit [expr {$failures > 0}]
