set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/settings/$level.tcl
set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set out_file $build_dir/scan_trace.tsv
if {[info exists ::env(CHECK_OUT)]} {
  set out_file $::env(CHECK_OUT)
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_scan: no design in $database"
  exit 1
}
if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc outputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# clock domain of a clock pin: the port at the root of its tree, through
# buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master:[$inst getName]"
    }
  }
  return "unknown"
}

# the next scan input on a net: a flop's SI, the scan mux in front of a flop
# with an asynchronous clear, or a latch's D. buffers and inverters are passed over.
proc next_element {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        return [list flop $inst [$inst findITerm QN]]
      }
      if {$pin eq "D" && [string match DLL* $master]} {
        return [list latch $inst [$inst findITerm Q]]
      }
      if {$pin eq "B1" && [string match AO22* $master]} {
        # hold repair may stand between the mux and its flop
        set loads [list [[$inst findITerm Y] getNet]]
        for {set step 0} {$step < [llength $loads] && $step < 16} {incr step} {
          foreach load [[lindex $loads $step] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match DFFASR* [master_of $flop]]} {
              return [list flop $flop [$flop findITerm QN]]
            }
            if {[$load isInputSignal] && [regexp {^(BUF|HB)} [master_of $flop]]} {
              lappend loads {*}[outputs_of $flop]
            }
          }
        }
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend queue {*}[outputs_of $inst]
      }
    }
  }
  return {}
}

proc reaches {net kind name} {
  set queue [list $net]
  for {set steps 0} {[llength $queue] && $steps < 256} {incr steps} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$kind eq "port"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
          return 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$kind eq "pin" && "[$inst getName]/[[$iterm getMTerm] getName]" eq $name} {
        return 1
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]]} {
        lappend queue {*}[outputs_of $inst]
      }
    }
  }
  return 0
}

set out [open $out_file.new w]
puts $out "level\t$level"
set errors 0
proc miss {text} {
  global out errors
  puts $out "miss\t$text"
  incr errors
}

# chains of this level
set on_chain [dict create]
set chain_latches [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [expr {$scan_first_chain + $index}]
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "chain $chain: no net on $in_port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set first ""
  set last ""
  set domain ""
  set latched 0
  set domain_lockups 0
  set ended 0
  while {$length <= [llength [$block getInsts]]} {
    set element [next_element $net]
    if {$element eq ""} {
      break
    }
    lassign $element kind inst output
    set root [clock_root [$inst findITerm CLK]]
    if {$kind eq "latch"} {
      if {![string match DLLx1* [master_of $inst]]} {
        miss "chain $chain: latch [$inst getName] is [master_of $inst], not DLLx1"
      }
      if {$domain ne "" && $root ne $domain} {
        miss "chain $chain: latch [$inst getName] on $root follows a flop on $domain"
      }
      dict set chain_latches [$inst getId] $chain
      set net [$output getNet]
      if {$net ne "NULL" && [reaches $net port $out_port]} {
        set ended 1
        break
      }
      set latched 1
      incr domain_lockups
      continue
    }
    if {[dict exists $on_chain [$inst getId]]} {
      miss "chain $chain: [$inst getName] is also on chain [dict get $on_chain [$inst getId]]"
      break
    }
    dict set on_chain [$inst getId] $chain
    if {$domain ne "" && $root ne $domain && !$latched} {
      miss "chain $chain: no lockup latch from $domain to $root before [$inst getName]"
    }
    if {$first eq ""} {
      set first [$inst getName]
    }
    set last [$inst getName]
    set domain $root
    set latched 0
    incr length
    set net [$output getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    miss "chain $chain: does not end in a DLLx1 lockup latch at $out_port"
  }
  puts $out [join [list chain $chain $in_port $out_port $length $first $last $domain_lockups] \t]
}

# every scan flop on a chain
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFFASR)} [master_of $inst]]} {
    incr flops
    if {![dict exists $on_chain [$inst getId]]} {
      miss "[$inst getName] is on no chain"
    }
  }
}
puts $out "flops\t$flops"

proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]
}

proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc signal_pins {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set iterm
  }]
}

