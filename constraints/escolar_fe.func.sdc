# TEST CONTROLS
# Functional operation holds every test control inactive.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift, so the scan inputs of the flops are not timed.
set_case_analysis 0 [get_ports test_scan_enable]
# The scan inputs carry data only while shifting, and the TAP holds them low otherwise.
set_case_analysis 0 [get_ports {test_scan_in[*]}]
# Memory BIST is disabled in functional operation.
set_case_analysis 0 [get_ports test_mbist_enable]

set sdc_mode func
set clock_period 10.0
set ring_period 40.0
source constraints/escolar_fe.sdc
