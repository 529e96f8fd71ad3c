# the kit draws each cell alike in every Vt, so a Vt swap of a tree cell
# leaves placement, wires and extraction as they are. with both corners
# loaded, a pin's late arrival is that of the slow corner and its early
# arrival that of the fast corner.

# parasitics for the balance
# the flow's extraction reads 5 to 12 percent more capacitance on the clock
# nets than sign-off's, most on the default-rule nets of the writer and
# reader branches, and none of the options of extract_parasitics moves it.
# where clock_balance_extractor is set, that program extracts a DEF of the
# layout as sign-off does, and the balance reads its SPEF.
proc balance_extract {} {
  global build_dir
  if {![info exists ::clock_balance_extractor]} {
    rc_extract
    return
  }
  set folder $build_dir/balance
  file mkdir $folder
  file delete -force $folder/layout.spef
  write_def $folder/layout.def
  set ::env(BALANCE_DIR) $folder
  if {[catch {exec {*}$::clock_balance_extractor -no_splash -no_init -threads 4 \
      -exit $::env(FLOW_DIR)/balance_extract.tcl >& $folder/extract.log} error] \
      || ![file exists $folder/layout.spef]} {
    error "clock balance: extraction failed, see $folder/extract.log"
  }
  read_spef $folder/layout.spef
}

proc balance_variant {master vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base current]} {
    return ""
  }
  if {[[ord::get_db] findMaster $base$vt] eq "NULL"} {
    return ""
  }
  return $base$vt
}

proc balance_clock_cell {inst} {
  regexp {^(BUF|ICG)} [[$inst getMaster] getName]
}

# the tree from the clock port down: each cell with the registers below it,
# parents ahead of their children
proc balance_tree {} {
  set block [ord::get_db_block]
  set ::balance_macros [dict create]
  set edge_triggered [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set edge_triggered $pin 1
  }
  set order {}
  set children [dict create]
  set registers [dict create]
  set queue [list [list "" [[$block findBTerm clk] getNet]]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] parent net
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[balance_clock_cell $inst] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend order $inst
        dict lappend children $parent $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list $inst [$output getNet]]
          }
        }
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {[[$inst getMaster] getName] in $::macro_clock_masters} {
        dict set ::balance_macros $pin 1
        dict lappend registers $parent $pin
        continue
      }
      # a partition's clock pin is the trunk's, which the balance leaves
      if {![dict exists $edge_triggered $pin] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      # spare registers have no clock
      if {abs([get_property $pin arrival_max_rise]) > 1e6 || abs([get_property $pin arrival_min_rise]) > 1e6} {
        continue
      }
      dict lappend registers $parent $pin
    }
  }

  # registers of each cell, children first
  set below [dict create]
  foreach inst [lreverse $order] {
    set pins [expr {[dict exists $registers $inst] ? [dict get $registers $inst] : {}}]
    if {[dict exists $children $inst]} {
      foreach child [dict get $children $inst] {
        lappend pins {*}[dict get $below $child]
      }
    }
    dict set below $inst $pins
  }
  list $order $below
}

