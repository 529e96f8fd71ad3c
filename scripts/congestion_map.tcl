# global-route congestion of a routed level, gcell by gcell, for its picture
set level $::env(LEVEL)
source $::env(FLOW_DIR)/settings/$level.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# the detailed wires are dropped, so that every net is routed anew on the
# final placement
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
if {$cleared == 0} {
  error "congestion_map: $::env(DATABASE) holds no routed nets"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
suppress_message GRT 280

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend layers $layer [string index [$layer getDirection] 0]
  }
}

# tracks taken per gcell, horizontal then vertical
proc usage {} {
  global grid grid_x grid_y layers
  set values {}
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set used {H 0 V 0}
      foreach {layer direction} $layers {
        dict incr used $direction [expr {int([$grid getUsage $layer $i $j])}]
      }
      lappend values [dict get $used H] [dict get $used V]
    }
  }
  return $values
}

# a route that skips every net leaves the usage of blockages and layer
# adjustments alone, which is taken off the capacity
global_route -allow_congestion -critical_nets_percentage 0 -skip_large_fanout_nets 0
set blocked [usage]
global_route -allow_congestion -critical_nets_percentage 0 -skip_large_fanout_nets 1000000

set out [open $::env(GCELLS) w]
puts $out "design [$block getName]"
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "grid_x $grid_x"
puts $out "grid_y $grid_y"
puts $out "# i j h_capacity h_blocked h_used v_capacity v_blocked v_used overflow"
set index 0
set overflows 0
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set capacity {H 0 V 0}
    set used {H 0 V 0}
    set overflow 0
    foreach {layer direction} $layers {
      set layer_capacity [expr {int([$grid getCapacity $layer $i $j])}]
      set layer_used [expr {int([$grid getUsage $layer $i $j])}]
      dict incr capacity $direction $layer_capacity
      dict incr used $direction $layer_used
      if {$layer_used > $layer_capacity} {
        set overflow 1
      }
    }
    lassign [lrange $blocked $index [expr {$index + 1}]] h_blocked v_blocked
    puts $out "$i $j [dict get $capacity H] $h_blocked [dict get $used H] [dict get $capacity V] $v_blocked [dict get $used V] $overflow"
    incr overflows $overflow
    incr index 2
  }
}
close $out
puts "congestion_map: [llength $grid_x] x [llength $grid_y] gcells, $overflows over capacity on a layer, $cleared nets routed anew"
