# Floorplan: outline, rows, tracks, banks, pins and scan flops
source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_lef $kit_tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design cactus_hcd
read_sdc $::env(SDC)

# Outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set banks {}
# Flops are counted at the size of their scan twins, since they are swapped before placement
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $macro_master} {
    set macro_area [expr {$macro_area + $area}]
    lappend banks $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $banks] != 9} {
  error "floorplan: expected nine $macro_master banks, found [llength $banks]"
}

# The die keeps the ratio of the specification, and the core height is the one on the row grid
# that comes nearest the target utilization. A margin round the core holds the outer rail halves
# and via enclosures inside the die.
# A grade that keeps an earlier outline takes its die as given.
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set best [list $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set best {}
  set estimate [expr {sqrt($core_area / $aspect_ratio)}]
  for {set step -8} {$step <= 8} {incr step} {
    set height [expr {(round($estimate / $outline_step_y) + $step) * $outline_step_y}]
    set width [expr {round(($aspect_ratio * ($height + 2 * $core_margin) - 2 * $core_margin) / $outline_step_x) * $outline_step_x}]
    set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
    if {$best eq "" || abs($utilization - $target_utilization) < abs([lindex $best 2] - $target_utilization)} {
      set best [list $width $height $utilization]
    }
  }
  lassign $best core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, ratio %.4f, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {100.0 * [lindex $best 2]}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Routing tracks of the seven-layer kit
source $tracks_script

# Banks
# Row r owns the third r from the west. Banks 0 and 1 form a mirrored pair with their pin
# edges facing a channel, and bank 2 sits alone in the other tier with its pins facing the open
# part of the third. The north tier is flipped top to bottom (MX, R180), so that every bank has
# its clock, address and enable pins, which sit at one end of the pin edge, next to the middle
# band. A bank's pins land on M4 tracks only when its y is a multiple of 0.048 um, or that plus
# 0.024 um once it is flipped, so the north tier sits up to 48 nm below the core edge, less than
# a row.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set west_x $core_margin
set south_y $core_margin
set north_y [expr {floor(($core_margin + $core_height - $bank_height - 0.024) / 0.048) * 0.048 + 0.024}]
set centre_x [expr {$core_margin + $core_width / 2.0}]
set east_pair_x [expr {$core_margin + $core_width - $pair_width}]
set bank_places [dict create \
  0,0 [list $west_x $south_y MY] \
  0,1 [list [expr {$west_x + $bank_width + $bank_channel}] $south_y R0] \
  0,2 [list $west_x $north_y R180] \
  1,0 [list [expr {$centre_x - $bank_channel / 2.0 - $bank_width}] $north_y R180] \
  1,1 [list [expr {$centre_x + $bank_channel / 2.0}] $north_y MX] \
  1,2 [list [expr {$west_x + $pair_width}] $south_y MY] \
  2,0 [list $east_pair_x $south_y MY] \
  2,1 [list [expr {$east_pair_x + $bank_width + $bank_channel}] $south_y R0] \
  2,2 [list [expr {$core_margin + $core_width - $bank_width}] $north_y MX]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
foreach key [dict keys $bank_places] {
  lassign [split $key ,] row copy
  set found {}
  foreach inst $banks {
    if {[string match "*u_row${row}*u_bank${copy}*" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "floorplan: bank $row/$copy matches [llength $found] instances"
  }
  lassign [dict get $bank_places $key] x y orientation
  place_macro -macro_name [[lindex $found 0] getName] \
    -location [list [snap $x 0.001] [snap $y 0.001]] -orientation $orientation -exact
}
foreach inst $banks { $inst setPlacementStatus FIRM }

cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by edge
set band_low [expr {$south_y + $bank_height + $pin_edge_margin}]
set band_high [expr {$north_y - $pin_edge_margin}]
set mouth_low [expr {$centre_x - $bank_channel / 2.0 + $pin_edge_margin}]
set mouth_high [expr {$centre_x + $bank_channel / 2.0 - $pin_edge_margin}]
set south_low [expr {$west_x + $pair_width + $bank_width + $pin_edge_margin}]
set south_high [expr {$east_pair_x - $pin_edge_margin}]

# A grade that keeps an earlier abstract places every pin where it was.
if {[llength [info procs place_fixed_pins]]} {
  place_fixed_pins
} else {
  # Both descriptor buses keep bit order, so bit i enters and leaves at the same height
  set descriptors_in desc_in_valid
  set descriptors_out desc_out_valid
  for {set bit 0} {$bit < 96} {incr bit} {
    lappend descriptors_in "desc_in_data\[$bit\]"
    lappend descriptors_out "desc_out_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $descriptors_in -group -order
  set_io_pin_constraint -pin_names $descriptors_in -region left:$band_low-$band_high
  set_io_pin_constraint -pin_names $descriptors_out -group -order
  set_io_pin_constraint -pin_names $descriptors_out -region right:$band_low-$band_high
  set_io_pin_constraint -pin_names {rpt_valid rpt_ready rpt_data*} -region top:$mouth_low-$mouth_high
  set_io_pin_constraint -pin_names {reg_* rst_* clk_reg scan_*} -region bottom:$south_low-$south_high

  # The core clock enters on the M5 track nearest the middle of the south edge
  # place_pin centres the 84 nm pin on the location, so it stands half a pin above the edge to end
  # on the die edge as the other pins do.
  place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list [expr {[snap [expr {$centre_x - 0.012}] 0.048] + 0.012}] 0.042]

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing -corner_avoidance $pin_edge_margin
}

source flow/scan_swap.tcl

write_db $results/1_floorplan.odb
