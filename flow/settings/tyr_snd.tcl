# constraints
# the flow times the functional and BIST modes at once and leaves scan free,
# so that shift paths get hold repair.
set flow_free_ports {scan_en test_mode}
set flow_free_pins {u_bist_ctrl?mode$*/Q*}
set flow_scan_hold_ports {scan_in*}
# with scan free, the lockup latches between clock domains would be timed
# against asynchronous clocks at their functional periods. shift, where they
# matter, runs all clocks in phase at 10 ns.
set flow_setup_false_from {scan_lockup_*_*}

# floorplan
set partition_master tyr_part
set channel 12.0
# rows between P0 and P1 and the notch edge hold the grid ports' buffers
set notch_gap 4.32
set notch_setback 0.1
# two M4 tracks between the grid ports of P2 and P3
set notch_port_pitch 0.096
# rows in the channels between partitions stay, for the repeaters of the
# grid ports of P2 and P3
set row_min_width 4.0
set core_margin 0.54
set macro_halo {1.08 0.54}
set partition_halo {2.16 1.08}
set macro_orientations {R0 MY}
set sram_master fakeram_256x64
set sram_spacing 4.32
# registers kept in the corner after global placement: the north arm's
# fan-out stage, whose reset register had gone to the channel between P2 and
# P3, 84 ps of clock wire beyond the local tree (TOP11's clock report)
set corner_kept_cells {u_fanout.arm_b_* u_fanout.g_word_gate*.u_arm_b_gate* u_fanout.u_arm_b_cfg_gate*}
set corner_pins {clk rst_n pclk presetn tck trst_n desc_* apb_* tap_* scan_* test_mode}
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_layers {M4 M5}
set tap_distance 25
set pin_sides [list {west south} $corner_pins north {ifft0_* ifft1_* ifft2_* ifft3_*} east {ifft4_* ifft5_* ifft6_* ifft7_*}]

# power grid
set pdn_pin_layer M9
set pdn_m7_pitch 10.8
set pdn_m7_width 0.544
# the chip's bump array, VDD and VSS alternating along rows and columns from
# a VDD bump at the origin
set bump_pitch 50.0
set bump_origin {25.0 25.0}
# ten straps a rail between bumps. a pad stands midway between a VDD and a
# VSS strap and covers three of each. straps of 1 um or wider that run side
# by side need 1 um between them, so 1.48 um straps leave 1.02 um.
set pdn_m89_pitch [expr {$bump_pitch / 10}]
set pdn_m89_width 1.48
set pdn_pair_spacing 0.072

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set grt_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set top_routing_layer M7
# pins further apart than this (um) put a net's wire over a partition
set spaced_span 150

# scan
set scan_chains 16
set scan_first_chain 48
set partition_scan_chains 12
set scan_length_spread 0.02
set scan_lockup DLLx1_ASAP7_75t_L

# placement
set place_density 0.60
set keep_port_buffers 1

# spares
# the spread check allows 40 um from any logic cell of the corner to a group.
# port buffers along the corner's edges moved up to 8 um after the spares
# were placed at a reach of 32 um, and repair later put buffers up to 12 um
# beyond the reach in the corner's empty north-east, so the rows are covered
# as well as the cells.
set spare_reach 30
set spare_area_reach 34
set spare_corner_only 1
# the depth of the port registers and buffers along a pin edge (um)
set spare_edge_band 8
# the descriptor target below stands for the sequencer's cluster
set spare_focus {
  {^(u_apb)\.}
  {^(u_core_regs)\.}
  {^(u_bist_ctrl)\.}
  {^(u_tap)\.}
}
# delay cells and a strong buffer for an ECO's hold pads and long nets
set spare_timing_mix {
  delay1 HB1xp67_ASAP7_75t_L 1
  delay4 HB4xp67_ASAP7_75t_L 1
  buf4 BUFx4f_ASAP7_75t_L 1
}
# release 1.3's change ran out of spares near the registers that the
# descriptor input feeds and had none beside the read multiplexer, so groups
# stand until every such cell lies within the given reach (um). the read
# multiplexer's last stage is the cell before a read data register's D,
# past any buffer or delay cell.
set spare_targets {
  {descriptor cone desc_* 18}
  {read_mux drivers {u_core_regs.apb_rdata* u_apb.prdata*} 10}
}
# the revision field's tie cells, one pair a bit
set revision_ties {u_apb.u_revision.*}

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root BUFx16f_ASAP7_75t_L
set cts_max_skew 30
# a leaf's registers within 20 um of each other; PART9's tree gave one leaf
# registers 40 um apart, which alone spread the partition's registers 31 ps
set cts_leaf_span 20
set macro_clock_masters {fakeram_256x64}
set macro_clock_method latency
set macro_clock_lead 40
set macro_clock_gate ICGx4_ASAP7_75t_L
set register_clock_gate ICGx5_ASAP7_75t_L
# after routing, the tree cells' Vt holds the top's registers to a window
# around their median, as in the partition, on sign-off's extraction. the
# descriptor port's gated branch came out 9 ps after the other port
# registers on the routed layout.
set clock_balance_windows {{16 12} {18 12} {18 10} {20 12}}
set clock_balance_fast_late 1.2
set clock_balance_lead {32 48 16 31}
set clock_balance_passes 4
set clock_balance_slack_floor 8
set clock_balance_largest 800
set clock_balance_extractor openroad

# clock trunk
# repeaters every clock_trunk_step um from the root at the clk port to a tap
# clock_trunk_tap_offset um below each partition's clock pin. the partition's
# registers are clocked clock_trunk_partition_insertion ps after its pin at
# SS as the trunk's alignment reads it on PART13, and the branches are
# aligned to clock_trunk_tolerance ps by delay cells at SS. the trunk's
# wires scale less than gates between SS and FF, so the partitions' registers
# are aimed clock_trunk_partition_offset ps before the top's at SS, about as
# far as they come after them at FF. the alignment reads the flow's
# extraction, on which the top's tree comes about 7 ps later than on
# sign-off's, so the offset takes that too.
set clock_trunk_master tyr_part
set clock_trunk_root BUFx16f_ASAP7_75t_L
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_strong_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_step 100
# M7 at double width: half the resistance a micron, a tenth more capacitance
set clock_trunk_wire_rc {0.00627 0.162}
set clock_trunk_least_step 20
set clock_trunk_port_offset 2.0
set clock_trunk_tap_offset 6.0
set clock_trunk_partition_insertion 303.1
set clock_trunk_partition_offset 13
# delay falls 1.6 times from SS to FF in SLVT buffers, 1.75 in LVT and 1.85
# in RVT (BUFx2 to BUFx6f, Liberty at light load)
set clock_trunk_top_delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_trunk_partition_delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_trunk_tolerance 6
set clock_trunk_rounds 12

# repair
# sign-off's extraction reads a few ps more delay and slew than the flow's
# (TOP2: -1.4 ps and 0.327 ns where the flow had -1.9 ps and met the limit),
# and flat timing across the partitions' edges a few ps less than the views
set setup_margin 10
set hold_margin 5
# percent of the slew limit kept in hand: a 197 um wire read 0.329 ns at SS
# in sign-off, 3% over the limit, where the flow kept 3% in hand
set slew_margin 10

# finishing
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
