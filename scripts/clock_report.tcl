source $::env(FLOW_DIR)/common.tcl

set corner $::env(CLOCK_CORNER)
if {![dict exists $corner_tags $corner]} {
  puts "clock_report: no corner $corner"
  exit 1
}
set tag [dict get $corner_tags $corner]
set database $build_dir/final.odb
if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
  set database $::env(CLOCK_DB)
}
set table $::env(CLOCK_TABLE)
file mkdir [file dirname $table]
file delete -force $table
set figures [open $table.new w]

# a partition seen from the top
# its clock port is driven as in its views, with no driving cell and the
# slew that the top's tree delivers at the partitions' clock pins
set top_table ""
if {[info exists ::env(CLOCK_TOP_TABLE)] && $::env(CLOCK_TOP_TABLE) ne ""} {
  set top_table $::env(CLOCK_TOP_TABLE)
  set slews {}
  set source [open $top_table]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "macro" && [lindex $fields 3] eq $level} {
      lappend slews [lindex $fields 6]
      set top_clock [lindex $fields 1]
    }
  }
  close $source
  if {![llength $slews]} {
    puts "clock_report: no clock pin of $level in $top_table"
    exit 1
  }
  set top_slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  set ::tyr_views 1
}

read_timing $corner
read_db $database

# parasitics
# sign-off names its extraction by corner tag, the project's own by corner
set spef ""
foreach name [list $tag.spef $corner.spef] {
  if {$spef eq "" && [file exists $::env(CLOCK_SPEF_DIR)/$name]} {
    set spef $::env(CLOCK_SPEF_DIR)/$name
  }
}
if {$spef eq ""} {
  puts "clock_report: no $tag.spef or $corner.spef in $::env(CLOCK_SPEF_DIR)"
  exit 1
}
read_spef $spef

set ::tyr_mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$top_table ne ""} {
  set_input_transition $top_slew [get_ports $top_clock]
}

puts $figures "level\t$level"
puts $figures "corner\t$corner"
if {$top_table ne ""} {
  puts $figures [format "seen_from_top\t%s\t%s\t%.2f" [file normalize $top_table] $top_clock $top_slew]
}
puts $figures "database\t[file normalize $database]"
puts $figures "parasitics\t[file normalize $spef]"
puts $figures "lead_asked\t$macro_clock_lead"
puts $figures "lead_masters\t$macro_clock_masters"

# annotation
# a driver with no load (an unused port or carry output) is not extracted, and
# any other missing net means that the file belongs to another layout
set annotation [file rootname $table].annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set report [open $annotation]
set unannotated -1
set loaded 0
while {[gets $report line] >= 0} {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
  } elseif {$unannotated > 0 && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
}
close $report
if {$unannotated < 0} {
  puts "clock_report: no annotation count in $annotation"
  exit 1
}
puts $figures "annotation\t$unannotated\t$loaded"
if {$loaded > 0} {
  puts "clock_report: $loaded loaded drivers of $level have no parasitics in $spef"
  exit 1
}

# latency of the active edge
# the tree must not invert, so that the edge that a pin sees is the edge that
# left the port: at every pin the rise arrives before the fall.
proc latency {pin edge_time edge} {
  set rise_late [get_property $pin arrival_max_rise]
  set fall_late [get_property $pin arrival_max_fall]
  if {abs($rise_late) > 1e6 || abs($fall_late) > 1e6 || $fall_late <= $rise_late} {
    puts "clock_report: no clock arrival, or an inverted one, at [get_full_name $pin] (rise $rise_late, fall $fall_late)"
    exit 1
  }
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  return [list [expr {$late - $edge_time}] [expr {$early - $edge_time}]]
}

# registers on port paths
# a register whose path to or from a port is timed against its own clock,
# as the port budgets count from that clock's mean arrival
set path_limit 1000000
set input_paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count $path_limit \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set output_paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $path_limit \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set port_registers [dict create]
foreach {paths side} [list $input_paths endpoint $output_paths startpoint] {
  if {[llength $paths] >= $path_limit} {
    puts "clock_report: more than $path_limit port paths"
    exit 1
  }
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
      continue
    }
    set pin [get_property $path $side]
    if {[catch {get_property $pin instance} cell] || $cell eq ""} {
      continue
    }
    dict set port_registers [get_full_name $cell] [get_name $launch]
  }
}

# registers
# macros with timing checks on their clock pins are no registers of the tree
set macros {}
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict set block_masters [[$inst getMaster] getName] 1
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_ports -quiet $name]
  if {[llength $port] == 0} {
    puts "clock_report: clock $name has no port of its name"
    exit 1
  }
  puts $figures [format "clock\t%s\t%.1f\t%.2f" $name [get_property $clock period] [get_property $port slew_max_rise]]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  foreach {edge edge_time option} [list rise 0.0 -rise_clock fall $fall_time -fall_clock] {
    foreach pin [all_registers $option $name -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      if {[dict exists $block_masters [get_property $cell ref_name]]} {
        continue
      }
      lassign [latency $pin $edge_time $edge] late early
      set cell_name [get_full_name $cell]
      set on_port [expr {[dict exists $port_registers $cell_name] && [dict get $port_registers $cell_name] eq $name}]
      puts $figures [format "register\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%d" $name $cell_name \
        [get_property $cell ref_name] $edge $late $early $on_port]
    }
  }
}

# where the insertion goes
# each register's clock path is walked back to the port, its delay split
# into the cells' own and the wires' between them
proc clock_input {inst} {
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[dict exists $block_masters [get_property $cell ref_name]]} {
      continue
    }
    set cell_delay 0.0
    set wire_delay 0.0
    set stages 0
    set current $pin
    while {1} {
      set net [get_nets -quiet -of_objects $current]
      set port [get_ports -quiet -of_objects $net]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $port]} {
        set wire_delay [expr {$wire_delay + [get_property $current arrival_max_rise] - [get_property $port arrival_max_rise]}]
        break
      }
      if {[llength $driver] != 1 || $stages > 64} {
        puts "clock_report: the clock path of [get_full_name $pin] cannot be traced at [get_full_name $current]"
        exit 1
      }
      set wire_delay [expr {$wire_delay + [get_property $current arrival_max_rise] - [get_property $driver arrival_max_rise]}]
      set input [clock_input [get_property $driver instance]]
      if {$input eq ""} {
        puts "clock_report: no clock input on [get_full_name [get_property $driver instance]]"
        exit 1
      }
      set cell_delay [expr {$cell_delay + [get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
      incr stages
      set current $input
    }
    set location [[$block findInst [get_full_name $cell]] getLocation]
    puts $figures [format "split\t%s\t%d\t%.2f\t%.2f\t%.2f" $name $stages $cell_delay $wire_delay \
      [expr {double([lindex $location 1]) / $dbu}]]
  }
}

# macro clock pins
set macro_count [dict create]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "clock_report: macro [$inst getName] ($master) has no connected clk pin"
    exit 1
  }
  set pin [sta::find_pin [$iterm getName]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "clock_report: [get_full_name $pin] is reached by [llength $clocks] clocks"
    exit 1
  }
  lassign [latency $pin 0.0 rise] late early
  puts $figures [format "macro\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" [get_name [lindex $clocks 0]] [get_full_name $pin] \
    $master $late $early [get_property $pin slew_max_rise]]
  dict incr macro_count $master
}
foreach master $macro_clock_masters {
  if {![dict exists $macro_count $master]} {
    puts "clock_report: no instance of $master, which the settings clock early"
    exit 1
  }
}

puts $figures "end"
close $figures
file rename -force $table.new $table
puts "clock_report: $level at $corner written to $table"
exit 0