proc balance_span {pins} {
  set span {1e9 -1e9 1e9 -1e9 1e9 -1e9 1e9 -1e9}
  foreach pin $pins {
    set values [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    set offset [expr {[dict exists $::balance_macros $pin] ? 4 : 0}]
    foreach corner {0 1} value $values {
      set low [expr {$offset + 2 * $corner}]
      set high [expr {$low + 1}]
      lset span $low [expr {min([lindex $span $low], $value)}]
      lset span $high [expr {max([lindex $span $high], $value)}]
    }
  }
  return $span
}

# how far a group of registers and SRAM clock pins lies outside its window,
# at both corners
proc balance_miss {span window} {
  set miss 0.0
  foreach {low high} $span {bottom top} $window {
    if {$low < 1e8} {
      set miss [expr {$miss + max(0, $bottom - $low) + max(0, $high - $top)}]
    }
  }
  return $miss
}

proc balance_median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# parents first, each cell takes the Vt that brings the registers below it
# furthest into the window
proc balance_cells {order below window {floors {}}} {
  for {set pass 0} {$pass < $::clock_balance_passes} {incr pass} {
    set changes 0
    foreach inst $order {
      set pins [dict get $below $inst]
      if {[llength $pins] == 0 || [llength $pins] > $::clock_balance_largest || [$inst isDoNotTouch]} {
        continue
      }
      set span [balance_span $pins]
      set miss [balance_miss $span $window]
      if {$miss == 0} {
        continue
      }
      lassign $span slow_low slow_high
      set early [expr {[lindex $window 0] - $slow_low}]
      set late [expr {$slow_high - [lindex $window 1]}]
      set master [[$inst getMaster] getName]
      set steps [expr {$early > $late ? {SL L R} : {R L SL}}]
      regexp {_(L|R|SL)$} $master -> current
      set start [lsearch -exact $steps $current]
      set best $master
      foreach vt [lrange $steps [expr {$start + 1}] end] {
        set candidate [balance_variant $master $vt]
        if {$candidate eq ""} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set candidate_miss [balance_miss [balance_span $pins] $window]
        if {$candidate_miss < $miss - 0.2 && [balance_slack_kept $floors]} {
          set best $candidate
          set miss $candidate_miss
        }
      }
      # where no step that way helps, the other way is tried
      foreach vt [lreverse [lrange $steps 0 [expr {$start - 1}]]] {
        if {$best ne $master} {
          break
        }
        set candidate [balance_variant $master $vt]
        if {$candidate eq ""} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set candidate_miss [balance_miss [balance_span $pins] $window]
        if {$candidate_miss < $miss - 0.2 && [balance_slack_kept $floors]} {
          set best $candidate
          set miss $candidate_miss
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $master} {
        incr changes
      }
    }
    if {$changes == 0} {
      break
    }
  }
}

proc balance_slack_kept {floors} {
  if {![llength $floors]} {
    return 1
  }
  lassign $floors setup_floor hold_floor
  expr {[worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor}
}

proc balance_masters {order} {
  set masters [dict create]
  foreach inst $order {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}

proc balance_restore {masters} {
  dict for {inst master} $masters {
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

proc clock_balance {report {floor ""}} {
  lassign [balance_tree] order below
  set all [dict get $below [lindex $order 0]]
  set slow {}
  set fast {}
  foreach pin $all {
    if {![dict exists $::balance_macros $pin]} {
      lappend slow [get_property $pin arrival_max_rise]
      lappend fast [get_property $pin arrival_min_rise]
    }
  }
  set original [balance_masters $order]
  set before [balance_span $all]
  puts $report [format "clock balance: %d registers and SRAM clock pins, before: %s" [llength $all] \
    [lmap value $before {format %.1f $value}]]

  # each corner's window is centred on its median register. the fast corner
  # is judged by its early arrivals, so its window and leads are given in
  # those terms. which pair of widths suits a layout best depends on how
  # much of each branch is wire, so every pair is tried and the one with
  # the smaller worst spread is kept, or else the tree as it stood.
  set slow_centre [balance_median $slow]
  set fast_centre [balance_median $fast]
  lassign $::clock_balance_lead slow_lead_low slow_lead_high fast_lead_low fast_lead_high
  set lead_window [list 1e9 -1e9 1e9 -1e9 [expr {$slow_centre - $slow_lead_high}] [expr {$slow_centre - $slow_lead_low}] \
    [expr {$fast_centre - $fast_lead_high}] [expr {$fast_centre - $fast_lead_low}]]
  set lead_before [balance_miss [concat {1e9 -1e9 1e9 -1e9} [lrange $before 4 end]] $lead_window]
  lassign $before slow_low slow_high fast_low fast_high
  set best_score [expr {max($slow_high - $slow_low, ($fast_high - $fast_low) * $::clock_balance_fast_late)}]
  set best $original

  # with a floor, a swap is kept only where the worst setup and hold slack
  # stay at the floor, or where they stood if that was lower
  set floors {}
  if {$floor ne ""} {
    set floors [list [expr {min($floor, [worst_slack -max])}] [expr {min($floor, [worst_slack -min])}]]
  }
  foreach widths $::clock_balance_windows {
    lassign $widths slow_width fast_width
    set window [list \
      [expr {$slow_centre - $slow_width / 2.0}] [expr {$slow_centre + $slow_width / 2.0}] \
      [expr {$fast_centre - $fast_width / 2.0}] [expr {$fast_centre + $fast_width / 2.0}] \
      [expr {$slow_centre - $slow_lead_high}] [expr {$slow_centre - $slow_lead_low}] \
      [expr {$fast_centre - $fast_lead_high}] [expr {$fast_centre - $fast_lead_low}]]
    balance_restore $original
    balance_cells $order $below $window $floors
    set span [balance_span $all]
    lassign $span slow_low slow_high fast_low fast_high
    set score [expr {max($slow_high - $slow_low, ($fast_high - $fast_low) * $::clock_balance_fast_late)}]
    set lead_miss [balance_miss [concat {1e9 -1e9 1e9 -1e9} [lrange $span 4 end]] $lead_window]
    puts $report [format "widths %s: %s, worst spread %.1f ps, SRAM lead missed by %.1f ps, setup %.1f ps, hold %.1f ps" \
      $widths [lmap value $span {format %.1f $value}] $score $lead_miss [worst_slack -max] [worst_slack -min]]
    if {$lead_miss <= $lead_before + 0.5 && $score < $best_score} {
      set best_score $score
      set best [balance_masters $order]
    }
  }
  balance_restore $best

  set kept 0
  dict for {inst master} $original {
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      incr kept
      puts $report "[$inst getName] $master to $now"
    }
  }
  puts $report [format "clock balance: %d cells of another Vt, after: %s" $kept \
    [lmap value [balance_span $all] {format %.1f $value}]]
  return $kept
}

# port registers
# the port budgets count from the level's mean register arrival, so the
# registers on port paths of clk, and in shift the first flops of the
# level's own chains, must lie within a narrower band than the whole tree.
# they are found as the clock trunk finds them, on hold paths, since
# outside shift the scan inputs keep only a -min delay.
proc balance_port_pins {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set registers $name $pin
    }
  }
  set pins [dict create]
  set path_limit 1000000
  foreach {paths side} [list \
    [find_timing_paths -from [all_inputs] -path_delay min -group_path_count $path_limit -endpoint_path_count 1 \
      -unique_paths_to_endpoint] endpoint \
    [find_timing_paths -to [all_outputs] -path_delay min -group_path_count $path_limit -endpoint_path_count 1 \
      -unique_paths_to_endpoint] startpoint] {
    if {[llength $paths] >= $path_limit} {
      error "clock balance: more than $path_limit port paths"
    }
    foreach path $paths {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch eq "" || $capture eq "" || [get_name $launch] ne "clk" || [get_name $capture] ne "clk"} {
        continue
      }
      set name [get_full_name [get_property [get_property $path $side] instance]]
      if {[dict exists $registers $name]} {
        dict set pins [dict get $registers $name] 1
      }
    }
  }
  dict keys $pins
}

# the port registers' early arrivals at FF spread as their late ones do.
# the wider corner counts most, and the other half as much, so that a swap
# that narrows one corner while the other stays the wider one still counts.
proc balance_port_score {span} {
  lassign $span slow_low slow_high fast_low fast_high
  set slow [expr {$slow_high - $slow_low}]
  set fast [expr {$fast_high - $fast_low}]
  expr {max($slow, $fast) + 0.5 * ($slow + $fast)}
}

# after the balance, each tree cell above a port register, parents first,
# takes the Vt that narrows the port registers' band most at both corners,
# where the whole tree's spread at each corner does not grow, the SRAMs'
# arrivals stay within 0.5 ps of where they stood and the slack floors hold
proc clock_balance_ports {report {floor ""}} {
  lassign [balance_tree] order below
  set all [dict get $below [lindex $order 0]]
  set in_tree [dict create]
  foreach pin $all {
    dict set in_tree $pin 1
  }
  set ports {}
  foreach pin [balance_port_pins] {
    if {[dict exists $in_tree $pin]} {
      lappend ports $pin
    }
  }
  set port_set [dict create]
  foreach pin $ports {
    dict set port_set $pin 1
  }
  set floors {}
  if {$floor ne ""} {
    set floors [list [expr {min($floor, [worst_slack -max])}] [expr {min($floor, [worst_slack -min])}]]
  }
  set all_before [balance_span $all]
  lassign $all_before slow_low slow_high fast_low fast_high
  set slow_limit [expr {$slow_high - $slow_low + 0.05}]
  set fast_limit [expr {$fast_high - $fast_low + 0.05}]
  set macro_before [lrange $all_before 4 end]
  set port_before [balance_span $ports]
  puts $report [format "port balance: %d port registers, before: %s, score %.1f ps" [llength $ports] \
    [lmap value [lrange $port_before 0 3] {format %.1f $value}] [balance_port_score $port_before]]

  set original [balance_masters $order]
  for {set pass 0} {$pass < $::clock_balance_passes} {incr pass} {
    set changes 0
    foreach inst $order {
      if {[$inst isDoNotTouch]} {
        continue
      }
      set above_port 0
      foreach pin [dict get $below $inst] {
        if {[dict exists $port_set $pin]} {
          set above_port 1
          break
        }
      }
      if {!$above_port} {
        continue
      }
      set master [[$inst getMaster] getName]
      set best $master
      set best_score [balance_port_score [balance_span $ports]]
      foreach vt {L R SL} {
        set candidate [balance_variant $master $vt]
        if {$candidate eq "" || $candidate eq $master} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set score [balance_port_score [balance_span $ports]]
        if {$score >= $best_score - 0.2} {
          continue
        }
        set span [balance_span $all]
        lassign $span slow_low slow_high fast_low fast_high
        set macro_kept 1
        foreach {low high} [lrange $span 4 end] {low_before high_before} $macro_before {
          if {$low < 1e8 && ($low < $low_before - 0.5 || $high > $high_before + 0.5)} {
            set macro_kept 0
          }
        }
        if {$slow_high - $slow_low <= $slow_limit && $fast_high - $fast_low <= $fast_limit && $macro_kept
            && [balance_slack_kept $floors]} {
          set best $candidate
          set best_score $score
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $master} {
        incr changes
        puts $report [format "port balance: [$inst getName] $master to $best, score %.1f ps" $best_score]
      }
    }
    if {$changes == 0} {
      break
    }
  }
  set kept 0
  dict for {inst master} $original {
    if {[[$inst getMaster] getName] ne $master} {
      incr kept
    }
  }
  set port_after [balance_span $ports]
  puts $report [format "port balance: %d cells of another Vt, after: %s, score %.1f ps; whole tree %s" $kept \
    [lmap value [lrange $port_after 0 3] {format %.1f $value}] [balance_port_score $port_after] \
    [lmap value [balance_span $all] {format %.1f $value}]]
  return $kept
}