# the input pins that a cell's outputs reach, and "port" for each port
proc loads_of {inst} {
  set loads {}
  foreach net [outputs_of $inst] {
    foreach bterm [$net getBTerms] {
      lappend loads port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# registers in no chain. a spare flop whose output drives nothing is free;
# one that drives a load is a register of an ECO.
set unchained {}
set free_spare_flops 0
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {![is_register $master] || [regexp {^(SDF|DFFASR)} $master]} {
    continue
  }
  if {[dict exists $on_chain [$inst getId]] || [dict exists $chain_latches [$inst getId]]} {
    continue
  }
  set name [plain_name $inst]
  if {![regexp {^spare_[0-9]{3}_} $name]} {
    miss "$name ($master) is a register on no chain"
  } elseif {[llength [loads_of $inst]]} {
    lappend unchained $inst
  } else {
    incr free_spare_flops
  }
}
puts $out "free_spare_flops\t$free_spare_flops"

# Full-scan ATPG sees such a register's output as unknown and never observes
# its inputs. The pins that its output reaches cannot be controlled, and the
# cells whose outputs reach nothing but these registers cannot be observed.
set hidden [dict create]
foreach inst $unchained {
  dict set hidden [$inst getId] 1
}
set cone $unchained
set grown 1
while {$grown} {
  set grown 0
  foreach inst $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach candidate [[$iterm getNet] getITerms] {
        set driver [$candidate getInst]
        if {![$candidate isOutputSignal] || [dict exists $hidden [$driver getId]]} {
          continue
        }
        if {[is_register [master_of $driver]] || [[$driver getMaster] isBlock]} {
          continue
        }
        set loads [loads_of $driver]
        set inside [llength $loads]
        foreach load $loads {
          if {$load eq "port" || ![dict exists $hidden [[$load getInst] getId]]} {
            set inside 0
            break
          }
        }
        if {$inside} {
          dict set hidden [$driver getId] 1
          lappend cone $driver
          set grown 1
        }
      }
    }
  }
}
foreach inst $unchained {
  puts $out "unchained\t[plain_name $inst]\t[master_of $inst]"
}
foreach inst $cone {
  foreach iterm [signal_pins $inst] {
    set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
    if {![$iterm isOutputSignal] || ![is_register [master_of $inst]]} {
      puts $out "untestable\t$pin\tunobserved"
      continue
    }
    puts $out "untestable\t$pin\tuncontrolled"
    foreach load [loads_of $inst] {
      if {$load ne "port" && ![dict exists $hidden [[$load getInst] getId]]} {
        puts $out "untestable\t[plain_name [$load getInst]]/[[$load getMTerm] getName]\tuncontrolled"
      }
    }
  }
}

# the partitions' chains pass between the top's scan ports and their own
if {[info exists partition_master]} {
  foreach inst [$block getInsts] {
    if {[master_of $inst] ne $partition_master} {
      continue
    }
    set name [$inst getName]
    if {![regexp {([0-9]+)$} $name -> part]} {
      miss "partition $name has no index"
      continue
    }
    for {set index 0} {$index < $partition_scan_chains} {incr index} {
      set chain [expr {$part * $partition_scan_chains + $index}]
      set top_in [$block findBTerm "scan_in\[$chain\]"]
      set inner_out [$inst findITerm "scan_out\[$index\]"]
      set ok 1
      if {$top_in eq "NULL" || [$top_in getNet] eq "NULL" || ![reaches [$top_in getNet] pin "$name/scan_in\[$index\]"]} {
        miss "scan_in\[$chain\] does not reach $name/scan_in\[$index\]"
        set ok 0
      }
      if {$inner_out eq "NULL" || [$inner_out getNet] eq "NULL" || ![reaches [$inner_out getNet] port "scan_out\[$chain\]"]} {
        miss "$name/scan_out\[$index\] does not reach scan_out\[$chain\]"
        set ok 0
      }
      puts $out [join [list partition_chain $chain $name $index "scan_in\[$chain\]" "scan_out\[$chain\]" $ok] \t]
    }
  }
}
puts $out "misses\t$errors"
close $out
file rename -force $out_file.new $out_file
puts "check_scan: $level traced into $out_file, $errors misses"
exit 0
