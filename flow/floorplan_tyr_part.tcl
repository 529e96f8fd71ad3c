source $::env(FLOW_DIR)/common.tcl

read_physical
read_timing {slow fast}
read_verilog $build_dir/synth.v
link_design $level
read_constraints
set_wires

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# macros by master and name
set grid_macros {}
set coef_macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch -- [$master getName] \
      $grid_macro_master { lappend grid_macros $inst } \
      $coef_macro_master { lappend coef_macros $inst }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $grid_macros] != 16 || [llength $coef_macros] != 1} {
  error "expected 16 grid macros and one coefficient macro, found [llength $grid_macros] and [llength $coef_macros]"
}

# grid macro index: chain, buffer, bank
proc grid_index {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set numbers [lrange [regexp -inline -- $::grid_macro_regexp $name] 1 end]
  if {[llength $numbers] == 1} {
    set flat [lindex $numbers 0]
    return [list [expr {$flat / 8}] [expr {($flat / 4) % 2}] [expr {$flat % 4}]]
  }
  if {[llength $numbers] != 3} {
    error "grid macro [$inst getName] does not match $::grid_macro_regexp"
  }
  return $numbers
}

# outline
# two rows of four mirrored pairs of grid macros set the height. the width
# follows from the area that the cells need at the target utilization: the
# channels between the pins of a pair take what is left, down to
# grid_least_channel.
set grid_master [[lindex $grid_macros 0] getMaster]
set macro_width [snap [um [$grid_master getWidth]] $site_width]
set macro_height [um [$grid_master getHeight]]
set coef_master [[lindex $coef_macros 0] getMaster]
set coef_width [um [$coef_master getWidth]]
set coef_height [um [$coef_master getHeight]]
lassign $macro_halo halo_x halo_y

set core_height [snap [expr {$grid_north_margin + 2 * $macro_height + $grid_row_gap + 2 * $halo_y + $coef_height + $halo_y}] $row_height]
set gap [snap $grid_pair_gap $site_width]
set logic_area [expr {$cell_area * $cell_growth / $utilization}]
set core_width [expr {($macro_area + $logic_area) / $core_height}]
set channel [expr {($core_width - 3 * $gap) / 4 - 2 * $macro_width}]
set channel [expr {max($grid_least_channel, floor($channel / $site_width) * $site_width)}]
set pair_width [expr {2 * $macro_width + $channel}]
set pair_pitch [expr {$pair_width + $gap}]
set core_width [expr {3 * $pair_pitch + $pair_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, channels %.2f um, core %.2f x %.2f um" $cell_area $macro_area $channel $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# grid macros
# chain 0 takes the west half and chain 1 the east half. banks 0 and 1 form the
# north row, 2 and 3 the south row. buffer 0 is mirrored (FN) so that both
# buffers of a bank face one channel with their pins.
set core_top [expr {$core_margin + $core_height}]
set north_y [expr {floor(($core_top - $grid_north_margin - $macro_height - $core_margin) / $row_height) * $row_height + $core_margin}]
set south_y [expr {floor(($north_y - $grid_row_gap - $macro_height - $core_margin) / $row_height) * $row_height + $core_margin}]
foreach inst $grid_macros {
  lassign [grid_index $inst] chain buffer bank
  set pair [expr {2 * $chain + $bank % 2}]
  set x [expr {$core_margin + $pair * $pair_pitch}]
  if {$buffer == 1} {
    set x [expr {$x + $macro_width + $channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  set y [expr {$bank < 2 ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# coefficient macro at the south edge, in the middle where the lanes are
set coef [lindex $coef_macros 0]
set x [expr {round(($core_width / 2 - $coef_width / 2) / $site_width) * $site_width + $core_margin}]
place_macro -macro_name [$coef getName] -location [list $x $core_margin] -orientation R0

foreach inst [concat $grid_macros $coef_macros] {
  $inst setPlacementStatus FIRM
}

# rows, taps and halos
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# power grid
# M5 and M6 straps run over the macros and meet their M4 rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $grid_macro_master $coef_macro_master] \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
clear_sram_pin_vias [list $grid_macro_master $coef_macro_master]

# pins
# broadcast, configuration, BIST, clock, reset and scan enter from the south,
# the grid ports leave to the north above their own chain's macros.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set half [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports_matching $pins_south] -region bottom:*
set_io_pin_constraint -pin_names [ports_matching $pins_north_west] -region top:0-$half
set_io_pin_constraint -pin_names [ports_matching $pins_north_east] -region top:$half-$die_width
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2

set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/scan_replace.tcl
# again, since exceptions on the replaced flops were dropped with them
read_constraints

report_stage floorplan
save_stage floorplan
