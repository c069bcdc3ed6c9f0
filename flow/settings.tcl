# Layout settings, by stage

# End-of-stage checks of the layout tool, if the stages run there
proc stage_checks {checks} {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set kit_tech_lef $kit_dir/lef/asap7_tech_7m.lef
if {![file exists $kit_tech_lef]} {
  error "settings: no seven-layer kit at $kit_tech_lef"
}
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram7_256x256.lef]
set rc_script $kit_dir/setRC.tcl
set tracks_script $kit_dir/make_tracks.tcl
set site asap7sc7p5t
set top_routing_layer M7
set bottom_routing_layer M2
set clock_bottom_layer M4

# Timing libraries by corner
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeram7_256x256.lib
  return $files
}
set slow_libs [corner_libs SS {L SL}]

# Cells that no step may add; DFFHQx4 has no scan twin and the x1p/xp cells crowd the pins
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* ICG*DC*}
set repair_flavours {L}

# Floorplan
set target_utilization 0.52
set aspect_ratio 1.4
set core_margin 2.16
set macro_master fakeram7_256x256
set bank_channel 30.0
set macro_halo 2.0
set outline_step_x 0.432
set outline_step_y 0.27

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.192
set pin_edge_margin 2.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# M6 and M7 straps block 23% and 17% of their tracks, under the quarter that the specification
# allows. Over the cells the M5 pairs repeat every 2.688 um and take a quarter of M5. At twice
# that density they and the via stacks down to the rails took half of M5 and M3 where the logic
# is densest, and global routing overflowed there, while the drop used a third of its limit.
set rail_width 0.018
set m5_strap {width 0.312 spacing 0.072 pitch 2.688 offset 0.300}
set m5_bank_strap {width 0.216 spacing 0.072 pitch 2.688 offset 0.300}
set m6_strap {width 0.544 spacing 2.4 pitch 5.888 offset 0.992}
set m7_strap {width 0.544 pitch 8.0}
# The lattice phase puts feed points over the middle band, where most of the current is drawn
set feed_pitch 40.0
set feed_vdd {18.0 20.0}
set feed_vss {14.0 35.0}
set supply_volts 0.70

# Scan
set scan_chains_core 8
set scan_chains_reg 1
set scan_curve_size 64

# Placement
# The logic takes about a fifth of the free core. A target density of 0.45 with routability
# driven placement spreads the middle band and the columns beside the banks, which at 0.60
# held the global routing overflow.
set place_density 0.45
set place_seed 1

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_sink_cluster 24
# Hold is repaired on global-route parasitics, and extraction took 3.3 ps off the worst end
set hold_margin 10
set setup_margin 0

# Routing
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_iterations 64

# Finish
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Speed grade
# A grade's own file follows these settings and changes only what it names.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
