# constraints
# the flow times the functional and BIST modes at once and leaves scan free,
# so that shift paths get hold repair.
set flow_free_ports {scan_en test_mode bist_mode}
set flow_free_pins {bist_mode_stage$*/Q*}
set flow_scan_hold_ports {scan_in*}


# floorplan
set utilization 0.62
# a placed block may lie this far under the target before the tree and hold repair
set utilization_slack 0.08
# cell area grew 1.166 times from synthesis to the routed layout of commit
# 60660e5 (5,714.5 to 6,661 um2), which the floorplan sizes the core by
set cell_growth 1.165
set core_margin 0.54
set macro_halo {1.08 0.54}
set grid_macro_master fakeram_256x128
set grid_macro_regexp {g_chain\[(\d+)\]\.g_buffer\[(\d+)\]\.g_bank\[(\d+)\]}
set grid_least_channel 8.1
# backs of neighbouring pairs stay apart, since the SRAM width is off the site grid
set grid_pair_gap 0.54
set grid_north_margin 1.08
set grid_row_gap 0.54
set coef_macro_master fakeram7_128x64
set macro_orientations {R0 MY}
set pins_south {clk rst_n bc_* cfg_* bist_* scan_* test_mode}
set pins_north_west {ifft0_*}
set pins_north_east {ifft1_*}
set pin_sides [list south $pins_south north [concat $pins_north_west $pins_north_east]]
# north and south pins enter on a vertical layer, and M5 is the one above the SRAMs' own
set pin_layer M5
set pin_layers [list $pin_layer]
set tap_distance 25

# power grid
set pdn_pin_layer M6
# the drop builds up along the thin M1 and M2 rails to the nearest M5 via
# stack, worst at clock buffers on the ends of channel rows, so M5 is dense
set pdn_m5_pitch 1.8
# M6 carries the only horizontal tracks over the SRAMs, so its straps are
# narrow, and close enough that M5 adds little drop
set pdn_m6_width 0.16
set pdn_m6_pitch 5.4

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set grt_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.15 M6 0.1}
set top_routing_layer M6

# scan
set scan_chains 12
set scan_length_spread 0.02
set scan_lockup DLLx1_ASAP7_75t_L

# placement
set place_density 0.70

# the nets between the ports and their buffers stay as buffer_ports left
# them: on PART12 repair took rst_n's buffer into the logic of the bank gates'
# enables, and sign-off failed the port
set keep_port_buffers 1

# spares
# the spread check allows 30 um from any logic cell to a group; legalization
# and the cells added by the tree and repair take up the rest
set spare_reach 22
# delay cells and a strong buffer beside the logic mix, for an ECO's hold
# pads and long nets. the HB cells are hold-only for repair and barred in
# synthesis; as spares they are placed directly and only an ECO wires them.
set spare_timing_mix {
  delay1 HB1xp67_ASAP7_75t_L 1
  delay4 HB4xp67_ASAP7_75t_L 1
  buf4 BUFx4f_ASAP7_75t_L 1
}
# the depth of the port registers and buffers along a pin edge (um)
set spare_edge_band 4
# odb keeps the escapes of bus indices in names
set spare_focus {
  {^(u_control)\.}
  {^(u_writer)\.}
  {^(g_chain\\?\[\d+\\?\]\.u_reader)\.}
  {^(g_chain\\?\[\d+\\?\]\.g_buffer\\?\[\d+\\?\]\.g_bank\\?\[\d+\\?\])\.u_grid\.u_collar\.}
  {^(u_coef)\.u_collar\.}
}

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root BUFx16f_ASAP7_75t_L
set cts_max_skew 30
# a leaf's registers within 20 um of each other; PART9's tree gave one leaf
# registers 40 um apart, which alone spread the partition's registers 31 ps
set cts_leaf_span 20
set macro_clock_masters {fakeram_256x128 fakeram7_128x64}
set macro_clock_method latency
set macro_clock_lead 40
set macro_clock_gate ICGx4_ASAP7_75t_L
set register_clock_gate ICGx5_ASAP7_75t_L
# one M5 strap pitch between a clock buffer and the end of its row
set clock_row_end_clearance 1.8
# clock nets whose pins span more than this (um, width and height) are
# routed on the tree's own rule
set clock_rule_span 60
# after routing, the registers' clock arrivals are held to a window (ps) at
# SS and, in early arrivals, at FF, each centred on its median register.
# each pair of widths is tried and the one with the smaller worst spread
# kept. the late spread at FF came out 1.19 times the early one on the
# partition's routed layout. the SRAM clock pins are held to a lead before
# that median, low and high at SS then FF. cells above more than
# clock_balance_largest registers stay.
set clock_balance_windows {{16 12} {16 11} {17 10} {18 10} {18 9}}
set clock_balance_fast_late 1.2
set clock_balance_lead {32 48 16 31}
set clock_balance_passes 4
# the second balance, after the ECO's repairs, keeps this much setup and
# hold slack (ps), the hold margin less the few ps that a tree cell's Vt
# can move
set clock_balance_slack_floor 8
set clock_balance_largest 800
# the balance reads sign-off's extraction, made by this program
set clock_balance_extractor openroad

# repair
# sign-off's extraction reads a few ps more delay and slew than the flow's
set setup_margin 5
# hold inside a block reads a few ps less in flat timing than alone, and
# sign-off read 2.9 ps less than the flow (+2.8 against +5.7 ps at FF)
set hold_margin 10
# percent of the slew limit kept in hand
set slew_margin 3

# finishing
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
