source $::env(FLOW_DIR)/common.tcl

load_stage place
set_dont_use $dont_use_cells
set_hold_only [get_lib_cells $hold_only_cells]

# register-bank gates at the drive of a leaf buffer. the kit's ICG cells all
# load the clock alike (2.1 fF), and the smallest gave slews of 120 ps at SS
# behind it on four registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $register_clock_gate]
  }
}

# macro clocks
# the SRAMs' clock should arrive macro_clock_lead before that of the
# registers which write them. with the method "latency" the tree builder
# takes a negative latency on the SRAM clock pins as skew on purpose. with
# "hang" the SRAM clock pins, or the clock gates in front of them, are taken
# off before the tree is built and hung on the register tree after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_clock_masters} {
    lappend macro_pins [$inst findITerm clk]
  }
}

# partitions on the trunk, off the tree
set held_partition_pins {}
if {[info exists clock_trunk_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_trunk_master} {
      set pin [$inst findITerm clk]
      lappend held_partition_pins [list $pin $inst]
      $pin disconnect
    }
  }
}

# the 25 fF clock pin of an SRAM takes a strong gate
foreach pin $macro_pins {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    }
  }
}

proc register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match *SDF* [get_property [get_property $pin instance] ref_name]] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}

proc pin_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

# clock tree nets below the port
proc tree_nets {} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    }
  }
  return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_max_rise]
}

proc net_distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
  }
  return $best
}

# leaves of a bounded span, so that no leaf reaches far past its cluster
set cts_options [list -buf_list $cts_buffers -root_buf $cts_root -max_skew $cts_max_skew]
if {[info exists cts_leaf_span]} {
  lappend cts_options -sink_clustering_max_diameter $cts_leaf_span
}


if {$macro_clock_method eq "latency"} {
  set_clock_latency -$macro_clock_lead [lmap pin $macro_pins {sta::find_pin [$pin getName]}]
  clock_tree_synthesis {*}$cts_options -latency_as_skew
  estimate_parasitics -placement
} else {
  set held {}
  foreach pin $macro_pins {
    set macro [$pin getInst]
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set pin [[$iterm getInst] findITerm CLK]
      }
    }
    lappend held [list $pin [$pin getNet] $macro]
    $pin disconnect
  }
  puts "clock: [llength $held] macro clock pins held off the tree"

  clock_tree_synthesis {*}$cts_options

  # each held pin goes on the tree net whose arrival puts its macro about
  # macro_clock_lead before the registers. longer wires to a net cost
  # wire_price ps/um. three rounds correct the gate and wire delays that the
  # first guess of 60 ps leaves out.
  estimate_parasitics -placement
  set target [expr {[register_arrival] - $macro_clock_lead}]
  set nets [lrange [tree_nets] 1 end]
  set wire_price 0.05
  foreach entry $held {
    dict set behind [lindex $entry 0] 60.0
  }
  for {set round 0} {$round < 3} {incr round} {
    set arrivals {}
    foreach net $nets {
      dict set arrivals $net [net_arrival $net]
    }
    foreach entry $held {
      lassign $entry pin original macro
      lassign [[$pin getInst] getLocation] x y
      if {$round > 0} {
        set macro_arrival [pin_arrival [$macro findITerm clk]]
        if {abs($macro_arrival - $target) < 8} {
          continue
        }
        dict set behind $pin [expr {$macro_arrival - [pin_arrival $pin]}]
        $pin disconnect
      }
      set wanted [expr {$target - [dict get $behind $pin]}]
      set best ""
      set best_cost 1e12
      dict for {net arrival} $arrivals {
        set cost [expr {abs($arrival - $wanted) + $wire_price * [net_distance $net $x $y] / $dbu}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      $pin connect $best
    }
    estimate_parasitics -placement
  }
}

if {[llength $held_partition_pins]} {
  source $::env(FLOW_DIR)/clock_trunk.tcl
}

# clock buffers off the ends of rows. the drop builds up along the rails
# from the last via stack to a row's end, and two clock buffers there at a
# channel's edge took the partition over its limit.
if {[info exists clock_row_end_clearance]} {
  set block [ord::get_db_block]
  set clearance [expr {round($clock_row_end_clearance * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach net [tree_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {[$box yMin] < $y0 || [$box yMin] >= $y1 || [$box xMin] < $x0 || [$box xMax] > $x1} {
          continue
        }
        set width [expr {[$box xMax] - [$box xMin]}]
        set x [$box xMin]
        if {$x - $x0 < $clearance} {
          set x [expr {min($x0 + $clearance, $x1 - $width)}]
        } elseif {$x1 - [$box xMax] < $clearance} {
          set x [expr {max($x1 - $clearance - $width, $x0)}]
        }
        if {$x != [$box xMin]} {
          $inst setLocation $x [$box yMin]
          incr moved
        }
        break
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "clock: $moved tree cells moved off the ends of rows"
}

set report [open $build_dir/macro_clock.rpt w]
puts $report [format "register_arrival %.1f" [register_arrival]]
foreach pin $macro_pins {
  puts $report [format "%s %.1f" [[$pin getInst] getName] [pin_arrival $pin]]
}
close $report

# constraints again, with the tree built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_cts -out_file $build_dir/cts.tree.rpt
report_clock_skew > $build_dir/cts.skew.rpt
report_stage cts
save_stage cts
