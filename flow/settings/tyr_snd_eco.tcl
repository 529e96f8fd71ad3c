# settings of the ECO on the routed top, read by flow/eco.tcl alone

# ECO on the routed database: at FF sign-off read -6.5 ps of hold on the IFFT
# ready inputs into a partition, where the flow's extraction of that layout
# read +1.6 ps, from a hold time of the partition's view 8 ps longer. a hold
# margin in repair overshot: 25 ps on all paths took hold buffers to 7.9% of
# cell area, and 10 to 15 ps on these inputs alone cost up to 60 ps of their
# setup slack (-13 to -48 ps). the ECO adds one delay cell before the pin.
set eco_hold_ports {ifft*_ready}
set eco_hold_target 16
set eco_setup_floor 5
set eco_delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# setup: the descriptor inputs' delay cells, smaller where hold keeps enough.
# sign-off read -2.4 ps where the flow read -0.5 (TOP4), and -7.0 ps where it
# read +12.5 on desc_data[18] (TOP10), whose port buffer is a delay cell
# driving a long wire at a slew of 140 ps
set eco_setup_target 25
set eco_hold_keep 10
# the path's gates may also take a larger drive strength
set eco_upsize 1
set eco_hold_cells {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL}

# one more round of the router-aware repair, aiming at the margin that
# sign-off's reading of the top's flops left (+1.6 ps on layout TOP4)
set eco_repair_margin 12

# after the clock balance, the registers on port paths and the first flops
# of the top's chains take the Vt that narrows their band (flow/clock_balance.tcl)
set clock_balance_port_registers 1
