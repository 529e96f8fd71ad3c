# chains are cut from serpentine walks over the placed scan flops, in bands of
# ten rows, one walk for each clock domain and edge, so that each chain is a
# compact region and all have the same length. A low-transparent lockup latch
# ends every chain at its scan output and stands wherever a chain passes from
# one domain to the next.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * 0.27 * $dbu}]
set lockup_master [$db findMaster $scan_lockup]
set scan_port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}

proc port_bterm {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# an output port loses its tie cell and takes a new net
proc free_output {name} {
  set output [port_bterm $name]
  set old_net [$output getNet]
  if {$old_net ne "NULL"} {
    $output disconnect
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  # no bus index inside the name: flat timing read the partition's scan
  # output nets, named scan_out[N]_scan, without their parasitics
  set net [odb::dbNet_create [ord::get_db_block] "[string map {[ _ ] {}} $name]_scan"]
  $output connect $net
  return $net
}

proc clock_net_of {flop} {
  return [[$flop findITerm CLK] getNet]
}

# flops with an asynchronous clear have no scan twin: a mux in front of D,
# made of an AO22 and a shared inverter of scan_en, puts them in the chains.
set scan_enable [[port_bterm scan_en] getNet]
set scan_enable_low ""
set members {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set scan_in [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    if {$scan_enable_low eq ""} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_enable_inverter]
      [$inverter findITerm A] connect $scan_enable
      set scan_enable_low [odb::dbNet_create $block scan_enable_low]
      [$inverter findITerm Y] connect $scan_enable_low
      $inverter setLocation {*}[$inst getLocation]
      $inverter setPlacementStatus PLACED
    }
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] "[$inst getName]_scan_mux"]
    set data [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    [$mux findITerm A1] connect $data
    [$mux findITerm A2] connect $scan_enable_low
    [$mux findITerm B2] connect $scan_enable
    set muxed [odb::dbNet_create $block "[$inst getName]_scan_d"]
    [$mux findITerm Y] connect $muxed
    [$inst findITerm D] connect $muxed
    $mux setLocation {*}[$inst getLocation]
    $mux setPlacementStatus PLACED
    set scan_in [$mux findITerm B1]
  } else {
    continue
  }
  set clock [get_name [lindex [get_property [sta::find_pin [[$inst findITerm CLK] getName]] clocks] 0]]
  set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
  lassign [$inst getLocation] x y
  set key [expr {int($y / $band)}]
  if {$key % 2} {
    set x [expr {-$x}]
  }
  dict lappend members "$clock $edge" [list $key $x $inst $scan_in]
}

# one walk for each domain, rising edges first
set walk {}
foreach domain [lsort [dict keys $members]] {
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $domain]]]
  foreach flop $flops {
    lappend walk [list {*}$flop $domain]
  }
}
set count [llength $walk]
if {$count < $scan_chains} {
  error "scan: $count scan flops for $scan_chains chains"
}

proc add_lockup {name previous clock_net near} {
  global block lockup_master
  set latch [odb::dbInst_create $block $lockup_master $name]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation {*}[$near getLocation]
  $latch setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out_net
  return $latch
}

set start 0
set lengths {}
set lockups 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [expr {$scan_first_chain + $index}]
  set end [expr {($index + 1) * $count / $scan_chains}]
  set chain_flops [lrange $walk $start [expr {$end - 1}]]
  set start $end
  lappend lengths [llength $chain_flops]

  # a chain never ends on a synchronizer's first stage
  set last [lindex $chain_flops end 2]
  if {[string match *_sync*stage1* [$last getName]] && [llength $chain_flops] > 1} {
    set chain_flops [linsert [lrange $chain_flops 0 end-1] end-1 [lindex $chain_flops end]]
  }

  set in_bterm [port_bterm "scan_in\[$chain\]"]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_bterm connect $previous
  }
  set domain ""
  set last_flop ""
  foreach flop $chain_flops {
    lassign $flop key x inst scan_in flop_domain
    if {$domain ne "" && $flop_domain ne $domain} {
      set latch [add_lockup "scan_lockup_${chain}_[incr lockups]" $previous [clock_net_of $last_flop] $last_flop]
      set previous [[$latch findITerm Q] getNet]
    }
    $scan_in connect $previous
    set previous [output_net [$inst findITerm QN] "scan_chain${chain}_[$inst getId]"]
    set domain $flop_domain
    set last_flop $inst
  }

  # lockup latch beside the scan output
  set out_net [free_output "scan_out\[$chain\]"]
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [clock_net_of $last_flop]
  set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm Q] connect $latch_net
  set pin_box [[lindex [[port_bterm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - 2 * $dbu))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - $dbu))}]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  # the port buffer, which the port repair leaves out behind a kept latch
  set buffer [odb::dbInst_create $block $scan_port_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $latch_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# chains inside the partitions reach their own scan outputs
if {[info exists partition_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    regexp {([0-9]+)$} [$inst getName] -> part
    for {set index 0} {$index < $partition_scan_chains} {incr index} {
      set chain [expr {$part * $partition_scan_chains + $index}]
      set iterm [$inst findITerm "scan_out\[$index\]"]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [free_output "scan_out\[$chain\]"]
    }
  }
}
global_connect

# repair keeps the latches at their size and the muxes as they are
set inserted [get_cells -quiet {scan_lockup_* *_scan_mux scan_enable_inverter}]
if {[llength $inserted]} {
  set_dont_touch $inserted
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $count flops in $scan_chains chains of $shortest to $longest, $lockups lockup latches between domains"
set record [open $build_dir/scan_chains.rpt w]
puts $record "chains $scan_chains"
puts $record "flops $count"
puts $record "shortest $shortest"
puts $record "longest $longest"
puts $record "domain_lockups $lockups"
close $record
