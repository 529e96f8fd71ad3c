set source [lindex $argv 0]
set out [lindex $argv 1]
set cells [lrange $argv 2 end]

set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set_thread_count 1
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]
}

# the spare cells alone
set_dont_use -quiet *
unset_dont_use $cells

read_slang $source
read_rtl -top eco_cone
synthesize -goal area
report_cell_usage
write_verilog -noattr $out
