# clock trunk of the top, sourced by cts.tcl once the local tree is built
#
# the clk port drives one root buffer. the root feeds the local tree of the
# top's own registers through a delay chain, and one chain of repeaters to
# each partition's clock pin. a chain starts with a head beside the root,
# runs along the rows to a tap just below its pin and keeps a repeater every
# clock_trunk_step um
# where rows allow. over a partition no cell can stand, so the wire crosses
# it unbuffered, on M7 between the straps, from the last free point before
# it to the first after it. each partition's registers are clocked at its pin
# plus the partition's own insertion, and clock_align.tcl adds the delay
# that aligns them with the top's registers in front of its tap, or once at
# the local tree's root.

set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]

proc trunk_um {value} {
  return [expr {double($value) / $::trunk_dbu}]
}

# placeable points: inside a row, clear of every macro
set trunk_rows {}
foreach row [$trunk_block getRows] {
  set box [$row getBBox]
  lappend trunk_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc trunk_free {x y} {
  foreach row $::trunk_rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock trunk: no cell $name"
  }
  return $master
}

proc trunk_place {name master x y} {
  set inst [odb::dbInst_create $::trunk_block [trunk_master $master] $name]
  # the row grid takes the cell, legalised with the rest
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create $::trunk_block $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# repeater points along a manhattan path of waypoints (dbu)
proc trunk_points {waypoints step} {
  set points {}
  set unit $::trunk_dbu
  set since 0
  set previous_free 1
  set last_free ""
  lassign [lindex $waypoints 0] x y
  foreach waypoint [lrange $waypoints 1 end] {
    lassign $waypoint to_x to_y
    set dx [expr {$to_x > $x ? $unit : ($to_x < $x ? -$unit : 0)}]
    set dy [expr {$to_y > $y ? $unit : ($to_y < $y ? -$unit : 0)}]
    while {abs($to_x - $x) >= $unit || abs($to_y - $y) >= $unit} {
      set x [expr {abs($to_x - $x) >= $unit ? $x + $dx : $x}]
      set y [expr {abs($to_y - $y) >= $unit ? $y + $dy : $y}]
      incr since
      set free [trunk_free $x $y]
      if {$free} {
        if {!$previous_free || $since >= $step} {
          lappend points [list $x $y 0]
          set since 0
        }
        set last_free [list $x $y $since]
      } elseif {$previous_free && $last_free ne "" && $since > $::clock_trunk_least_step} {
        # last point before a macro
        lassign $last_free free_x free_y free_since
        lappend points [list $free_x $free_y 1]
        set since [expr {$since - $free_since}]
      }
      set previous_free $free
    }
  }
  return $points
}

# the root
set trunk_port [$trunk_block findBTerm clk]
set trunk_port_box [$trunk_port getBBox]
set root_x [expr {([$trunk_port_box xMin] + [$trunk_port_box xMax]) / 2}]
set root_y [expr {[$trunk_port_box yMax] + int($clock_trunk_port_offset * $trunk_dbu)}]
set port_net [$trunk_port getNet]
set local_root ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set local_root $iterm
  }
}
if {[llength [$port_net getITerms]] != 1 || $local_root eq ""} {
  error "clock trunk: the clk port should drive the local tree's root alone"
}
set root [trunk_place clk_trunk_root $clock_trunk_root $root_x $root_y]
# a net named as its driver would make the extraction's node names ambiguous
set root_net [trunk_net clk_trunk_root_out]
$local_root disconnect
trunk_connect $root A $port_net
trunk_connect $root Y $root_net
$local_root connect $root_net

