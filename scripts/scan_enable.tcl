# Scan enable tree of the routed block at one corner, in the shift mode
source flow/settings.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

foreach lib [corner_libs $corner {L SL}] { read_liberty $lib }
read_db $::env(LAYOUT)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# The SDC sets the output loads, which count only once the parasitics are read again
read_spef $::env(SPEF)

source scripts/scan_enable_tree.tcl
