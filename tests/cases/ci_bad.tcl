# Bad placement for the CI checks
source [file join [file dirname [info script]] .. .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
read_physical
read_db $build_dir/global_place.odb
set block [ord::get_db_block]

# Free one macro and cut one cell from its supply
set macro_done 0
set supply_done 0
foreach inst [$block getInsts] {
  if {!$macro_done && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    puts "ci_bad: [$inst getName] no longer fixed"
    set macro_done 1
  }
  if {!$supply_done && ![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        puts "ci_bad: [$inst getName]/[[$iterm getMTerm] getName] disconnected"
        set supply_done 1
      }
    }
  }
}

file mkdir $build_dir/tests
write_db $build_dir/tests/ci_bad.odb
