# TIMING MODEL
# The tile's timing views serve every mode of the top, so no test pin is held
# here. The top's own case analysis then turns off the arcs that a mode does not
# use, and the test pins get the specification's 300 ps, like the tile inputs
# whose top side is shortest.
source [file join [file dirname [info script]] mission.sdc]

set test_inputs [get_ports {bist_mode test_mode scan_en}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
