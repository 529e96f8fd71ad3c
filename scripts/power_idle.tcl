set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set label $::env(POWER_LABEL)
set out $::env(POWER_OUT)

proc stop {message} {
  puts "power_idle $::label: $message"
  exit 1
}

foreach path [list $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_VCD) {*}$::env(POWER_EXTRA_LIBS)] {
  if {![file exists $path]} { stop "$path is missing" }
}

# typical corner in every Vt, the SRAMs, and at the top the partition's view
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $::env(POWER_EXTRA_LIBS) {
  read_liberty $lib
}

read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
read_vcd -scope $::env(POWER_SCOPE) {*}$::env(POWER_VCD_OPTIONS) $::env(POWER_VCD)

# every signal pin of a cell takes its activity from the dump, since a
# propagated default would pass for a measured figure
set table [open $out.instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set missing 0
set cell_count 0
set cells {0.0 0.0 0.0 0.0}
set macros {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  if {[string match fakeram* $cell] || $cell eq $::env(POWER_PARTITION)} {
    set macros [lmap sum $macros value $power { expr {$sum + $value} }]
    continue
  }
  incr cell_count
  set cells [lmap sum $cells value $power { expr {$sum + $value} }]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      incr missing
      if {$missing <= 10} {
        puts "power_idle $label: no activity from the dump for [get_full_name $pin]"
      }
    }
  }
}
close $table

report_power

set report [open $out w]
puts $report "level $label"
puts $report "cells $cell_count"
puts $report "pins $pins"
puts $report "pins_without_activity $missing"
foreach kind {internal switching leakage total} sum $cells {
  puts $report [format "cells_%s_mw %.6f" $kind [expr {$sum * 1e3}]]
}
foreach kind {internal switching leakage total} sum $macros {
  puts $report [format "macros_%s_mw %.6f" $kind [expr {$sum * 1e3}]]
}
close $report
if {$cell_count == 0 || $missing > 0} {
  stop "$missing of $pins pins of $cell_count cells have no activity from the dump"
}
puts "power_idle $label: [format %.3f [expr {[lindex $cells 3] * 1e3}]] mW in $cell_count cells"
