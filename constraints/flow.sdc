# the flow times scan and functional paths together at the functional clocks. the test inputs stay free
# here, so shift paths get hold repair too, and each mode's own file holds them by case analysis
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports {scan_mode scan_en}]