# one chain for each partition
set trunk_taps {}
set trunk_insts [list $root]
set trunk_nets [list $root_net]
foreach entry $held_partition_pins {
  lassign $entry pin partition
  set name [$partition getName]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [$box yMin]
  set partition_box [$partition getBBox]
  if {$pin_y != [$partition_box yMin]} {
    error "clock trunk: the clock pin of $name is not on its south edge"
  }
  # the tap stands in the channel below the pin
  set tap_y [expr {$pin_y - int($clock_trunk_tap_offset * $trunk_dbu)}]
  if {![trunk_free $pin_x $tap_y]} {
    error "clock trunk: no row below the clock pin of $name"
  }
  if {abs($tap_y - $root_y) < abs($pin_x - $root_x)} {
    # along the channel below the partitions
    set waypoints [list [list $root_x $root_y] [list $root_x $tap_y] [list $pin_x $tap_y]]
  } else {
    # north through the corner, then over any partition in the way
    set waypoints [list [list $root_x $root_y] [list $pin_x $root_y] [list $pin_x $tap_y]]
  }
  set points [trunk_points $waypoints [expr {int($clock_trunk_step)}]]
  # the tap takes the place of a repeater close to it
  while {[llength $points]} {
    lassign [lindex $points end] x y strong
    if {$strong || abs($x - $pin_x) + abs($y - $tap_y) >= $clock_trunk_least_step * $trunk_dbu} {
      break
    }
    set points [lrange $points 0 end-1]
  }
  lappend points [list $pin_x $tap_y 0]
  # a head at the root, so that the root drives short stubs alone
  set points [linsert $points 0 [list $root_x $root_y 0]]

  set driver_net $root_net
  set index 0
  foreach point $points {
    lassign $point x y strong
    set last [expr {$index == [llength $points] - 1}]
    set inst_name [expr {$last ? "clk_tap_$name" : "clk_trunk_${name}_$index"}]
    # the cell before a partition drives the wire across it
    set cell [expr {$strong ? $clock_trunk_strong_buffer : $clock_trunk_buffer}]
    set inst [trunk_place $inst_name $cell $x $y]
    trunk_connect $inst A $driver_net
    set driver_net [trunk_net ${inst_name}_out]
    trunk_connect $inst Y $driver_net
    lappend trunk_insts $inst
    lappend trunk_nets $driver_net
    incr index
  }
  $pin connect $driver_net
  lappend trunk_taps [list $name $pin [lindex $trunk_insts end]]
  puts [format "clock trunk: %s, %d cells from (%.1f, %.1f) to (%.1f, %.1f)" $name [llength $points] \
    [trunk_um $root_x] [trunk_um $root_y] [trunk_um $pin_x] [trunk_um $pin_y]]
}

# the trunk keeps its cells, and its wires a rule of their own
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst $trunk_insts {
  $inst setDoNotTouch 1
}

source $::env(FLOW_DIR)/clock_align.tcl
set report [open $build_dir/clock_trunk.rpt w]
lassign [clock_align placement cts $report] delay_cells delay_nets
puts "clock trunk: [llength $trunk_insts] cells, [llength $delay_cells] delay cells"

# chain heads
# in shift the scan inputs have budgets, so the first flop of each of the
# top's chains counts among the port registers. the chains are cut by
# location and their heads lie anywhere on the local tree, which is balanced
# at SS, where the leaves with long wires, such as those at the far end of
# the feed channel, come late at FF. each head that lies outside the band of
# the other port registers at SS or FF is hung on a leaf within 20 um that
# lies in the band. a head with no such leaf takes one or two delay cells of
# its own from its leaf's input net, whose sizes and thresholds are tried for
# the arrival nearest the band's middle. the registers are found on hold
# paths, since outside shift the scan inputs keep only a -min delay.
set registers [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$trunk_block findInst [get_full_name [get_property $pin instance]]]
  if {![[$inst getMaster] isBlock]} {
    dict set registers $inst $pin
  }
}

