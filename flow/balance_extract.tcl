source $::env(FLOW_DIR)/common.tcl

read_physical
read_def $::env(BALANCE_DIR)/layout.def

# as sign-off extracts: via resistance in ohms a cut, and the rules' first model
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BALANCE_DIR)/layout.spef
