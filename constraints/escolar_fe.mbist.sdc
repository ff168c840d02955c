# TEST CONTROLS
# Memory BIST runs at functional speed without test mode.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low while the BIST engine runs.
set_case_analysis 0 [get_ports test_scan_enable]
# The scan inputs carry data only while shifting, and the TAP holds them low otherwise.
set_case_analysis 0 [get_ports {test_scan_in[*]}]
# test_mbist_enable is high in this mode, and is left free so that its path to the mode synchronizer is timed.

set sdc_mode mbist
set clock_period 10.0
set ring_period 40.0
source constraints/escolar_fe.sdc
