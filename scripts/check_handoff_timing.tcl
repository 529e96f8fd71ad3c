source $::env(FLOW_DIR)/common.tcl

set handoff_dir $::env(HANDOFF_OUT)
set report $::env(HANDOFF_TIMING)

# ideal ports: no driver on any input and no load on any output, which is
# where the first entries of the view's tables stand
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
load_stage final slow
read_spef $handoff_dir/${level}_slow.spef
set_load 0 [all_outputs]

# sample: every single port, and the first, middle and last bit of a bus
proc sample {ports} {
  set groups [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    regsub {\[[0-9]+\]$} $name {} base
    dict lappend groups $base $name
  }
  set chosen {}
  dict for {base names} $groups {
    set names [lsort -dictionary $names]
    set last [expr {[llength $names] - 1}]
    foreach index [lsort -unique -integer [list 0 [expr {$last / 2}] $last]] {
      lappend chosen [get_ports [lindex $names $index]]
    }
  }
  return $chosen
}

set clocks [all_clocks]
set inputs [sample [all_inputs -no_clocks]]
set outputs [sample [all_outputs]]
file delete $report

# the first timing update prints its notes here rather than into the report
worst_slack -max

# input to register, each port alone against each clock, with the SDC's
# derates, since a setup check of the view holds them
foreach port $inputs {
  foreach clock $clocks {
    catch {unset_input_delay -clock $clock $port}
  }
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $port
    report_checks -from $port -rise_to $clock -path_delay max -format json >> $report
    report_checks -from $port -fall_to $clock -path_delay max -format json >> $report
    unset_input_delay -clock $clock $port
  }
}

# clock to output without derates, since the design that places the view
# derates its delay arcs itself
unset_timing_derate
foreach port $outputs {
  foreach clock $clocks {
    catch {unset_output_delay -clock $clock $port}
  }
  foreach clock $clocks {
    set_output_delay 0 -clock $clock $port
    report_checks -rise_from $clock -to $port -path_delay min_max -format json >> $report
    report_checks -fall_from $clock -to $port -path_delay min_max -format json >> $report
    unset_output_delay -clock $clock $port
  }
}

set names [list [join [lmap port $inputs {format {"%s"} [get_full_name $port]}] ", "] \
  [join [lmap port $outputs {format {"%s"} [get_full_name $port]}] ", "]]
set file [open $report a]
puts $file [format {{"inputs": [%s], "outputs": [%s]}} {*}$names]
close $file
puts "check_handoff_timing: [llength $inputs] inputs and [llength $outputs] outputs of $level timed into $report"
