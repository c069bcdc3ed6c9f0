# Shift-mode view of scan_en for repair
# scan_en is freed, so that hold repair also mends the shift paths from QN to SI. It gets the
# shift mode's earliest arrival on each clock as well, so that its own tree is repaired for hold.
# It has no late arrival here, because its setup is timed at the shift clocks only.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 -add_delay [get_ports scan_en]
