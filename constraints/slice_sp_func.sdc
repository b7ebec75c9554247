# scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]
set scan_en_held 1

source [file join [file dirname [info script]] slice_sp_flow.sdc]
