set top [lindex $argv 0]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

# cells and macros that the RTL instantiates
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_slang [glob $env(RTL_DIR)/*_pkg.sv]
foreach file [lsort [glob $env(RTL_DIR)/*.sv]] {
  if {![string match *_pkg.sv $file]} {
    read_slang $file
  }
}

# a constant index past a vector's end is an error, not a warning
read_rtl -top $top -index_errors
link_design $top
puts "elaborated $top"
