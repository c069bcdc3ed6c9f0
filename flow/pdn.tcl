# Taps and power grid
source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_db $results/1_floorplan.odb

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# Every strap is centred on a track of its layer, since the kit allows wires in the preferred
# direction only on the track grid.
define_pdn_grid -name core -voltage_domains CORE -pins $top_routing_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
  -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
  -offset [dict get $m5_strap offset] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] \
  -spacing [dict get $m6_strap spacing] -pitch [dict get $m6_strap pitch] \
  -offset [dict get $m6_strap offset] -snap_to_grid

# M7 straps under the feed lattice
# A VDD strap passes under every VDD feed column and a VSS strap under every VSS column. The
# pair repeats every 8 um, a fifth of the lattice pitch. The VSS strap sits 62 tracks east of
# the VDD strap rather than 4 um, to keep both on M7 tracks; its 0.544 um width still covers
# the VSS feed points. The straps run on to the north and south die edges, since lattice points
# also fall in the margin there.
set m7_width [dict get $m7_strap width]
set m7_pitch [dict get $m7_strap pitch]
set m7_vss_step [expr {62 * 0.064}]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / double([[ord::get_db_block] getDefUnits])}]
set m7_offset [expr {fmod([lindex $feed_vdd 0] - $core_x + $m7_pitch, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_vss_step - $m7_width}] -offset $m7_offset -starts_with POWER \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
# Two cuts across each M5 strap are enough for the current of one rail, and the narrow stack
# leaves the M3 and M4 tracks under the rest of the strap free for signals
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2 -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand closer than the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Bank grid
# The banks bring VDD and VSS out as M4 bars across their width. M5 straps over each bank
# cross every bar, and the cell grid's M6 straps tie them to the rest.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width [dict get $m5_bank_strap width] \
  -spacing [dict get $m5_bank_strap spacing] -pitch [dict get $m5_bank_strap pitch] \
  -offset [dict get $m5_bank_strap offset] -snap_to_grid
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Feed points
# Each lattice point must lie on an M7 strap of its own net, or sign-off would feed the grid
# somewhere the redistribution does not. A point in the margin east or west of the core meets
# no strap and is left out. The points go out as sign-off's power.sources and as source files
# for the drop analysis.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set m7 [[ord::get_db_tech] findLayer $top_routing_layer]
set sources [open $results/power_sources.toml w]
foreach net_name {VDD VSS} start [list $feed_vdd $feed_vss] volts [list $supply_volts 0.0] {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7} { lappend boxes $box }
    }
  }
  set points {}
  for {set x [lindex $start 0]} {$x < $die_width} {set x [expr {$x + $feed_pitch}]} {
    for {set y [lindex $start 1]} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set covered 0
      foreach box $boxes {
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered && ($px < [$core xMin] || $px > [$core xMax])} {
        puts "pdn: feed point $net_name ($x, $y) lies in the margin beside the core, where no strap runs, and is left out"
        continue
      }
      if {!$covered} {
        error "pdn: feed point $net_name ($x, $y) lies on no $top_routing_layer strap of its net"
      }
      lappend points [list $x $y]
    }
  }

  set entries {}
  set vsrc [open $results/power_sources_$net_name.vsrc w]
  foreach point $points {
    lassign $point x y
    lappend entries [format {["%s", %.3f, %.3f]} $top_routing_layer $x $y]
    puts $vsrc [format "%.3f, %.3f, 0.5, %.2f" $x $y $volts]
  }
  close $vsrc
  puts $sources "sources.$net_name = \[[join $entries {, }]\]"
  puts "pdn: [llength $points] feed points on $net_name"
}
close $sources

write_db $results/2_pdn.odb
