set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/settings/$level.tcl
set database $build_dir/final.odb
set trace_file $::env(HANDOFF_TRACE)/bist_$level.tsv

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "bist_map: no design in $database"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# where a fail bit is held: the partition's fail port, or at the top the BIST
# controller's fail register, whose bits the TAP's status register copies
set fail_ports {bist_fail\[*\]}
set fail_registers {u_bist_ctrl.fail\\\[*}
set status_registers {u_bist_ctrl.tap_status\\\[*}
set memory_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# registers and output ports that a net reaches through logic. a register
# counts only at its data input, since the scan chains join registers at
# random through SI and the scan muxes.
proc forward {nets} {
  set registers {}
  set ports {}
  set seen {}
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 200000} {
      error "bist_map: the logic behind [[lindex $nets 0] getName] does not end"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $inst]} {
        if {$pin eq "D" || [[$inst getMaster] isBlock]} {
          lappend registers $inst
        }
        continue
      }
      if {$pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list [lsort -unique $registers] [lsort -unique $ports]]
}

# registers and input ports that drive a pin through logic
proc backward {iterm} {
  set found {}
  set seen {}
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        lappend found [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc matching {insts pattern} {
  set names {}
  foreach inst $insts {
    if {[string match $pattern [$inst getName]]} {
      lappend names $inst
    }
  }
  return $names
}

# the one register or port past a start that holds a fail bit, through at
# most one register between
proc fail_holder {nets} {
  global level fail_ports fail_registers
  lassign [forward $nets] registers ports
  for {set stage 0} {$stage < 2} {incr stage} {
    if {$level eq "tyr_part"} {
      set held [lsearch -all -inline -glob $ports $fail_ports]
      if {[llength $held]} {
        return $held
      }
    } else {
      set held [matching $registers $fail_registers]
      if {[llength $held]} {
        return [lmap inst $held {$inst getName}]
      }
    }
    set next_registers {}
    set next_ports {}
    foreach register $registers {
      lassign [forward [output_nets $register]] more more_ports
      lappend next_registers {*}$more
      lappend next_ports {*}$more_ports
    }
    set registers [lsort -unique $next_registers]
    set ports [lsort -unique $next_ports]
  }
  return {}
}

# the status bits that copy a fail register, beyond the four of the summary
proc status_bits {name} {
  global block status_registers
  lassign [forward [output_nets [$block findInst $name]]] registers
  set bits {}
  foreach inst [matching $registers $status_registers] {
    if {[regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit >= 4} {
      lappend bits [$inst getName]
    }
  }
  return $bits
}

proc place {inst} {
  global dbu
  set location [$inst getLocation]
  set master [$inst getMaster]
  return [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
    [$inst getOrient] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set trace [open $trace_file.new w]
puts $trace "database\t$database"
puts $trace "level\t$level"
set faults 0
proc fault {text} {
  global trace faults
  puts $trace "fault\t$text"
  incr faults
}

# each macro: place, collar, the registers behind its address, and its fail bit
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $memory_masters} {
    continue
  }
  incr macros
  set name [$inst getName]
  lassign [forward [output_nets $inst]] registers
  set collars {}
  set holders {}
  foreach register $registers {
    set held [fail_holder [output_nets $register]]
    if {[llength $held] == 1} {
      lappend collars [$register getName]
      lappend holders [lindex $held 0]
    }
  }
  if {[llength $collars] != 1} {
    fault "$name: [llength $collars] registers carry its read data to a fail bit"
    continue
  }
  set address [backward [$inst findITerm "addr_in\[0\]"]]
  set status [expr {$level eq "tyr_part" ? {} : [status_bits [lindex $holders 0]]}]
  puts $trace [join [list macro $name $master {*}[place $inst] [lindex $collars 0] [lindex $holders 0] \
    [join $status " "] [join $address " "]] \t]
}
puts $trace "macros\t$macros"

# each partition and the fail bits on its pins
if {[info exists partition_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    puts $trace [join [list partition [$inst getName] $partition_master {*}[place $inst]] \t]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match $fail_ports $pin]} {
        continue
      }
      set held [fail_holder [list [$iterm getNet]]]
      if {[llength $held] != 1} {
        fault "[$inst getName]/$pin reaches [llength $held] fail registers"
        continue
      }
      puts $trace [join [list pin [$inst getName] $pin [lindex $held 0] [join [status_bits [lindex $held 0]] " "]] \t]
    }
  }
}
puts $trace "faults\t$faults"
close $trace
file rename -force $trace_file.new $trace_file
puts "bist_map: $macros macros of $level traced into $trace_file, $faults faults"
exit [expr {$faults > 0}]