set heads {}
set band_pins {}
set path_limit 1000000
foreach {paths side} [list \
  [find_timing_paths -from [all_inputs] -path_delay min -group_path_count $path_limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint] endpoint \
  [find_timing_paths -to [all_outputs] -path_delay min -group_path_count $path_limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint] startpoint] {
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne "clk" || [get_name $capture] ne "clk"} {
      continue
    }
    set inst [$trunk_block findInst [get_full_name [get_property [get_property $path $side] instance]]]
    if {![dict exists $registers $inst]} {
      continue
    }
    if {$side eq "endpoint" && [string match scan_in* [get_full_name [get_property $path startpoint]]]} {
      lappend heads $inst
    } else {
      lappend band_pins [dict get $registers $inst]
    }
  }
}
set chain_heads {}
foreach inst [lsort -unique $heads] {
  if {[dict get $registers $inst] ni $band_pins} {
    lappend chain_heads $inst
  }
}

set leaves {}
foreach net [tree_nets] {
  foreach iterm [$net getITerms] {
    if {[dict exists $registers [$iterm getInst]]} {
      lappend leaves $net
      break
    }
  }
}

estimate_parasitics -placement
set lates [lmap pin $band_pins {get_property $pin arrival_max_rise}]
set earlies [lmap pin $band_pins {get_property $pin arrival_min_rise}]
set head_band [list [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
  [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies]]
puts $report [format "port register band: late %.1f to %.1f, early %.1f to %.1f, %d chain heads" {*}$head_band \
  [llength $chain_heads]]

# how far an arrival lies outside the band, and its distance from the middle
proc head_cost {late early} {
  lassign $::head_band late_min late_max early_min early_max
  set outside [expr {max(0, $late_min - $late, $late - $late_max) + max(0, $early_min - $early, $early - $early_max)}]
  set middle [expr {abs($late - ($late_min + $late_max) / 2) + abs($early - ($early_min + $early_max) / 2)}]
  return [list $outside [expr {$middle + 10 * $outside}]]
}

proc pin_cost {pin} {
  return [head_cost [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# nearby leaves
# the three in the band nearest its middle are tried, since a leaf's own
# registers lie closer to its driver than the head does
set reach [expr {20 * $trunk_dbu}]
set wire_price 0.05
foreach inst $chain_heads {
  set pin [dict get $registers $inst]
  lassign [pin_cost $pin] outside best_cost
  if {$outside == 0} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin name]]
  set original [$iterm getNet]
  if {$original ni $leaves} {
    continue
  }
  lassign [$inst getLocation] x y
  set candidates {}
  foreach net $leaves {
    set distance [net_distance $net $x $y]
    if {$net eq $original || $distance > $reach} {
      continue
    }
    set leaf_pins {}
    foreach term [$net getITerms] {
      if {[dict exists $registers [$term getInst]]} {
        lappend leaf_pins [dict get $registers [$term getInst]]
      }
    }
    set late [expr {[tcl::mathop::+ {*}[lmap leaf_pin $leaf_pins {get_property $leaf_pin arrival_max_rise}]] / [llength $leaf_pins]}]
    set early [expr {[tcl::mathop::+ {*}[lmap leaf_pin $leaf_pins {get_property $leaf_pin arrival_min_rise}]] / [llength $leaf_pins]}]
    lassign [head_cost $late $early] leaf_outside leaf_cost
    if {$leaf_outside == 0} {
      lappend candidates [list $net [expr {$leaf_cost + $wire_price * $distance / $trunk_dbu}]]
    }
  }
  set best $original
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 2] {
    set net [lindex $candidate 0]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set cost [lindex [pin_cost $pin] 1]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  $iterm disconnect
  $iterm connect $best
  if {$best ne $original} {
    puts $report [format "chain head %s: %.1f ps outside the band, from %s to %s" [$inst getName] $outside \
      [$original getName] [$best getName]]
  }
}
estimate_parasitics -placement

# delay cells of a head's own
# they stand beside the leaf's driver, so that its input net takes no more
# wire, and are sized again in a second pass, once every head has moved
proc size_head_cells {pin cells} {
  set trials [lmap size $::head_cells {list $size}]
  if {[llength $cells] == 2} {
    set trials [concat {*}[lmap first $::head_cells {lmap second $::head_cells {list $first $second}}]]
  }
  set best {}
  set best_cost 1e9
  foreach trial $trials {
    foreach cell $cells size $trial {
      $cell swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    set cost [lindex [pin_cost $pin] 1]
    if {$cost < $best_cost} {
      set best $trial
      set best_cost $cost
    }
  }
  foreach cell $cells size $best {
    $cell swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  return [list $best_cost $best]
}

set head_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set own_cells [dict create]
foreach pass {1 2} {
  set lates [lmap pin $band_pins {get_property $pin arrival_max_rise}]
  set earlies [lmap pin $band_pins {get_property $pin arrival_min_rise}]
  set head_band [list [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies]]
  foreach inst $chain_heads {
    set pin [dict get $registers $inst]
    lassign [pin_cost $pin] outside original_cost
    if {$outside == 0} {
      continue
    }
    if {[dict exists $own_cells $inst]} {
      lassign [size_head_cells $pin [dict get $own_cells $inst]] cost sizes
      puts $report [format "chain head %s: %.1f ps outside the band, cells of its own sized again (%s)" \
        [$inst getName] $outside $sizes]
      continue
    }

    set iterm [$inst findITerm [get_property $pin name]]
    set leaf_net [$iterm getNet]
    if {$leaf_net ni $leaves} {
      continue
    }
    set leaf_driver ""
    foreach term [$leaf_net getITerms] {
      if {[$term isOutputSignal]} {
        set leaf_driver [$term getInst]
      }
    }
    if {$leaf_driver eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$leaf_driver findITerm A] getNet]
    lassign [$leaf_driver getLocation] x y
    set location [list [expr {double($x) / $trunk_dbu}] [expr {double($y) / $trunk_dbu}]]
    set cells {}
    set chains {}
    foreach name {a b} {
      set buffer [insert_buffer -buffer_cell [lindex $head_cells 0] -load_pins [list $pin] -location $location \
        -buffer_name clk_head_$name -net_name clk_head_$name]
      set cell [$trunk_block findInst [get_full_name $buffer]]
      [[$cell findITerm Y] getNet] setSigType CLOCK
      lappend cells $cell
      lappend chains [size_head_cells $pin $cells]
    }

    # the second cell goes again where one alone comes nearer, and both
    # where the head's own leaf was nearer still
    lassign [lindex [lsort -real -index 0 $chains] 0] cost sizes
    if {$cost >= $original_cost} {
      set sizes {}
    }
    while {[llength $cells] > [llength $sizes]} {
      set cell [lindex $cells end]
      set cells [lrange $cells 0 end-1]
      set input_net [[$cell findITerm A] getNet]
      set output_net [[$cell findITerm Y] getNet]
      $iterm disconnect
      [$cell findITerm A] disconnect
      [$cell findITerm Y] disconnect
      $iterm connect $input_net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
    }
    if {[llength $cells]} {
      foreach cell $cells size $sizes {
        $cell swapMaster [[ord::get_db] findMaster $size]
      }
      dict set own_cells $inst $cells
    } else {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    estimate_parasitics -placement
    puts $report [format "chain head %s: %.1f ps outside the band, %s" [$inst getName] $outside \
      [expr {[llength $cells] ? "on cells of its own ($sizes)" : "kept on [$leaf_net getName]"}]]
  }
}

foreach cell [concat {*}[dict values $own_cells]] {
  $cell setDoNotTouch 1
}
foreach inst $chain_heads {
  set pin [dict get $registers $inst]
  puts $report [format "chain head %s: %.1f ps late, %.1f ps early, %.1f ps outside the band" [$inst getName] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [lindex [pin_cost $pin] 0]]
}
close $report
