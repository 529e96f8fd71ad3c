set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set platform $::env(PLATFORM_DIR)
set top $::env(TOP_LEVEL)
set partition $::env(PARTITION_LEVEL)
set out_dir $::env(FLAT_DIR)
set lib_dir $platform/lib/NLDM
set tag [dict get {slow SS fast FF typical TT} $corner]
file mkdir $out_dir
set figures [open $out_dir/${mode}_$corner.tsv.new w]

# cells and macros of one corner, and the partition as its netlist rather than its view
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top

set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_name $cell}]]
if {[llength $instances] == 0} {
  puts "check_flat: no instance of $partition in $top"
  exit 1
}
# the sign-off command names its extractions by corner tag (SS.spef), the
# project's own by corner (slow.spef)
proc parasitics_file {dir} {
  foreach name [list $::corner $::tag] {
    if {[file exists $dir/$name.spef]} {
      return $dir/$name.spef
    }
  }
  puts "check_flat: neither $::corner.spef nor $::tag.spef in $dir"
  exit 1
}
read_spef [parasitics_file $::env(TOP_PARASITICS)]
set partition_spef [parasitics_file $::env(PARTITION_PARASITICS)]
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

# the top's port budgets count from the mean clock arrival of the top's own
# registers, as sign-off reads them with the partitions as macros, so the
# partitions' registers are left out of that mean while the constraints are
# read
rename all_registers flat_all_registers
proc all_registers {args} {
  set kept {}
  foreach object [flat_all_registers {*}$args] {
    set inside 0
    foreach instance $::instances {
      if {[string match "$instance/*" [get_full_name $object]]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $object
    }
  }
  return $kept
}

set ::tyr_mode $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
rename all_registers {}
rename flat_all_registers all_registers
set_propagated_clock [all_clocks]

# the partition's own constraints derate its typical-only macros, which the
# top's constraints do not name
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# annotation
# a driver whose net has no load (an unused carry output) is not extracted
report_parasitic_annotation -report_unannotated > $out_dir/${mode}_$corner.annotation.rpt
set report [open $out_dir/${mode}_$corner.annotation.rpt]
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
  puts "check_flat: no annotation count in $out_dir/${mode}_$corner.annotation.rpt"
  exit 1
}
puts $figures "unannotated_drivers\t$unannotated"
puts $figures "unannotated_loaded_drivers\t$loaded"

# slack
puts $figures "cells\t[llength [get_cells -hierarchical *]]"
puts $figures "instances\t[llength $instances]"
foreach {check flag} {setup -max hold -min} {
  set worst [worst_slack $flag]
  set total [total_negative_slack $flag]
  puts $figures [format "%s_wns_ps\t%.2f" $check $worst]
  puts $figures [format "%s_tns_ps\t%.2f" $check $total]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $out_dir/${mode}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/${mode}_$corner.hold.rpt

# setup at flops and latches apart
# a lockup latch that borrows reports zero slack, which is then the worst
# setup figure of every mode and corner and hides the flops' own. the SRAMs'
# Liberty models are edge-triggered registers, so they count among the flops.
# recovery checks (the asynchronous group) are left out.
proc worst_setup_paths {pins count} {
  set kept {}
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    if {[$path path_group_name] ne "asynchronous"} {
      lappend kept $path
    }
  }
  return [lrange $kept 0 [expr {$count - 1}]]
}

set latch_pins [all_registers -level_sensitive -data_pins]
if {[llength $latch_pins]} {
  set latch_paths [worst_setup_paths $latch_pins 1]
  if {[llength $latch_paths]} {
    puts $figures [format "latch_setup_wns_ps\t%.2f" [get_property [lindex $latch_paths 0] slack]]
  }
}

set flop_paths [worst_setup_paths [all_registers -edge_triggered -data_pins] 5]
if {[llength $flop_paths] == 0} {
  puts "check_flat: no timed setup path ends at a flop or macro in $mode at $corner"
  exit 1
}
set worst_path [lindex $flop_paths 0]
set flop_slack [get_property $worst_path slack]
set flop_start [get_full_name [get_property $worst_path startpoint]]
set flop_end [get_full_name [get_property $worst_path endpoint]]
puts $figures [format "flop_setup_wns_ps\t%.2f" $flop_slack]
puts $figures "flop_setup_start\t$flop_start"
puts $figures "flop_setup_end\t$flop_end"
puts [format "check_flat: %s at %s, worst flop setup %.2f ps from %s to %s" $mode $corner $flop_slack $flop_start $flop_end]
sta::redirect_file_begin $out_dir/${mode}_$corner.flop_setup.rpt
sta::report_path_ends $flop_paths
sta::redirect_file_end

# fan-in and fan-out by whichever command the timer has
proc startpoints {pin} {
  if {[llength [info commands all_fanin]]} {
    return [all_fanin -flat -startpoints_only -to $pin]
  }
  return [get_fanin -flat -startpoints_only -to $pin]
}
proc endpoints {pin} {
  if {[llength [info commands all_fanout]]} {
    return [all_fanout -flat -endpoints_only -from $pin]
  }
  return [get_fanout -flat -endpoints_only -from $pin]
}

# port registers
# the registers at both ends of every broadcast and configuration input of
# each partition: the top's arm registers and the partition's input registers
if {$mode eq "func"} {
  set registers [dict create]
  foreach instance $instances {
    foreach pin [get_pins -quiet "$instance/bc_data* $instance/cfg_*"] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach start [startpoints $pin] {
        # ports have no instance
        if {[catch {get_property $start instance} cell] || $cell eq ""} {
          continue
        }
        dict set registers [get_full_name $cell] [list top $cell]
      }
      foreach end [endpoints $pin] {
        # ports have no instance
        if {[catch {get_property $end instance} cell] || $cell eq ""} {
          continue
        }
        dict set registers [get_full_name $cell] [list partition $cell]
      }
    }
  }
  dict for {name entry} $registers {
    lassign $entry side cell
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pins] == 0} {
      continue
    }
    set arrival [get_property [lindex $clock_pins 0] arrival_max_rise]
    puts $figures [format "port_register\t%s\t%s\t%.2f" $side $name $arrival]
  }
}
close $figures
file rename -force $out_dir/${mode}_$corner.tsv.new $out_dir/${mode}_$corner.tsv
puts "check_flat: $mode at $corner written to $out_dir/${mode}_$corner.tsv"
exit 0
