source $::env(FLOW_DIR)/common.tcl

load_stage floorplan
set_dont_use $dont_use_cells
set_hold_only [get_lib_cells $hold_only_cells]

global_placement -timing_driven -density $place_density

source $flow_dir/scan_stitch.tcl
# again, for the exceptions that name the new lockup latches
read_constraints

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design -slew_margin $slew_margin
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

report_stage place
save_stage place
