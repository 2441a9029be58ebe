# Bad scan chains for the chain check
source [file join [file dirname [info script]] .. .. flow kanawha_ldc setup.tcl]
source $root/flow/common/open.tcl
read_physical
read_db $build_dir/global_place.odb
set block [ord::get_db_block]

# Find the flop whose scan input a net drives
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [scan_load [[[$iterm getInst] getFirstOutput] getNet]]
    }
  }
  return ""
}

# Join the pixel chain to the first core chain by cutting scan_out[15] loose
set pixel_out [$block findBTerm {scan_out[15]}]
set pixel_end [$pixel_out getNet]
$pixel_out disconnect
set core_first [scan_load [[$block findBTerm {scan_in[2]}] getNet]]
[$core_first findITerm SI] disconnect
[$core_first findITerm SI] connect $pixel_end
puts "chain_bad: scan_in\[15\] now runs on into [$core_first getName]"

# Find the scan output that a flop's chain reaches, through flops and buffers
proc chain_output {flop} {
  set net [[$flop findITerm QN] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    set next [scan_load $net]
    if {$next ne ""} {
      set net [[$next findITerm QN] getNet]
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    set net [[$next getFirstOutput] getNet]
  }
}

# End another chain on a synchronizer first stage
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp $sync_first_stage_pattern [$inst getName]]} {
    set output [chain_output $inst]
    if {[$output getName] ni {scan_out[2] scan_out[15]}} {
      $output disconnect
      $output connect [[$inst findITerm QN] getNet]
      puts "chain_bad: [$output getName] moved to [$inst getName]"
      break
    }
  }
}

file mkdir $build_dir/tests
write_db $build_dir/tests/chain_bad.odb
