set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/settings/$level.tcl
set database $build_dir/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts [format "%-22s pass  %s" $name $text]
  } else {
    puts [format "%-22s FAIL  %s" $name $text]
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set die [$block getDieArea]
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {lmap value $point {expr {$value}}}]

# ray casting in the die's polygon
proc inside_die {x y} {
  set inside 0
  set count [llength $::outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $::outline $i] ax ay
    lassign [lindex $::outline [expr {($i + 1) % $count}]] bx by
    if {($ay > $y) != ($by > $y) && $x < double($bx - $ax) * ($y - $ay) / ($by - $ay) + $ax} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set points [[$block getCoreAreaPolygon] getPoints]
set core_area 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] ax ay
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] bx by
  set core_area [expr {$core_area + double($ax) * $by - double($bx) * $ay}]
}
set core_area [expr {abs($core_area) / 2.0 / $dbu / $dbu}]

# utilization: cells, taps and buffers over the core less the macros
if {[info exists utilization]} {
  set used [expr {$cell_area / ($core_area - $macro_area)}]
  set ok [expr {$used <= $utilization + 0.02 && $used >= $utilization - $utilization_slack}]
  result utilization $ok [format "%.1f%% (target %.0f%%, at least %.0f%% before the tree and hold repair)" \
    [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * ($utilization - $utilization_slack)}]]
}

# macros: orientation, inside the core, and nothing placed in their halos
set bad_orientation {}
set outside {}
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni $macro_orientations} {
    lappend bad_orientation "[$inst getName] $orientation"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
}
result macro_orientation [expr {[llength $bad_orientation] == 0}] \
  "[llength $macros] macros in [join $macro_orientations /] [lrange $bad_orientation 0 3]"
result macro_inside [expr {[llength $outside] == 0}] "[lrange $outside 0 3]"

lassign $macro_halo halo_x halo_y
set intruders 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x * $dbu && [$box xMin] < [$keep xMax] + $halo_x * $dbu &&
        [$box yMax] > [$keep yMin] - $halo_y * $dbu && [$box yMin] < [$keep yMax] + $halo_y * $dbu} {
      incr intruders
      set example "[$inst getName] at [$macro getName]"
      break
    }
  }
}
result halo [expr {$intruders == 0}] "$intruders cells within $halo_x x $halo_y um of a macro $example"

# pins: side and layer
set side_misses {}
set layer_misses {}
set pin_levels [lmap layer $pin_layers {layer_number $layer}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend side_misses "$name unplaced"
    continue
  }
  set box [[lindex [[lindex $bpins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side ""
  set step [expr {$dbu / 2}]
  foreach {edge dx dy} {north 0 1 south 0 -1 east 1 0 west -1 0} {
    if {![inside_die [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]] &&
        [inside_die [expr {$x - $dx * $step}] [expr {$y - $dy * $step}]]} {
      set side $edge
      break
    }
  }
  set wanted ""
  foreach {edge patterns} $pin_sides {
    if {[matches $name $patterns]} {
      set wanted $edge
      break
    }
  }
  if {$wanted ne "" && $side ni $wanted} {
    lappend side_misses "$name on '$side', not $wanted"
  }
  if {[layer_number $layer] ni $pin_levels} {
    lappend layer_misses "$name on $layer"
  }
}
result pin_sides [expr {[llength $side_misses] == 0}] "[llength $side_misses] misplaced [lrange $side_misses 0 3]"
result pin_layers [expr {[llength $layer_misses] == 0}] "[llength $layer_misses] off [join $pin_layers /] [lrange $layer_misses 0 3]"

# routing layers in the settings, and wires already drawn
set top_allowed [layer_number $top_routing_layer]
lassign [split $signal_layers -] low high
set ok [expr {[layer_number $high] <= $top_allowed}]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_allowed} {
      incr high_wires
      break
    }
  }
}
result routing_layers [expr {$ok && $high_wires == 0}] "signals on $signal_layers, $high_wires nets above $top_routing_layer"

