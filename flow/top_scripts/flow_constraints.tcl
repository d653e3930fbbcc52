# changes to the functional constraints for the layout flow only

source [file join [file dirname [info script]] open_gates.tcl]

# scan_en is left free, so that the shift paths also get hold repair
unset_case_analysis [get_ports scan_en]
