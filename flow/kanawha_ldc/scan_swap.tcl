# Scan flip-flop swap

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

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: the design has no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Refuse flip-flops and latches that have no scan twin
set non_scan_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    incr non_scan_count
  } elseif {[regexp {^(DFFHQx|DFFL|SDFL|DHL|DLL|DFFHQNV|DFFHQNH)} $master_name]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
}

# Replace each DFFHQN by the SDFH of the same drive and threshold.
# Read the SDC after this step, because constraints on a replaced flop's pins go with the old cell.
set swap_count 0
array set domain_count {}
array set master_count {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123]_ASAP7_75t_(L|R|SL))$} $master_name -> suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_swap: the library has no SDFH$suffix"
  }
  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_swap: $name has no clock"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  if {$data_net ne "NULL"} {
    [$scan_inst findITerm D] connect $data_net
  }
  [$scan_inst findITerm CLK] connect $clock_net
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan_loop"]
  }
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable_net

  # Loop SI to the flop's own output until the chains are stitched.
  # Functional mode never selects SI, and the load matches the chain's.
  [$scan_inst findITerm SI] connect $output_net

  incr swap_count
  set domain [scan_clock_port $clock_net]
  if {![info exists domain_count($domain)]} {
    set domain_count($domain) 0
  }
  incr domain_count($domain)
  if {![info exists master_count(SDFH$suffix)]} {
    set master_count(SDFH$suffix) 0
  }
  incr master_count(SDFH$suffix)
}

# Connect the new cells' supplies if the grid's rules already exist
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}

# Report the swap
puts "scan_swap: $swap_count flip-flops replaced by scan flip-flops"
foreach domain [lsort [array names domain_count]] {
  puts [format "scan_swap:   %-10s %6d" $domain $domain_count($domain)]
}
foreach master [lsort [array names master_count]] {
  puts [format "scan_swap:   %-22s %6d" $master $master_count($master)]
}
puts "scan_swap: $non_scan_count reset synchronizer flip-flops left without scan"
if {$swap_count == 0} {
  error "scan_swap: the design has no DFFHQN flip-flops to replace"
}
