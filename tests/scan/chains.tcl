read_db $env(SCAN_DB)
set block [ord::get_db_block]
set out [open $env(SCAN_TRACE) w]

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# the scan input that a chain reaches on a net, through buffers and inverters
proc scan_sinks {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match *_scan_mux [$inst getName]] && $pin eq "B1"} {
        lappend found [list mux $inst $inversions]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list lockup $inst $inversions]
      } elseif {[$inst isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set step [regexp {^(INV|CKINV)} $master]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# the flop behind a scan mux, through any buffers that repair put between
proc mux_flop {net} {
  set inversions 0
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return [list $inst $inversions]
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        incr inversions [regexp {^(INV|CKINV)} $master]
        set net [output_net $inst Y]
        break
      }
      error "scan: [$net getName] reaches [$inst getName] instead of a flop"
    }
  }
}

proc clock_edge {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFL|DFFL|DFFASRL)} $master]} {
    return fall
  }
  return rise
}

proc clock_net {inst} {
  set net [output_net $inst CLK]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# chains in index order
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports [list $index $bterm]
  }
}
set ports [lsort -integer -index 0 $ports]

foreach entry $ports {
  lassign $entry chain bterm
  set net [$bterm getNet]
  set steps 0
  while {1} {
    if {[incr steps] > 100000} {
      error "scan: chain $chain does not end"
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      puts $out "$chain\terror\t[llength $sinks] scan inputs on [$net getName]"
      break
    }
    lassign [lindex $sinks 0] kind object inversions
    for {set i 0} {$i < $inversions} {incr i} {
      puts $out "$chain\tinvert\t-\t-\t-"
    }
    switch $kind {
      port {
        puts $out "$chain\tout\t$object\t-\t-"
        break
      }
      flop {
        puts $out "$chain\tflop\t[$object getName]\t[clock_edge $object]\t[clock_net $object]"
        set net [output_net $object QN]
      }
      mux {
        lassign [mux_flop [output_net $object Y]] flop extra
        for {set i 0} {$i < $extra} {incr i} {
          puts $out "$chain\tinvert\t-\t-\t-"
        }
        puts $out "$chain\tflop\t[$flop getName]\t[clock_edge $flop]\t[clock_net $flop]"
        set net [output_net $flop QN]
      }
      lockup {
        puts $out "$chain\tlockup\t[$object getName]\t-\t[clock_net $object]"
        set net [output_net $object Q]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        regexp {\[(\d+)\]} $pin -> index
        puts $out "$chain\tblock\t[$inst getName]\t$index\t-"
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        if {$net eq "NULL"} {
          puts $out "$chain\terror\tscan_out\[$index\] of [$inst getName] unconnected"
          break
        }
      }
    }
    if {$net eq "NULL"} {
      puts $out "$chain\terror\topen output"
      break
    }
  }
}
close $out
