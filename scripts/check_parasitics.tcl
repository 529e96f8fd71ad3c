set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set out_dir $build_dir/parasitics
if {[info exists ::env(CHECK_OUT)]} {
  set out_dir $::env(CHECK_OUT)
}
file mkdir $out_dir
read_db $database

# the kit has one set of rules, so every corner gets the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/slow.spef
foreach corner {fast typical} {
  file copy -force $out_dir/slow.spef $out_dir/$corner.spef
}

# every routed signal net is in the file
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr signal_nets
  }
}
set spef [open $out_dir/slow.spef]
set written 0
while {[gets $spef line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr written
  }
}
close $spef
puts "FIGURE spef_nets_$level $written"
if {$written == 0 || $written < $signal_nets} {
  puts "check_parasitics: $written nets in the SPEF of $level, $signal_nets signal nets in $database"
  exit 1
}
puts "check_parasitics: $written of $signal_nets signal nets extracted for $level"
exit 0
