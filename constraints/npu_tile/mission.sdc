# CORE CLOCK
create_clock -name core_clk -period 678 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source [file join [file dirname [info script]] environment.sdc]

# PORT BUDGETS
# Each tile port has at least the specification's 300 ps outside the tile, and
# outputs may change from the clock on (a hold budget of 0). Where the top's
# side of a port takes more, the tile gives it that share: the top side from
# flat timing of both levels on extracted parasitics (the per-tile budget
# table, run 11, worst of the four copies) plus at least 25 ps, rounded up to
# 10 ps. A spine flop to tile flop path has 678 - 20 = 658 ps, so a 300 ps
# budget leaves the tile 358 ps.
#   port                           top side, run 11    budget here
#   lin_data                       311.0 ps            340 ps
#   cfg_req cfg_we cfg_addr cfg_wdata   303.8 ps       330 ps
#   bist_start                     331.0 ps            360 ps
#   scan_in (the block port's own 100 ps, then the feedthrough)
#                                  350.7 ps            380 ps
#   scan_out (likewise)            323.4 ps            350 ps
#   rst_n lin_valid lout_credit    at most 225.8 ps    300 ps
#   other outputs                  at most 245.6 ps    300 ps
# The spine's capture registers are clocked after the tile's reference register,
# so the top needs tile outputs to hold for a while after the clock. The -min
# output delays below make the tile keep them that long. The gap grows with the
# clock trees' delay, so each corner has its own hold budget, by the rule above:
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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {rst_n lin_valid lin_data[*] lout_credit cfg_req cfg_we cfg_addr[*] cfg_wdata[*] bist_start scan_in[*]}]
set_input_delay {*}$outside -max 300 [get_ports {rst_n lin_valid lout_credit}]
set_input_delay {*}$outside -max 340 [get_ports {lin_data[*]}]
set_input_delay {*}$outside -max 330 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 360 [get_ports bist_start]
set_input_delay {*}$outside -max 380 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 300 [get_ports {lout_valid lout_data[*] lin_credit cfg_ack cfg_err cfg_rdata[*] tile_idle bist_done bist_fail}]
set_output_delay {*}$outside -max 350 [get_ports {scan_out[*]}]
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
  lassign {90 100 90} link_hold config_hold bist_hold
} else {
  lassign {70 60 50} link_hold config_hold bist_hold
}
set_output_delay {*}$outside -min -$link_hold [get_ports {lout_valid lout_data[*] lin_credit}]
set_output_delay {*}$outside -min -$config_hold [get_ports {cfg_ack cfg_err cfg_rdata[*] tile_idle}]
set_output_delay {*}$outside -min -$bist_hold [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
