source $::env(FLOW_DIR)/common.tcl

# without the driving cell on the clock port, which the view would count into
# every arc
set ::tyr_views 1
set corner $::env(VIEW_CORNER)
load_stage final [list $corner]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
