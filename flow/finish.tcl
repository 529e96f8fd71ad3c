source $::env(FLOW_DIR)/common.tcl

load_stage route

filler_placement $fill_cells
global_connect
check_placement

save_stage final
write_sdc $build_dir/final.sdc

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
