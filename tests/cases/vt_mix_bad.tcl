# Database with too many SLVT cells for the Vt mix check
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap every third LVT or RVT cell for its SLVT twin
set swapped 0
set seen 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavor] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr seen
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$seen % 3 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "vt_mix_bad: swapped $swapped of $seen LVT and RVT cells for SLVT"

write_db $::env(BAD_ODB)
