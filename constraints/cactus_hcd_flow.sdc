# Cactus-HCD, layout flow: the functional constraints with scan_en left free

source [file join [file dirname [info script]] cactus_hcd_func.sdc]

# Placement and repair see the shift paths too, because scan_en is not held here.
# Sign-off holds it at 0 in func and at 1 in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 400 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
