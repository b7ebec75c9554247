# scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] slice_flow.sdc]