# scan chains, traced from each scan input to its lockup latch and output,
# through the buffers and inverters that repair put between the flops
# the data pin of the flop behind a scan mux, past any hold buffers
proc flop_behind {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[string match DFFASRHQN* $master] && [[$load getMTerm] getName] eq "D"} {
        return $load
      }
      if {[$load isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc next_scan_pin {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
        return $iterm
      }
      # the scan mux in front of a flop with an asynchronous clear
      if {$pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
        set flop_d [flop_behind [[$inst findITerm Y] getNet]]
        if {$flop_d ne ""} {
          return $flop_d
        }
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net name} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}
set lengths {}
set chain_misses {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [expr {$scan_first_chain + $index}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
    set iterm [next_scan_pin $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      # a lockup latch, between domains or at the end
      if {[[$inst getMaster] getName] ne $scan_lockup} {
        break
      }
      set net [[$inst findITerm Q] getNet]
      if {[reaches_port $net "scan_out\[$chain\]"]} {
        set ended 1
        break
      }
      continue
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$ended} {
    lappend chain_misses "chain $chain does not end in $scan_lockup at scan_out\[$chain\]"
  }
}

# the partitions' chains reach the top's scan outputs
if {[info exists partition_scan_chains]} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    regexp {([0-9]+)$} [$inst getName] -> part
    for {set index 0} {$index < $partition_scan_chains} {incr index} {
      set chain [expr {$part * $partition_scan_chains + $index}]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        lappend chain_misses "[$inst getName]/scan_out\[$index\] does not reach scan_out\[$chain\]"
      }
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFFASRHQN)} [[$inst getMaster] getName]]} {
    incr flops
  }
}
set stitched [tcl::mathop::+ {*}$lengths]
result scan_chains [expr {[llength $lengths] == $scan_chains && $shortest > 0 && $stitched == $flops}] \
  "[llength $lengths] chains hold $stitched of $flops scan flops"
result scan_spread [expr {$spread <= $scan_length_spread}] \
  [format "%d to %d flops, %.2f%% (limit %.0f%%)" $shortest $longest [expr {100 * $spread}] [expr {100 * $scan_length_spread}]]
result scan_lockup [expr {[llength $chain_misses] == 0}] "[lrange $chain_misses 0 2]"

# channels between partitions, and between a partition and the outline
if {[info exists partition_master]} {
  set boxes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend boxes [$inst getBBox]
    }
  }
  set widest 0.0
  set where ""
  foreach box $boxes {
    foreach other $boxes {
      if {$other eq $box} {
        continue
      }
      set gap -1
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] >= [$box xMax]} {
        set gap [expr {[$other xMin] - [$box xMax]}]
      } elseif {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] >= [$box yMax]} {
        set gap [expr {[$other yMin] - [$box yMax]}]
      }
      if {$gap >= 0 && [um $gap] < [um [$box dx]] && [um $gap] > $widest} {
        set widest [um $gap]
        set where "between partitions"
      }
    }
    # strips to the outline: a gap narrower than the partition is a channel
    set probe_step [expr {$dbu / 2}]
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set x [expr {$dx > 0 ? [$box xMax] : ($dx < 0 ? [$box xMin] : ([$box xMin] + [$box xMax]) / 2)}]
      set y [expr {$dy > 0 ? [$box yMax] : ($dy < 0 ? [$box yMin] : ([$box yMin] + [$box yMax]) / 2)}]
      set gap 0
      while {[inside_die [expr {$x + $dx * ($gap + $probe_step)}] [expr {$y + $dy * ($gap + $probe_step)}]] &&
             $gap < [$box dx]} {
        incr gap $probe_step
      }
      if {$gap > 0 && $gap < [$box dx] && [um $gap] > $widest} {
        set widest [um $gap]
        set where "to the outline"
      }
    }
  }
  result channels [expr {$widest <= $channel + 0.001}] [format "widest %.2f um %s (limit %.0f um)" $widest $where $channel]
}

if {$failures} {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"
exit 0
