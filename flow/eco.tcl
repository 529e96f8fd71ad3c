source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings/${level}_eco.tcl

# ECO on the routed database, then the finishing steps of finish.tcl.
#
# eco_hold_ports lists inputs whose hold at FF sign-off reads lower than the
# flow (the IFFT ready inputs into the partitions: 8 ps, from the hold time
# of the partition's view). Each such input whose hold slack at the fast
# corner lies under eco_hold_target gets one delay cell in front of the
# partition's pin: the smallest of eco_delay_cells that reaches the target,
# or else the largest that leaves eco_setup_floor of setup slack at the slow
# corner. Only the new cells are placed, and only the nets that they cut are
# routed again. Then the setup and slew repairs below.

load_stage route

proc rc_extract {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

proc endpoint_slacks {pin} {
  list [get_property $pin slack_max] [get_property $pin slack_min]
}

proc port_slacks {port} {
  list [get_property $port slack_max] [get_property $port slack_min]
}

# the partition pin that an input port feeds through its buffers
proc partition_load {port} {
  set net [get_nets -of_objects $port]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set cell [get_property [get_cells -of_objects $load] ref_name]
    if {$cell eq $::partition_master} {
      return $load
    }
    set outputs [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    set net [get_nets -of_objects $outputs]
  }
  return ""
}

set report [open $build_dir/eco.rpt w]

# register clock skew
# the routed branches of PART13's tree missed the estimate they were built
# on by -15 to +25 ps, so the tree's cells take their Vt from the extraction
if {[info exists clock_balance_windows]} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  balance_extract
  clock_balance $report
  rc_extract
}

# clock trunk
# aligned once more on the extraction of the routed database. only the new
# cells are placed, and only the nets that they cut are routed again.
if {[info exists clock_trunk_master]} {
  source $::env(FLOW_DIR)/clock_align.tcl
  set block [ord::get_db_block]
  global_route -start_incremental
  rc_extract
  lassign [clock_align extracted eco $report] trunk_cells trunk_nets
  if {[llength $trunk_cells]} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $trunk_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement
    foreach net $trunk_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
  if {[llength $trunk_cells]} {
    detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1
  }
  rc_extract
  dict for {name head} [align_heads] {
    puts $report [format "clock align at eco, %s routed: %.1f" $name [align_arrival $name extracted]]
  }
}

set inserted {}
set touched_nets {}
if {[info exists eco_hold_ports]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  rc_extract
  foreach pattern $eco_hold_ports {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      lassign [port_slacks $port] setup hold
      puts $report [format "%s before: setup %.1f hold %.1f" $name $setup $hold]
      if {$hold >= $eco_hold_target} {
        continue
      }
      set load [partition_load $port]
      if {$load eq ""} {
        puts $report "$name: no single path to a partition pin, left as it is"
        continue
      }
      set load_name [get_full_name $load]
      set iterm [$block findITerm $load_name]
      set old_net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set buffer [insert_buffer -buffer_cell [lindex $eco_delay_cells 0] -load_pins [list $load] \
        -location $location -buffer_name eco_hold -net_name eco_hold]
      set inst [$block findInst [get_full_name $buffer]]
      set chosen ""
      foreach cell $eco_delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        lassign [port_slacks $port] setup hold
        puts $report [format "%s with %s: setup %.1f hold %.1f" $name $cell $setup $hold]
        if {$setup < $eco_setup_floor} {
          break
        }
        set chosen $cell
        if {$hold >= $eco_hold_target} {
          break
        }
      }
      if {$chosen eq ""} {
        # no delay cell leaves setup its floor: the pin goes back to its net
        set new_net [[$inst findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $old_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $new_net
        puts $report "$name: no delay cell keeps setup, left as it is"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      lassign [port_slacks $port] setup hold
      puts $report [format "%s after: %s, setup %.1f hold %.1f" $name $chosen $setup $hold]
      lappend inserted $inst
      lappend touched_nets $old_net [[$inst findITerm Y] getNet]
    }
  }

  # only the new cells move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
  detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1
  rc_extract
  foreach pattern $eco_hold_ports {
    foreach port [get_ports $pattern] {
      lassign [port_slacks $port] setup hold
      puts $report [format "%s routed: setup %.1f hold %.1f" [get_full_name $port] $setup $hold]
    }
  }
}
puts $report "inserted [llength $inserted]"

# setup: paths still short of the sign-off margin get one more round of the
# router-aware repair, aiming higher than the route stage did
if {[info exists eco_repair_margin]} {
  repair_routed_timing -setup_margin $eco_repair_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin] \
    -extract_args "-ext_model_file $platform/rcx_patterns.rules"
  rc_extract
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_repair_margin -group_path_count 10 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    lassign [endpoint_slacks $endpoint] setup hold
    puts $report [format "%s repaired: setup %.1f hold %.1f" [get_full_name $endpoint] $setup $hold]
  }
}

