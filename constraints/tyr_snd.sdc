if {[info exists ::tyr_mode]} {
  set mode $::tyr_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture bist}} {
  error "tyr_snd.sdc: no mode $mode"
}

# clocks
# the three clocks are asynchronous in func, capture and bist. in shift the
# tester runs all three at 100 MHz in phase, and they are timed together so
# that the lockup latches between domains keep their checks.
if {$mode eq "shift"} {
  set clk_period 10000
  set pclk_period 10000
  set tck_period 10000
} else {
  set clk_period 709
  set pclk_period 5000
  set tck_period 20000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the table and generator buffer macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test pins
switch $mode {
  shift {
    # shift: the tester holds scan enable high, which also opens the clock gates
    set_case_analysis 1 [get_ports scan_en]
    # shift: asynchronous clears blocked
    set_case_analysis 1 [get_ports test_mode]
    # shift: the tester holds every reset inactive. test mode passes the raw
    # resets to the synchronous reset logic, whose far flops would otherwise
    # be held to one core period from a pin that does not move
    set_case_analysis 1 [get_ports {rst_n presetn trst_n}]
  }
  capture {
    # capture: chains hold while the functional paths run at speed, and the
    # clock gates follow their enables, since scan enable drives their test input
    set_case_analysis 0 [get_ports scan_en]
    # capture: asynchronous clears blocked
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
# the BIST controller's mode register selects the inputs of every macro, the
# datapath in func and the BIST engines in bist. shift and capture leave it
# free. the register holds the true value, so a QN pin takes the inverse.
if {$mode in {func bist}} {
  set bist_mode [expr {$mode eq "bist"}]
  set bist_mode_register [get_cells {u_bist_ctrl?mode$*}]
  foreach pin [get_pins -of_objects $bist_mode_register -filter "direction == output"] {
    set value [expr {[get_name $pin] eq "QN" ? !$bist_mode : $bist_mode}]
    # memory inputs from the BIST engines in bist, from the datapath in func
    set_case_analysis $value $pin
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# descriptor
set core [at_mean_arrival clk]
set descriptor_inputs [get_ports {desc_valid desc_data*}]
set descriptor_outputs [get_ports desc_ready]
if {$mode eq "shift"} {
  set budget 4000
} else {
  set budget 390
}
set_input_delay {*}$core -max $budget $descriptor_inputs
set_input_delay {*}$core -min 0 $descriptor_inputs
set_output_delay {*}$core -max $budget $descriptor_outputs
set_output_delay {*}$core -min 0 $descriptor_outputs

# IFFT
set ifft_inputs [get_ports ifft*_ready]
set ifft_outputs [get_ports {ifft*_valid ifft*_data* ifft*_last}]
if {$mode eq "shift"} {
  set budget 4000
} else {
  set budget 250
}
set_input_delay {*}$core -max $budget $ifft_inputs
set_input_delay {*}$core -min 0 $ifft_inputs
set_output_delay {*}$core -max $budget $ifft_outputs
set_output_delay {*}$core -min 0 $ifft_outputs

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
if {$mode eq "shift"} {
  set budget 4000
} else {
  set budget 2250
}
set_input_delay {*}$apb -max $budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TAP
# TDO is launched on the falling edge of tck. in shift the budget leaves it
# the same 2 ns as in func.
set tap [at_mean_arrival tck]
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports tap_tdo]
if {$mode eq "shift"} {
  set budget 3000
} else {
  set budget 8000
}
set_input_delay {*}$tap -max $budget $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -max $budget $tap_outputs
set_output_delay {*}$tap -min 0 $tap_outputs

# scan
# the clocks run in phase in shift, so the scan ports count from clk whichever
# domain a chain begins or ends in
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {$mode eq "shift"} {
  set_input_delay {*}$core -max 4000 $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max 4000 $scan_outputs
  set_output_delay {*}$core -min 0 $scan_outputs
} else {
  # outside shift the tester holds scan_in, so it is bounded as an
  # asynchronous input is, by one core period to the first scan flop. the
  # partitions' own constraints keep 300 ps of it for their side of the pin.
  set_max_delay 709 -ignore_clock_latency -from $scan_inputs
  # no hold check on a held input
  set_false_path -hold -from $scan_inputs

  # chains 0 to 47 end inside the partitions on clk, the top's own chains on
  # registers of any domain
  set partition_chain_outputs {}
  set top_chain_outputs {}
  for {set chain 0} {$chain < 64} {incr chain} {
    if {$chain < 48} {
      lappend partition_chain_outputs "scan_out\[$chain\]"
    } else {
      lappend top_chain_outputs "scan_out\[$chain\]"
    }
  }
  set partition_scan_outputs [get_ports $partition_chain_outputs]
  set top_scan_outputs [get_ports $top_chain_outputs]

  # scan_out is read only in shift, 4 ns before the first shift edge, which
  # comes one shift period or more after the last core edge. the partitions'
  # chain ends lie 300 to 600 um from their ports and cannot meet one core
  # period, so they are held to that window instead. the scan shift testbench
  # asserts that no strobe of scan_out comes sooner than 14 core periods less
  # the 4 ns budget (5.926 ns) after a capture edge.
  set_output_delay {*}$core -max 4000 $partition_scan_outputs
  set_output_delay {*}$core -min 0 $partition_scan_outputs
  # the 14th core edge (9.93 ns) is the last within one shift period
  set_multicycle_path -setup 14 -to $partition_scan_outputs
  # hold stays at the launching edge
  set_multicycle_path -hold 13 -to $partition_scan_outputs

  # the top's chain ends lie at the ports and meet one core period
  set_max_delay 709 -ignore_clock_latency -to $top_scan_outputs

  # a lockup latch where a top chain changes clock domain (scan_lockup_C_N)
  # feeds only the scan input of the next flop, of another clock, which that
  # flop takes only in shift. there the clocks run in phase and the latch
  # keeps its half-period check; outside shift the clocks are asynchronous,
  # so the hop is bounded as the other crossings are.
  set domain_lockups [get_cells -quiet scan_lockup_*_*]
  if {[llength $domain_lockups]} {
    set_max_delay 709 -ignore_clock_latency -from $domain_lockups
  }
}

# partitions
# their views time the paths to and from them. each partition's budget gives
# the top 250 ps of the 709 for its fan-out registers and the route to the
# pins, and the same from the pins to its registers.

# asynchronous resets
# rst_n and presetn reach only reset synchronizers, and trst_n also clears the
# TAP controller directly. each release must settle within one core period.
set resets [get_ports {rst_n presetn trst_n}]
set_max_delay 709 -ignore_clock_latency -from $resets -comment "an asynchronous reset release settles within one core period"
# no removal check against clocks that the resets are not timed to
set_false_path -hold -from $resets

# crossings
# the first stage of each tyr_sync instance samples a signal of another
# domain, which must settle within one core period so that the second stage
# sees it resolved
set synchronizer_inputs [get_pins {*_sync?stage1*/D}]
set_max_delay 709 -ignore_clock_latency -to $synchronizer_inputs -comment "a synchronizer input settles within one core period"
# no hold check at a synchronizer's first stage
set_false_path -hold -to $synchronizer_inputs

# held data keeps its value from a request or toggle until the far side
# acknowledges it, so only its settling is bounded

# APB request, key and nonce into the core
set apb_held [get_cells {u_apb?core_write* u_apb?core_addr* u_apb?core_wdata* u_apb?key* u_apb?nonce*}]
set_max_delay 709 -ignore_clock_latency -from $apb_held -to [get_clocks clk]
# taken by the core only after the synchronized request
set_false_path -hold -from $apb_held -to [get_clocks clk] -comment "held APB data is taken only after the synchronized request"

# core response back to APB
set response_held [get_cells {u_core_regs?apb_rdata* u_core_regs?apb_slverr*}]
set_max_delay 709 -ignore_clock_latency -from $response_held -to [get_clocks pclk]
# taken by APB only after the synchronized acknowledge
set_false_path -hold -from $response_held -to [get_clocks pclk] -comment "held core response is taken only after the synchronized acknowledge"

# BIST status to the TAP
set status_held [get_cells {u_bist_ctrl?tap_status*]*}]
set_max_delay 709 -ignore_clock_latency -from $status_held -to [get_clocks tck]
# taken by the TAP only after the synchronized toggle
set_false_path -hold -from $status_held -to [get_clocks tck] -comment "held BIST status is taken only after the synchronized toggle"
