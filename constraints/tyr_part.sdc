if {[info exists ::tyr_mode]} {
  set mode $::tyr_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture bist}} {
  error "tyr_part.sdc: no mode $mode"
}

# clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 709
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the grid and coefficient macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# test pins
switch $mode {
  shift {
    # shift: the tester holds scan enable high, which also opens the clock gates
    set_case_analysis 1 [get_ports scan_en]
    # shift: test mode as the top drives it, unused here
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # capture: chains hold while the functional paths run at speed, and the
    # clock gates follow their enables, since scan enable drives their test input
    set_case_analysis 0 [get_ports scan_en]
    # capture: test mode as the top drives it, unused here
    set_case_analysis 1 [get_ports test_mode]
  }
  default {
    # func and bist: scan is off
    set_case_analysis 0 [get_ports scan_en]
    # func and bist: test mode is off
    set_case_analysis 0 [get_ports test_mode]
  }
}

# memory input multiplexers
# the registered bist_mode selects the inputs of every macro, the datapath in
# func and the BIST engine in bist. shift and capture leave it free.
if {$mode in {func bist}} {
  set bist_mode [expr {$mode eq "bist"}]
  set_case_analysis $bist_mode [get_ports bist_mode]
  foreach pin [get_pins -of_objects [get_cells {bist_mode_stage$*}] -filter "direction == output"] {
    set_case_analysis [expr {[get_name $pin] eq "QN" ? !$bist_mode : $bist_mode}] $pin
  }
}

# drivers and loads
# views for the top are written with ::tyr_views set, because a driving cell
# on the clock port would be counted into every arc of the view
if {[info exists ::tyr_views] && $::tyr_views} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# broadcast, configuration, BIST and reset from the top
# each comes from a top register one stage away, a fan-out register at the
# corner for the broadcast. of the 709 ps the top takes 250 for its
# clock-to-output and the route along the channels, and the partition's input
# registers, which stand at the pins, have the remaining 459. outputs to the
# top's registers are split alike. the top's constraints state the same split.
set top_inputs [get_ports {rst_n bc_data* cfg_valid cfg_write cfg_addr* cfg_wdata* bist_mode bist_start}]
set top_outputs [get_ports {bc_credit cfg_done cfg_rdata* bist_done bist_fail*}]
set_input_delay {*}$core -max 250 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_output_delay {*}$core -max 250 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# IFFT
# the top's ports have 250 ps outside, and the route from the north edge to
# the notch adds up to 150
set ifft_inputs [get_ports {ifft0_ready ifft1_ready}]
set ifft_outputs [get_ports {ifft0_valid ifft0_data* ifft0_last ifft1_valid ifft1_data* ifft1_last}]
set_input_delay {*}$core -max 400 $ifft_inputs
set_input_delay {*}$core -min 0 $ifft_inputs
set_output_delay {*}$core -max 400 $ifft_outputs
set_output_delay {*}$core -min 0 $ifft_outputs

# scan
# the top's 4 ns at its scan ports and up to 0.5 ns of route between its
# ports and the partition. the lockup latch at each scan output launches on
# the falling edge, so the output budget leaves it the other half period
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {$mode eq "shift"} {
  set_input_delay {*}$core -max 4500 $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max 4500 $scan_outputs
  set_output_delay {*}$core -min 0 $scan_outputs
} else {
  # outside shift the tester holds scan_in and does not strobe scan_out, so
  # neither has a budget. the specification bounds a held input by one core
  # period from the top's port, of which the top's route to the far partition
  # takes up to 409 ps and the partition 300.
  set_max_delay 300 -ignore_clock_latency -from $scan_inputs
  # no hold check on a held input
  set_false_path -hold -from $scan_inputs
  # scan_out is read only after the last shift cycle
  set_max_delay 709 -ignore_clock_latency -to $scan_outputs
}
