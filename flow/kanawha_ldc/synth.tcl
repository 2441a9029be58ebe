# Kanawha-LDC synthesis
yosys -import
source [file join [file dirname [info script]] setup.tcl]
set out_dir $build_dir/synth
file mkdir $out_dir

# Offer LVT and SLVT to the mapper and keep RVT for later leakage recovery
set liberty_args {}
foreach file [corner_libs SS $mapping_vt_tags] {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read the kit cells and macros as black boxes
foreach file [concat [corner_libs SS] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Elaborate the RTL
read_slang --top $design -D SYNTHESIS --ignore-assertions --threads $threads {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Map to generic logic
synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check
opt -purge

# Name each flop after the register bit that it drives
splitnets -driver
yosys rename -wire {t:$_*FF*_}
opt_clean -purge

# Map flops to DFFHQNx1 and ASYNC_DFFH
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# Map logic for delay at the core period
setundef -zero
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $clock_period -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# Check and report
check -assert -mapped
set stat_args {}
foreach file [corner_libs SS] {
  lappend stat_args -liberty $file
}
tee -q -o $out_dir/stat_full.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Count cells by kind and Vt
array set count {total 0 logic 0 buffer 0 tie 0 flop 0 macro 0 L 0 R 0 SL 0}
array set area {total 0 macro 0}
set report [open $out_dir/stat_full.txt]
while {[gets $report line] >= 0} {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> number cell_area cell]} {
    continue
  }
  if {[string match fakeram* $cell]} {
    incr count(macro) $number
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} {
    continue
  }
  if {![string is double -strict $cell_area]} {
    error "no area for $cell in $out_dir/stat_full.txt"
  }
  incr count(total) $number
  incr count($tag) $number
  set area(total) [expr {$area(total) + $cell_area}]
  if {[regexp {^(BUF|HB)} $cell]} {
    incr count(buffer) $number
  } elseif {[regexp {^TIE} $cell]} {
    incr count(tie) $number
  } else {
    incr count(logic) $number
    if {[regexp {DFF} $cell]} {
      incr count(flop) $number
    }
  }
}
close $report
if {$count(total) == 0} {
  error "no kit cells found in $out_dir/stat_full.txt"
}
set stat [open $out_dir/stat.txt w]
puts $stat "cells $count(total)"
puts $stat "logic_cells $count(logic)"
puts $stat "flops $count(flop)"
puts $stat "buffers $count(buffer)"
puts $stat "ties $count(tie)"
puts $stat "macros $count(macro)"
puts $stat [format "cell_area_um2 %.1f" $area(total)]
foreach tag {L R SL} {
  puts $stat [format "vt_%s_pct %.1f" $tag [expr {100.0 * $count($tag) / $count(total)}]]
}
close $stat
puts [exec cat $out_dir/stat.txt]
