# SHIFT CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift holds only test_mode, which turns every macro's chip enable off.
# scan_en stays free and is timed as a scan input.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]

# PORT BUDGETS
# Each tile port has at least the specification's 4 ns outside the tile in
# shift. The test and mode pins pass straight from the block's ports to the
# tiles, so the top's own 4 ns comes before its feedthrough (up to 552.7 ps
# over 4 ns on bist_mode, run 11's per-tile budget table): they get 5 ns, the
# top's 4 ns and 1 ns for the feedthrough across the die. The outputs keep the
# hold budgets of the mission constraints, for the same paths.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {rst_n lin_valid lin_data[*] lout_credit cfg_req cfg_we cfg_addr[*] cfg_wdata[*] bist_mode bist_start scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 [get_ports {rst_n lin_valid lin_data[*] lout_credit cfg_req cfg_we cfg_addr[*] cfg_wdata[*] bist_start}]
set_input_delay {*}$outside -max 5000 [get_ports {bist_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [get_ports {lout_valid lout_data[*] lin_credit cfg_ack cfg_err cfg_rdata[*] tile_idle bist_done bist_fail}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
source [file join [file dirname [info script]] output_hold.sdc]
