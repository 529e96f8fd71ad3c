source $::env(FLOW_DIR)/common.tcl

read_physical
read_timing {slow fast}
read_verilog $build_dir/synth.v
link_design $level
read_constraints
set_wires

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# partitions and SRAMs by master
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $partition_master { lappend partitions $inst } \
    $sram_master { lappend srams $inst }
}
proc by_name {insts} {
  return [lmap pair [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $pair 1}]
}
set partitions [by_name $partitions]
set srams [by_name $srams]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}

# outline
# an L with its outer corner at the origin: the horizontal arm holds the feed
# channel, P0 and P1, the vertical arm P2, P3 and the notch channel. the
# notch to the north-east is left for the IFFT cluster. channels are cut to
# whole sites and rows, so they stay at most the planned width. A gap of a
# few rows between P0 and P1 and the notch edge holds the ports' pins clear
# of the partitions' own.
set part_master [[lindex $partitions 0] getMaster]
set width [um [$part_master getWidth]]
set height [um [$part_master getHeight]]
set channel_x [expr {floor($channel / $site_width) * $site_width}]
set channel_y [expr {floor($channel / $row_height) * $row_height}]
set m $core_margin

# partitions stand on a grid of both the site and the M5 pitch, so that their
# pins fall on the top's tracks; each channel is the planned width or less.
set grid 0.432
set west_x [expr {ceil($m / $grid - 1e-6) * $grid}]
set p0_x [expr {floor(($west_x + $width + $channel_x) / $grid + 1e-6) * $grid}]
set p1_x [expr {floor(($p0_x + $width + $channel_x) / $grid + 1e-6) * $grid}]
set arm_x [expr {$p1_x + $width + $m}]
set arm_y [expr {$height + $channel_y + $notch_gap}]
set notch_x [expr {$west_x + $width + $channel_x}]
set top_y [expr {3 * $height + 4 * $channel_y}]
set outline [list 0 0 $arm_x 0 $arm_x $arm_y $notch_x $arm_y $notch_x $top_y 0 $top_y]
puts [format "floorplan: partition %.2f x %.2f um, channels %.3f and %.3f um, L of %.2f x %.2f um" \
  $width $height $channel_x $channel_y $arm_x $top_y]
# rails on the outline itself would be cut off, so the core keeps a margin
set core [list $m $m [expr {$arm_x - $m}] $m [expr {$arm_x - $m}] [expr {$arm_y - $m}] \
  [expr {$notch_x - $m}] [expr {$arm_y - $m}] [expr {$notch_x - $m}] [expr {$top_y - $m}] $m [expr {$top_y - $m}]]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform/openRoad/make_tracks.tcl

# partitions in orientation N
set origins [list \
  [list $p0_x $channel_y] \
  [list $p1_x $channel_y] \
  [list $west_x [expr {$height + 2 * $channel_y}]] \
  [list $west_x [expr {2 * $height + 3 * $channel_y}]]]
