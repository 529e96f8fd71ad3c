set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
source $flow_dir/settings/$level.tcl

set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set corner_tags {slow SS fast FF typical TT}

# a spare group: function, cell and count. two groups build a 3-bit magnitude
# comparison with a write-one-to-clear status bit and its read path.
set spare_mix {
  nand2 NAND2xp33_ASAP7_75t_L 3
  nor2 NOR2xp33_ASAP7_75t_L 3
  inv INVx1_ASAP7_75t_L 3
  aoi21 AOI21xp33_ASAP7_75t_L 1
  aoi22 AOI22xp33_ASAP7_75t_L 1
  oai21 OAI21xp33_ASAP7_75t_L 1
  oai22 OAI22xp33_ASAP7_75t_L 1
  xnor2 XNOR2xp5_ASAP7_75t_L 2
  xor2 XOR2xp5_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 2
  dff DFFHQNx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
}

# the delay cells pad hold alone; repair took them for slow buffers.
set hold_only_cells {HB*_ASAP7*}

# cells barred from repair: pins that crowd one track, flops without a scan
# twin, and registers or clock inverters other than LVT. the HB delay cells
# stay free for hold repair.
set dont_use_cells {*x1p*_ASAP7* INVxp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
foreach vt {R SL} {
  foreach cell {DFF DHL DLL SDF ASYNC CKINV} {
    lappend dont_use_cells ${cell}*_ASAP7_75t_$vt
  }
}

proc read_physical {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
  }
}

proc read_timing {corners} {
  global lib_dir corner_tags macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    set variable PARTITION_LIB_[string toupper $corner]
    if {[info exists ::env($variable)]} {
      read_liberty -corner $corner $::env($variable)
    }
  }
}

proc set_wires {} {
  global platform
  source $platform/setRC.tcl
  # clock nets are routed on M5 and above, not at the platform's 51 ohm/um
  set_wire_rc -clock -layer M5
}

proc read_constraints {} {
  global sdc_file flow_free_ports
  read_sdc $sdc_file
  foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
  }
  if {[info exists ::flow_setup_false_from]} {
    foreach pattern $::flow_setup_false_from {
      set cells [get_cells -quiet $pattern]
      if {[llength $cells]} {
        set_false_path -setup -from $cells
      }
    }
  }
  # scan inputs get the hold check of shift, which the mode's own SDC leaves
  # out, from the mean register clock as in shift. the delay set before the
  # tree counts from the clock port and is removed first, or hold repair pads
  # each input by the whole insertion delay.
  if {[info exists ::flow_scan_hold_ports]} {
    set ports [get_ports -quiet $::flow_scan_hold_ports]
    if {[llength $ports]} {
      unset_path_exceptions -hold -from $ports
      unset_input_delay -min -clock clk $ports
      set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $ports
    }
  }
  if {[info exists ::flow_free_pins]} {
    foreach pattern $::flow_free_pins {
      set pins [get_pins -quiet $pattern]
      if {[llength $pins]} {
        unset_case_analysis $pins
      }
    }
  }
}

proc load_stage {stage {corners {slow fast}}} {
  global build_dir
  read_timing $corners
  read_db $build_dir/$stage.odb
  if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$stage ni {floorplan place}} {
    set_propagated_clock [all_clocks]
  }
  set_wires
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

# the core of the top is an L, so its area is taken from the polygon
proc core_area_dbu {block} {
  set points [[$block getCoreAreaPolygon] getPoints]
  set area 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $points $i]
    set b [lindex $points [expr {($i + 1) % $count}]]
    lassign $a ax ay
    lassign $b bx by
    set area [expr {$area + double($ax) * $by - double($bx) * $ay}]
  }
  return [expr {abs($area) / 2.0}]
}

# standard cell area over the core less the macros, in the sense of the floorplan targets
proc cell_utilization {} {
  set block [ord::get_db_block]
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [core_area_dbu $block]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [list [expr {$cell_area / $scale}] [expr {$macro_area / $scale}] [expr {$core_area / $scale}]]
}

proc report_stage {stage} {
  global build_dir
  set report [open $build_dir/$stage.rpt w]
  lassign [cell_utilization] cell_area macro_area core_area
  set cells 0
  set vt_counts [dict create L 0 R 0 SL 0]
  set hold_area 0.0
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      incr cells
      if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / $scale}]
      }
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr vt_counts $vt
      }
    }
  }
  puts $report "stage $stage"
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "core_area_um2 %.1f" $core_area]
  puts $report [format "utilization %.3f" [expr {$cell_area / ($core_area - $macro_area)}]]
  puts $report [format "hold_buffer_area_um2 %.1f %.1f%%" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  foreach vt {L R SL} {
    puts $report [format "cells_%s %d %.1f%%" $vt [dict get $vt_counts $vt] [expr {100.0 * [dict get $vt_counts $vt] / max(1, $cells)}]]
  }
  foreach corner [sta::corners] {
    set name [$corner name]
    puts $report [format "wns_%s_setup %.1f" $name [worst_slack -max -corner $name]]
    puts $report [format "tns_%s_setup %.1f" $name [total_negative_slack -max -corner $name]]
    puts $report [format "wns_%s_hold %.1f" $name [worst_slack -min -corner $name]]
    puts $report [format "tns_%s_hold %.1f" $name [total_negative_slack -min -corner $name]]
  }
  close $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build_dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.limits.rpt
}

# power vias onto an SRAM's M4 rails
# the SRAMs' signal pins stop 24 nm short of their M4 rails, and a VIA45
# where an M5 strap crosses a rail next to the pin edge brings its M4
# enclosure within the 40 nm line-end spacing of the router's wire into the
# pin (M4.S.2). those vias are removed; the rail keeps the vias of the other
# straps that cross it.
proc clear_sram_pin_vias {masters {spacing 0.040}} {
  set block [ord::get_db_block]
  set m4 [[[ord::get_db] getTech] findLayer M4]
  set reach [expr {round($spacing * [$block getDbUnitsPerMicron])}]

  # pin rectangles on M4 of each SRAM, with the x band that they span
  set edges {}
  set pin_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m4} {
            continue
          }
          set rect [$geometry getBox]
          $transform apply $rect
          lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    if {![llength $pins]} {
      continue
    }
    set band_x0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    set band_x1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
    lappend edges [list [expr {$band_x0 - $reach}] [expr {$band_x1 + $reach}] $pins]
    incr pin_count [llength $pins]
  }

  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getBottomLayer] ne $m4} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set near 0
        foreach edge $edges {
          lassign $edge band_x0 band_x1 pins
          if {$x1 <= $band_x0 || $x0 >= $band_x1} {
            continue
          }
          foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$py1 > $y0 && $py0 < $y1 && $x0 - $px1 < $reach && $px0 - $x1 < $reach} {
              set near 1
              break
            }
          }
          if {$near} {
            break
          }
        }
        if {$near} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "clear_sram_pin_vias: removed $removed M4 power vias within [expr {round($spacing * 1000)}] nm of $pin_count SRAM pins"
}