# setup: the flow's repair pads hold on descriptor inputs with several delay
# cells, and leaves some a few ps short of setup, where sign-off reads about
# 2 ps less. on each path under eco_setup_target each delay cell is tried at
# the smaller sizes of eco_hold_cells, kept where setup gains and the
# endpoint's hold stays at eco_hold_keep or more.
set resized {}
if {[info exists eco_setup_target]} {
  rc_extract
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_target -group_path_count 50 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set endpoint_name [get_full_name $endpoint]
    lassign [endpoint_slacks $endpoint] setup hold
    puts $report [format "%s before: setup %.1f hold %.1f" $endpoint_name $setup $hold]
    set cells {}
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [lsearch -exact $cells [get_full_name $cell]] < 0 \
          && [lsearch -exact $eco_hold_cells [get_property $cell ref_name]] >= 0} {
        lappend cells [get_full_name $cell]
      }
    }
    foreach name $cells {
      if {$setup >= $eco_setup_target} {
        break
      }
      set inst [[ord::get_db_block] findInst $name]
      set original [[$inst getMaster] getName]
      set best $original
      foreach candidate [lrange $eco_hold_cells [expr {[lsearch -exact $eco_hold_cells $original] + 1}] end] {
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        lassign [endpoint_slacks $endpoint] new_setup new_hold
        if {$new_hold >= $eco_hold_keep && $new_setup > $setup} {
          set best $candidate
          set setup $new_setup
          set hold $new_hold
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $original} {
        puts $report [format "%s: %s %s to %s, setup %.1f hold %.1f" $endpoint_name $name $original $best $setup $hold]
        lappend resized $inst
      }
    }

    # then the path's gates at larger drive strengths of the same function
    # and Vt, the largest gain kept where hold stays at eco_hold_keep
    if {![info exists eco_upsize] || !$eco_upsize || $setup >= $eco_setup_target} {
      continue
    }
    set gates {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {[lsearch -exact $gates $name] < 0 && [lsearch -exact $cells $name] < 0} {
        lappend gates $name
      }
    }
    foreach name [lreverse $gates] {
      if {$setup >= $eco_setup_target} {
        break
      }
      # the timer's names escape bus indices, the database's may not
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {"\\\[" "[" "\\\]" "]"} $name]]
      }
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {"[" "\\[" "]" "\\]"} $name]]
      }
      if {$inst eq "NULL"} {
        puts $report "$endpoint_name: $name not found in the database"
        continue
      }
      if {[$inst isDoNotTouch]} {
        continue
      }
      set original [[$inst getMaster] getName]
      if {![regexp {^([A-Z][A-Z0-9]*?)x([0-9p]+)[a-z]*_(ASAP7_75t_[A-Z]+)$} $original -> family size vt]} {
        continue
      }
      if {[string match -nocase "*DFF*" $family] || $family in {SDFH SDFL DLL DHL ICG HB1 HB2 HB3 HB4}} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set best $original
      foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
          set candidate [$master getName]
          if {![regexp "^${family}x\\d+\[a-z\]*_${vt}\$" $candidate] || [$master getWidth] <= $width} {
            continue
          }
          set barred 0
          foreach pattern $dont_use_cells {
            if {[string match $pattern $candidate]} {
              set barred 1
            }
          }
          if {$barred} {
            continue
          }
          $inst swapMaster $master
          lassign [endpoint_slacks $endpoint] new_setup new_hold
          if {$new_hold >= $eco_hold_keep && $new_setup > $setup + 0.5} {
            set best $candidate
            set setup $new_setup
            set hold $new_hold
          }
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $original} {
        puts $report [format "%s: %s %s to %s, setup %.1f hold %.1f" $endpoint_name $name $original $best $setup $hold]
        lappend resized $inst
      }
    }
  }
}
puts $report "resized for setup [llength $resized]"

# resized cells are legalized where they stand, and their nets routed again
if {[llength $resized]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
  detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1
  rc_extract
  foreach inst $resized {
    puts $report "resized [$inst getName] [[$inst getMaster] getName]"
  }
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_target -group_path_count 10 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    lassign [endpoint_slacks $endpoint] setup hold
    puts $report [format "%s routed: setup %.1f hold %.1f" [get_full_name $endpoint] $setup $hold]
  }
}

# the repairs above move the registers' clock arrivals by a few ps, so the
# balance runs once more on their routes, now held to a floor of slack
if {[info exists clock_balance_windows]} {
  balance_extract
  clock_balance $report $clock_balance_slack_floor
  # and then the port registers, where the level asks for it
  if {[info exists clock_balance_port_registers] && $clock_balance_port_registers} {
    clock_balance_ports $report $clock_balance_slack_floor
  }
}

close $report

# as finish.tcl
filler_placement $fill_cells
global_connect
check_placement

save_stage final
write_sdc $build_dir/final.sdc

rc_extract
report_stage final
