# the flow times scan and functional paths together at the functional clocks. scan_en stays free here,
# so the shift paths get hold repair too, and each mode's own file holds it by case analysis
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
