source $::env(FLOW_DIR)/common.tcl

# worst paths across the partitions' edges and the scan ports, by kind, in
# one mode and corner: setup at the slow corner, hold at the fast one
set corner $::env(BOUNDARY_CORNER)
set mode $::env(BOUNDARY_MODE)
set table $::env(BOUNDARY_TABLE)
set tag [dict get $corner_tags $corner]
set check [expr {$corner eq "slow" ? "max" : "min"}]

read_timing $corner
read_db $::env(BOUNDARY_DB)
set spef $::env(BOUNDARY_SPEF_DIR)/$tag.spef
if {![file exists $spef]} {
  puts "boundary_paths: no $spef"
  exit 1
}
read_spef $spef
set ::tyr_mode $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# kinds by the partition pins or top ports that the path passes
set kinds {
  broadcast {-through {u_part*/bc_data*}}
  credit {-through {u_part*/bc_credit}}
  configuration {-through {u_part*/cfg_*}}
  bist_control {-through {u_part*/bist_mode u_part*/bist_start}}
  bist_status {-through {u_part*/bist_done u_part*/bist_fail*}}
  reset {-through {u_part*/rst_n}}
  ifft {-through {u_part*/ifft*}}
  scan_in {-from {scan_in*}}
  scan_out {-to {scan_out*}}
}
file mkdir [file dirname $table]
set out [open $table.new w]
foreach {kind selection} $kinds {
  lassign $selection option patterns
  set objects {}
  foreach pattern $patterns {
    set found [expr {$option eq "-through" ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
    set objects [concat $objects $found]
  }
  if {![llength $objects]} {
    puts "boundary_paths: nothing matches $patterns"
    exit 1
  }
  set paths [find_timing_paths $option $objects -path_delay $check -group_path_count 5 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {![llength $paths]} {
    puts $out [format "%s\t%s\t%s\t%s\tnone\t\t" $mode $corner $check $kind]
    continue
  }
  foreach path $paths {
    puts $out [format "%s\t%s\t%s\t%s\t%.2f\t%s\t%s" $mode $corner $check $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
file rename -force $table.new $table
puts "boundary_paths: $mode at $corner written to $table"
exit 0
