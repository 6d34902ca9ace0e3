# HOLD MARGINS
# Beyond the 8 ps uncertainty, from the gap between the flow's timing and sign-off's on release
# 1.1's routed layout at FF, over the endpoints within 30 ps of the limit (plan, section Second
# layout). The placement estimate reads up to 5.4 ps more slack than sign-off on 99% of them,
# and the repair on routed wires mends the last percent. The flow's extraction reads up to 7.7 ps
# more on every one of them.
set cts_hold_margin 5
set route_hold_margin 5
set eco_hold_margin 8

# HOLD CELLS
# The HB delay cells give a hold path more delay for their area than BUFx2 and BUFx4, which
# release 1.1 strings three or four deep behind each input port (run 033).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
