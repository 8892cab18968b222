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
source [file join [file dirname [info script]] output_hold.sdc]
