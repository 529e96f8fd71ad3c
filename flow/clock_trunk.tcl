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
close $report
puts "clock trunk: [llength $trunk_insts] cells, [llength $delay_cells] delay cells"
