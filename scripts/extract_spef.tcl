# Parasitics of the routed layout from the open extractor, for the hand-off
source flow/settings.tcl
read_lef $kit_tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [corner_libs $::env(VIEW_CORNER) {L SL}] { read_liberty $lib }
read_def $::env(LAYOUT_DEF)

# Via resistances from the kit's RC script, since the technology LEF has none
source $rc_script

# The platform's rules, which sign-off extracts with too. The seven-layer copy of the rules
# gives this extractor about 5% more capacitance on the same layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