foreach inst $partitions origin $origins {
  place_macro -macro_name [$inst getName] -location $origin -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# SRAMs in a column at the west side of the corner, pins to the east
set sram_master_object [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master_object getWidth]]
set sram_height [um [$sram_master_object getHeight]]
set x [expr {round(8.0 / $site_width) * $site_width}]
set y [expr {$arm_y - 8.0}]
foreach inst $srams {
  set y [expr {floor(($y - $sram_height) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
  set y [expr {$y - $sram_spacing}]
}

# rows, taps and halos
set tap_cell TAPCELL_ASAP7_75t_L
lassign $partition_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# power grid
# rails on M1 and M2 and straps on M5 and M6 serve the top's own cells. M7
# straps cross the partitions and meet their M6 pins. M8 and M9 form a dense
# mesh under the bumps, so that a bump's current reaches the M7 straps within
# a few microns. the cut pitches keep V6 and V8 clear of the spacing rule.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing 0.544 -pitch $pdn_m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $pdn_m89_width -spacing [expr {$pdn_m89_pitch / 2 - $pdn_m89_width}] -pitch $pdn_m89_pitch -offset 5.0
# M9 straps stand a quarter pitch either side of each bump column
set m9_offset [expr {fmod([lindex $bump_origin 0] - $m - $pdn_m89_pitch / 4, $pdn_m89_pitch / 2) + $pdn_m89_pitch}]
add_pdn_stripe -grid core -layer M9 -width $pdn_m89_width -spacing [expr {$pdn_m89_pitch / 2 - $pdn_m89_width}] -pitch $pdn_m89_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions' own M7 straps
# the drop analysis feeds each partition pin at the middle of its shape, so a
# VSS and a VDD strap stand either side of that line, a spacing apart. the
# other pairs keep the core's pitch.
set pin_box [[$part_master findMTerm VDD] getBBox]
set pin_middle [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pair_offset [expr {$pin_middle - ($pdn_m7_width + $pdn_pair_spacing) / 2}]
set pair_offset [expr {$pair_offset - floor($pair_offset / $pdn_m7_pitch) * $pdn_m7_pitch}]
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_stripe -grid partition -layer M7 -width $pdn_m7_width -spacing $pdn_pair_spacing -pitch $pdn_m7_pitch -offset $pair_offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8}
lassign $macro_halo sram_halo_x sram_halo_y
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
clear_sram_pin_vias [list $sram_master]

# grid ports of P0 and P1 on the notch's south edge, straight above the
# partitions' own pins
# the router takes the notch for an obstruction, so pins on its edges stand
# notch_setback inside the die, clear of its spacing rules.
proc partition_pin_box {inst name} {
  set iterm [$inst findITerm $name]
  set box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $transform setOffset [odb::Point $x $y]
  set shape [odb::Rect [[lindex $box 0] xMin] [[lindex $box 0] yMin] [[lindex $box 0] xMax] [[lindex $box 0] yMax]]
  $transform apply $shape
  return $shape
}
proc partition_port {inst chain port} {
  return [regsub {^ifft[0-9]+_} $port "ifft${chain}_"]
}
# the M5 straps of the grid that reach the notch edge, widened by a spacing
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer_vertical && [um [$box yMax]] > $arm_y - 1.0} {
        lappend strap_spans [list [expr {[um [$box xMin]] - 0.15}] [expr {[um [$box xMax]] + 0.15}]]
      }
    }
  }
}
# a port moves to the nearest free M5 track that no strap covers
proc clear_of_straps {x} {
  set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  for {set index 0} {$index < 80} {incr index} {
    set step [expr {$index % 2 ? ($index + 1) / 2 : -$index / 2}]
    set candidate [expr {$x + $step * 0.048}]
    set key [format %.3f $candidate]
    if {[dict exists $::used_tracks $key]} {
      continue
    }
    set covered 0
    foreach span $::strap_spans {
      lassign $span low high
      if {$candidate > $low && $candidate < $high} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      dict set ::used_tracks $key 1
      return $candidate
    }
  }
  error "no free track for a grid port near x $x"
}
set used_tracks {}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^ifft([0-9])_} $name -> chain]} {
    continue
  }
  set inst [lindex $partitions [expr {$chain / 2}]]
  set inner [partition_port $inst [expr {$chain % 2}] $name]
  if {$chain < 4} {
    set box [partition_pin_box $inst $inner]
    set x [clear_of_straps [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x [expr {$arm_y - $notch_setback - 0.2}]] -pin_size {0.024 0.4}
  } else {
    set box [partition_pin_box $inst $inner]
    dict lappend notch_ports [expr {$chain / 2}] [list [$box xMin] $name]
  }
}

# grid ports of P2 and P3 on the notch's west edge, in a band about the mouth
# of the channel above their partition, in the order of the partition's pins.
# the pins are on the partition's north edge, so a port spread along the whole
# edge would add up to a partition's height of route.
dict for {index ports} $notch_ports {
  set inst [lindex $partitions $index]
  lassign [$inst getLocation] px py
  set band [expr {[llength $ports] * $notch_port_pitch}]
  set high [expr {min([um $py] + $height + ($channel_y + $band) / 2, $top_y - $m - 1.0)}]
  set ports [lsort -integer -decreasing -index 0 $ports]
  set y $high
  foreach port $ports {
    set y [expr {$y - $notch_port_pitch}]
    set track [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name [lindex $port 1] -layer $pin_layer_horizontal -location [list [expr {$notch_x - $notch_setback - 0.2}] $track] -pin_size {0.4 0.024}
  }
}

# descriptor and APB on the west edge of the corner, the rest on its south edge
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
set_io_pin_constraint -pin_names [ports_matching {desc_* apb_*}] -region left:0-[expr {$arm_y - 2}]
set_io_pin_constraint -pin_names [ports_matching {clk rst_n pclk presetn tck trst_n tap_* scan_* test_mode}] -region bottom:0-[expr {$width - 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/scan_replace.tcl
# again, since exceptions on the replaced flops were dropped with them
read_constraints

report_stage floorplan
save_stage floorplan
