# Threshold-voltage mix
set slvt_limit 32.0

if {![info exists ::env(CHECK_ODB)]} {
  puts "vt_mix: missing input: CHECK_ODB names no database"
  exit 1
}
if {![file isfile $::env(CHECK_ODB)]} {
  puts "vt_mix: missing input: $::env(CHECK_ODB) not found"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "vt_mix: read $::env(CHECK_ODB)"

# Count the standard cells of each flavor
# Taps, fillers and decaps carry no logic, so they are left out of the total
# to keep the fillers from diluting the share.
set tally [dict create L 0 R 0 SL 0]
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    puts "vt_mix: cannot tell the flavor of $name ([$inst getName])"
    exit 1
  }
  dict incr tally $flavor
}
set total [expr {[dict get $tally L] + [dict get $tally R] + [dict get $tally SL]}]
if {$total == 0} {
  puts "vt_mix: the database holds no standard cell"
  exit 1
}
puts "vt_mix: $total standard cells, $physical taps, fillers and decaps left out, $macros macros"

# Report each share
puts [format "%-6s %8s %8s %8s" flavor cells percent limit]
foreach {flavor label} {L LVT R RVT SL SLVT} {
  set percent [expr {100.0 * [dict get $tally $flavor] / $total}]
  set limit [expr {$flavor eq "SL" ? [format "%.1f" $slvt_limit] : "-"}]
  puts [format "%-6s %8d %8.2f %8s" $label [dict get $tally $flavor] $percent $limit]
}

# Judge the SLVT share
set slvt_percent [expr {100.0 * [dict get $tally SL] / $total}]
if {$slvt_percent > $slvt_limit} {
  puts [format "MISS  slvt_share %.2f%% of the standard cells, over %.1f%%" $slvt_percent $slvt_limit]
  exit 1
}
puts [format "PASS  slvt_share %.2f%% of the standard cells, at most %.1f%%" $slvt_percent $slvt_limit]
