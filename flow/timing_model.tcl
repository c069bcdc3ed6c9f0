# Liberty model of the routed block at one corner
source flow/settings.tcl
set results $::env(RESULTS)
set views $::env(VIEWS)
set source $::env(VIEW_SOURCE)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# One corner a session
# With the slow corner loaded beside the fast one, the fast model took the slow clock-to-output,
# which hides hold misses at the top.
foreach lib [corner_libs $corner {L SL}] { read_liberty $lib }
read_db $results/$source.odb

# Parasitics of the hand-off, from the open extractor
set spef $views/cactus_hcd_$corner.spef
read_spef $spef

# Constraints without driving cells
# The driving cell would be counted into every arc of the model, and the top adds its own.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
# The SDC sets the output loads, and a load set after the parasitics is timed wrongly until
# they are read again.
read_spef $spef

write_timing_model -library_name cactus_hcd_$corner -cell_name cactus_hcd $views/cactus_hcd_$corner.lib
report_worst_slack -max
report_worst_slack -min
