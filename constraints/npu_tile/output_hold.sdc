# OUTPUT HOLD BUDGETS
# The spine's capture registers are clocked after the tile's reference register,
# so the top needs tile outputs to hold for a while after the clock. The -min
# output delays below make the tile keep them that long, in every mode. The gap
# grows with the clock trees' delay, so each corner has its own hold budget: the
# top side from the per-tile budget table plus at least 25 ps, rounded up to
# 10 ps.
#                                        fast corner           slow corner
#   port                                 top side   budget     top side   budget
#                                        (run 11)              (run 23)
#   lout_valid lout_data lin_credit      43.2 ps    70 ps      64.9 ps    90 ps
#   cfg_ack cfg_err cfg_rdata tile_idle  27.9 ps    60 ps      70.3 ps    100 ps
#   bist_done bist_fail                  24.1 ps    50 ps      57.8 ps    90 ps
#   scan_out                             none       0          none       0
# Sign-off times one corner a session and names it in SIGNOFF_ROLE, and so does
# the budget table. The flow repairs both corners under one set of constraints,
# which take the fast corner's budgets. The slow ones need no repair, because at
# the slow corner the tile's output drivers switch at least 162 ps after the
# reference (budget table, run 23).
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
  lassign {90 100 90} link_hold config_hold bist_hold
} else {
  lassign {70 60 50} link_hold config_hold bist_hold
}
set_output_delay {*}$outside -min -$link_hold [get_ports {lout_valid lout_data[*] lin_credit}]
set_output_delay {*}$outside -min -$config_hold [get_ports {cfg_ack cfg_err cfg_rdata[*] tile_idle}]
set_output_delay {*}$outside -min -$bist_hold [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
