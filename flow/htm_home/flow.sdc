# Flow constraints: the functional mode with the test pins left free, so that placement and
# timing repair also see the shift paths (sign-off holds the pins in each mode's own file)
source constraints/htm_home/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The bank's timing views carry no transition limit on their inputs, so repair left 500 um wires
# from the scan pins to the banks unbuffered (2.2 ns of slew at the bank pin, run top 14). The
# cells' own limit of 320 ps is set on the whole design here, for the flow only.
set_max_transition 320 [current_design]
