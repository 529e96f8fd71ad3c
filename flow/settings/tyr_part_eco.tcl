# settings of the ECO on the routed partition, read by flow/eco.tcl alone

# setup: hold repair pads some IFFT ready paths with a delay cell and leaves
# them a few ps short of setup (-5.5 ps at SS after the scan inputs got their
# share). each delay cell on a path under eco_setup_target is tried at the
# smaller sizes, kept where setup gains and hold stays at the repair's margin.
set eco_setup_target 6
set eco_hold_keep 10
# the path's gates may also take a larger drive strength
set eco_upsize 1
set eco_hold_cells {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL}

# sign-off read 1.5 ps less than the flow on the bist_mode paths into the
# grid SRAMs' write data (-5.0 against -3.5 ps in capture at SS)
set eco_repair_margin 12
