set level $::env(LEVEL)
set database $::env(BUILD_DIR)/final.odb
set trace_dir $::env(HANDOFF_TRACE)

# chains as the scan bench traces them
set ::env(SCAN_DB) $database
set ::env(SCAN_TRACE) $trace_dir/chains_$level.raw
source [file dirname [info script]]/../tests/scan/chains.tcl

# the clock port at the root of a clock pin's tree, through buffers,
# inverters and clock gates
proc clock_domain {iterm} {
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
      return "-"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "-"
    }
  }
  return "-"
}

# each element with its cell and clock domain
set map_block [ord::get_db_block]
set raw_trace [open $::env(SCAN_TRACE)]
set map_trace [open $trace_dir/chains_$level.tsv w]
puts $map_trace "database\t$database"
puts $map_trace "level\t$level"
while {[gets $raw_trace line] >= 0} {
  set fields [split $line \t]
  set kind [lindex $fields 1]
  if {$kind in {flop lockup}} {
    set element [$map_block findInst [lindex $fields 2]]
    lappend fields [[$element getMaster] getName] [clock_domain [$element findITerm CLK]]
  } elseif {$kind eq "block"} {
    set element [$map_block findInst [lindex $fields 2]]
    lappend fields [[$element getMaster] getName] [clock_domain [$element findITerm clk]]
  }
  puts $map_trace [join $fields \t]
}
close $raw_trace
close $map_trace
file delete $::env(SCAN_TRACE)
puts "chain_map: chains of $level traced into $trace_dir/chains_$level.tsv"
