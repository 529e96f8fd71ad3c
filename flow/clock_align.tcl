# alignment of the clock trunk's branches
#
# the latest branch sets the target: a partition's branch arrives at its pin
# plus the partition's own insertion (clock_trunk_partition_insertion) and
# clock_trunk_partition_offset, the top's branch at its registers' mean.
# each other branch takes delay cells in front of its tap, or of the local
# tree's first cell, until it lies within clock_trunk_tolerance of the
# target. each cell is sized to the nearest arrival, and a cell that would
# take the branch further from the target is not kept. the top's delay cells
# are SLVT, whose delay falls less from SS to FF, and the partitions' RVT,
# whose delay falls more, which offsets at FF the wire in the partitions'
# branches. cts.tcl aligns on estimated wires, route.tcl again on the global
# routes and eco.tcl on the extraction of the routed database, since each
# step reads the trunk's long wires differently.

proc align_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match *SDF* [get_property [get_property $pin instance] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}

# placement: the trunk's wires are routed on M6 and M7 at double width, so
# they are estimated with clock_trunk_wire_rc, and the local tree on M5
proc align_arrival {name parasitics} {
  if {$parasitics eq "placement"} {
    if {$name eq "top"} {
      set_wires
    } else {
      lassign $::clock_trunk_wire_rc resistance capacitance
      set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    }
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  }
  if {$name eq "top"} {
    return [align_register_mean]
  }
  set pin [sta::find_pin $name/clk]
  return [expr {[get_property $pin arrival_max_rise] + $::clock_trunk_partition_insertion + $::clock_trunk_partition_offset}]
}

# the head of each branch: a partition's tap, or the first cell of the local
# tree behind the root
proc align_heads {} {
  set block [ord::get_db_block]
  set heads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::clock_trunk_master} {
      set tap [$block findInst clk_tap_[$inst getName]]
      if {$tap eq "NULL"} {
        error "clock align: no tap for [$inst getName]"
      }
      dict set heads [$inst getName] [$tap findITerm A]
    }
  }
  set root [$block findInst clk_trunk_root]
  if {$root eq "NULL"} {
    error "clock align: no trunk root"
  }
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clk_trunk_* [[$iterm getInst] getName]]} {
      dict set heads top $iterm
    }
  }
  if {[dict size $heads] != 5} {
    error "clock align: [dict size $heads] branches, not five"
  }
  return $heads
}

# returns the new cells and the nets that they cut
proc clock_align {parasitics stage report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set heads [align_heads]
  set target 0.0
  set before {}
  dict for {name head} $heads {
    set arrival [align_arrival $name $parasitics]
    dict set before $name $arrival
    set target [expr {max($target, $arrival)}]
  }
  puts $report [format "clock align at %s: target %.1f" $stage $target]

  set cells {}
  set nets {}
  dict for {name head} $heads {
    set arrival [dict get $before $name]
    set added {}
    set delay_cells [expr {$name eq "top" ? $::clock_trunk_top_delay_cells : $::clock_trunk_partition_delay_cells}]
    while {$target - $arrival > $::clock_trunk_tolerance && [llength $added] < $::clock_trunk_rounds} {
      set old_net [$head getNet]
      lassign [$head getAvgXY] found x y
      # the trunk's cells are dont_touch, which insert_buffer heeds at the load
      set head_cell [$head getInst]
      set kept [$head_cell isDoNotTouch]
      $head_cell setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] \
        -load_pins [list [sta::find_pin [$head getName]]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_delay_${name}_$stage -net_name clk_delay_${name}_$stage]
      $head_cell setDoNotTouch $kept
      set inst [$block findInst [get_full_name $buffer]]
      $inst setDoNotTouch 0

      # the size nearest the target
      set best ""
      set best_error 1e9
      foreach cell $delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set error [expr {abs($target - [align_arrival $name $parasitics])}]
        if {$error < $best_error} {
          set best $cell
          set best_error $error
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]

      # a cell that takes the branch further from the target than it was goes again
      if {$best_error >= $target - $arrival} {
        set new_net [[$inst findITerm Y] getNet]
        $head_cell setDoNotTouch 0
        $head disconnect
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
        }
        $head connect $old_net
        $head_cell setDoNotTouch $kept
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $new_net
        set arrival [align_arrival $name $parasitics]
        break
      }
      lappend added $inst
      lappend nets $old_net [[$inst findITerm Y] getNet]
      set head [$inst findITerm A]
      set arrival [align_arrival $name $parasitics]
    }
    set after [expr {[llength $added] ? [align_arrival $name $parasitics] : $arrival}]
    puts $report [format "clock align at %s, %s: %.1f to %.1f with %s" $stage $name [dict get $before $name] \
      $after [lmap inst $added {[$inst getMaster] getName}]]
    set cells [concat $cells $added]
  }
  if {$parasitics eq "placement"} {
    set_wires
  }

  # the trunk keeps its cells, and its wires the trunk's rule
  foreach net [lsort -unique $nets] {
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  return [list $cells [lsort -unique $nets]]
}
