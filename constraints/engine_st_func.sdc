# scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]
set scan_en_held 1

# reset synchronizer in use outside test
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] engine_st_flow.sdc]
