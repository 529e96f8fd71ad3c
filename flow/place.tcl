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
# at the top, repair hung logic straight on four APB input ports, beside
# their buffers, which sign-off fails. there the nets between the ports and
# their buffers are kept as buffer_ports left them; the buffers may still
# be resized.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set kept 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "place: $kept port nets kept"
}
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
