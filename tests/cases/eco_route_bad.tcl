# Bad inputs for the ECO route's clock checks
source [file join [file dirname [info script]] .. .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
source $root/flow/common/eco_route.tcl
set out_dir $build_dir/bad
file mkdir $out_dir

read_physical
read_db $build_dir/post_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find a clock wire on M4 at least 4 um long
set clock_rectangle {}
set ruled_names {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled_names [$net getName]
  }
}
foreach name [lsort $ruled_names] {
  set net [$block findNet $name]
  foreach rectangle [wire_rectangles [$net getWire]] {
    lassign $rectangle layer_name xl yl xh yh
    if {$layer_name eq "M4" && $xh - $xl >= 4000} {
      set clock_rectangle [list [$net getName] {*}$rectangle]
      break
    }
  }
  if {$clock_rectangle ne {}} {
    break
  }
}
if {$clock_rectangle eq {}} {
  error "eco_route_bad: no clock wire on M4 of 4 um"
}
lassign $clock_rectangle clock_name - xl yl xh yh
puts "eco_route_bad: clock wire of $clock_name on M4 from ([expr {$xl / 1000.0}], [expr {$yl / 1000.0}]) to ([expr {$xh / 1000.0}], [expr {$yh / 1000.0}])"

# Find a routed signal net that keeps the rule's spacing
set signal_net NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  if {[report_clock_spacing eco_route_bad [list $net] $out_dir/clock_spacing_start.rpt] == 0} {
    set signal_net $net
    break
  }
}
if {$signal_net eq "NULL"} {
  error "eco_route_bad: no signal net clear of the clock wires"
}
puts "eco_route_bad: signal net [$signal_net getName] keeps the clock rule's spacing"

# Draw a piece of it on the next M4 track above the clock wire, at the default spacing.
# The rule asks for twice that spacing, so the count must rise to one.
set layer [$tech findLayer M4]
set y [expr {$yh + [$layer getSpacing] + [$layer getWidth] / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$signal_net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$xl + 1000}] $y
$encoder addPoint [expr {$xl + 3000}] $y
$encoder end
set count [report_clock_spacing eco_route_bad [list $signal_net] $out_dir/clock_spacing_moved.rpt]
if {$count != 1} {
  error "eco_route_bad: a wire at the default spacing to a clock wire gave a count of $count, expected 1"
}
puts "eco_route_bad: the wire at the default spacing is counted, as expected"

# Change one ruled net's wire while its rule is off, as a router would
set ruled [release_clock_rules eco_route_bad $block]
set clock_net [$block findNet $clock_name]
set encoder [odb::dbWireEncoder]
$encoder append [$clock_net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$xl + 1000}] [expr {($yl + $yh) / 2}]
$encoder addPoint [expr {$xl + 1500}] [expr {($yl + $yh) / 2}]
$encoder end
set changed [restore_clock_rules eco_route_bad $ruled]
if {$changed ne [list $clock_name] || $eco_route::restored != [llength $ruled] / 3 - 1} {
  error "eco_route_bad: the restore reported $changed changed and $eco_route::restored restored, expected $clock_name alone"
}
foreach {net rule kept} $ruled {
  if {[$net getNonDefaultRule] ne $rule} {
    error "eco_route_bad: [$net getName] did not get its rule back"
  }
}
puts "eco_route_bad: the changed clock net is named and keeps the router's wire, as expected"

# Measure with every rule taken off
set ruled [release_clock_rules eco_route_bad $block]
set count [report_clock_spacing eco_route_bad [list $signal_net] $out_dir/clock_spacing_unruled.rpt]
restore_clock_rules eco_route_bad $ruled
if {$count != -1} {
  error "eco_route_bad: a count of $count without any rule, expected none"
}
puts "eco_route_bad: without rules the count is reported as not measured, as expected"
puts "eco_route_bad: every bad input was caught"
