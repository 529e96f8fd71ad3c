set top [lindex $argv 0]
set sdc [lindex $argv 1]
set out [lindex $argv 2]
set stages ""
set boxes {}
set box_libs {}
set choices ""
set like ""
foreach {option value} [lrange $argv 3 end] {
  switch -- $option {
    -stages { set stages $value }
    -choices { set choices $value }
    -like { set like $value }
    -blackbox { lappend boxes $value }
    -box_lib { lappend box_libs $value }
    default { error "unknown option $option" }
  }
}

set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count 4

# slow corner, LVT first: it sets the time unit
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib.gz]
  }
}

# macros last
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $box_libs {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# cells barred
# DFFHQx4 and DFFLQx4 have no scan twin, the x1p and xp cells crowd pins, and
# scan flops and clock gates are put in by the layout and the RTL only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# sequential cells and clock cells only in LVT
foreach vt {R SL} {
  foreach cell {DFF* DHL* DLL* ICG* SDF* CKINV*} {
    lappend dont_use ${cell}_ASAP7_75t_$vt
  }
}
set_dont_use -quiet $dont_use

# the sign-off rtl check pairs registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang [glob $env(RTL_DIR)/*_pkg.sv]
foreach file [lsort [glob $env(RTL_DIR)/*.sv]] {
  if {![string match *_pkg.sv $file]} {
    read_slang $file
  }
}
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top

# the flow times the union of the functional and BIST modes, with scan and
# test mode free, so the mode's case analysis on these ports is taken back.
source $env(FLOW_DIR)/settings/$top.tcl
read_sdc -read_dir /opt/signoff $sdc
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
}
if {[info exists flow_free_pins]} {
  foreach pattern $flow_free_pins {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins]} {
      unset_case_analysis $pins
    }
  }
}

# a metal-only change is built like the base's netlist, whose choices the
# base's run wrote
set build_options {}
if {$stages ne ""} {
  lappend build_options -stages $stages
}
if {$like ne ""} {
  lappend build_options -like $like
}
synthesize {*}$build_options
if {$choices ne ""} {
  report_choices > $choices
}

report_results > $out/synth_results.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_cell_usage > $out/synth_cells.rpt

# cells by threshold voltage
set counts [dict create L 0 R 0 SL 0 macro 0]
set registers 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      incr registers
    }
  } else {
    dict incr counts macro
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set report [open $out/synth_counts.rpt w]
puts $report "cells $total"
puts $report "registers $registers"
foreach vt {L R SL} {
  puts $report [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts $report "macros [dict get $counts macro]"
close $report
report_checks -path_count 10 > $out/synth_paths.rpt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
