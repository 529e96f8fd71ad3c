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
