# Floorplan of the compact derivative: outline from the slot, rows, tracks, banks, pins and scan flops
# The arrangement is the product block's (flow/floorplan.tcl): the rows own the west, centre and
# east thirds, each with a mirrored pair in one tier and one bank in the other. Row 1's north pair
# stands with its channel over the south gap, and the pins keep the product's order along each
# edge at places found from the banks.
source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_lef $kit_tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design cactus_hcd
read_sdc $::env(SDC)

foreach name {slot_width slot_height slot_area descriptor_pin_pitch} {
  if {![info exists $name]} { error "compact floorplan: the settings give no $name" }
}

# Synthesized area, flops at the size of their scan twins
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set banks {}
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
  error "compact floorplan: expected nine $macro_master banks, found [llength $banks]"
}

# Outline: the tallest core on the row grid whose die, at the ratio of the specification with its
# width on the outline grid, fits the slot's width, height and area
set outline {}
for {set rows [expr {int(floor(($slot_height - 2 * $core_margin) / $outline_step_y + 1e-9))}]} {$rows > 0} {incr rows -1} {
  set core_height [expr {$rows * $outline_step_y}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_width [expr {round(($aspect_ratio * $die_height - 2 * $core_margin) / $outline_step_x) * $outline_step_x}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  if {$die_width <= $slot_width + 1e-9 && $die_width * $die_height <= $slot_area + 1e-9} {
    set outline [list $core_width $core_height]
    break
  }
}
if {$outline eq ""} { error "compact floorplan: no outline fits the slot" }
lassign $outline core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), ratio %.4f, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {$die_width / $die_height}] [expr {100.0 * $utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $tracks_script

# Banks
# As in the product, the north tier is flipped top to bottom and sits up to 48 nm below the core
# edge so that its pins land on M4 tracks. The south tier holds row 0's pair, row 1's single bank
# and row 2's pair; the gap between row 1's bank and row 2's pair holds the register port, the
# scan ends and row 1's south pin edge. Row 1's north pair is centred on that gap, so its channel
# stands over it and its word buses drop straight between the tiers.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set west_x $core_margin
set east_x [expr {$core_margin + $core_width}]
set south_y $core_margin
set north_y [expr {floor(($core_margin + $core_height - $bank_height - 0.024) / 0.048) * 0.048 + 0.024}]
set east_pair_x [expr {$east_x - $pair_width}]
set gap_low [expr {$west_x + $pair_width + $bank_width}]
set gap_high $east_pair_x
if {$gap_high - $gap_low < $bank_channel} {
  error [format "compact floorplan: the south gap (%.2f um) is narrower than a channel" [expr {$gap_high - $gap_low}]]
}
set channel_x [expr {($gap_low + $gap_high) / 2.0}]
set bank_places [dict create \
  0,0 [list $west_x $south_y MY] \
  0,1 [list [expr {$west_x + $bank_width + $bank_channel}] $south_y R0] \
  0,2 [list $west_x $north_y R180] \
  1,0 [list [expr {$channel_x - $bank_channel / 2.0 - $bank_width}] $north_y R180] \
  1,1 [list [expr {$channel_x + $bank_channel / 2.0}] $north_y MX] \
  1,2 [list [expr {$west_x + $pair_width}] $south_y MY] \
  2,0 [list $east_pair_x $south_y MY] \
  2,1 [list [expr {$east_pair_x + $bank_width + $bank_channel}] $south_y R0] \
  2,2 [list [expr {$east_x - $bank_width}] $north_y MX]]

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
    error "compact floorplan: bank $row/$copy matches [llength $found] instances"
  }
  lassign [dict get $bank_places $key] x y orientation
  place_macro -macro_name [[lindex $found 0] getName] \
    -location [list [snap $x 0.001] [snap $y 0.001]] -orientation $orientation -exact
}
foreach inst $banks { $inst setPlacementStatus FIRM }
puts [format "floorplan: south gap %.2f to %.2f um, row 1 north channel %.2f to %.2f um" \
  $gap_low $gap_high [expr {$channel_x - $bank_channel / 2.0}] [expr {$channel_x + $bank_channel / 2.0}]]

cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Mouths of the north tier's pin edges
# Where the middle band meets the south gap and the mouth of row 1's north channel, the pin edges
# of row 1's three banks end with their clock, address and enable pins, and the band's traffic
# between the thirds passes. Filled to the placer's target density like the rest of the core, the
# corner of bank 1,0 held the overflow of the first global route. The placer keeps the cells there
# below a lower density, from each pin edge of the crossing to crossing_reach into the channel, and
# so beside the pin edges of rows 0 and 2's north banks, where the overflow went next.
if {[info exists crossing_density]} {
  set band_bottom [expr {$south_y + $bank_height}]
  set channel_low [expr {$channel_x - $bank_channel / 2.0}]
  set channel_high [expr {$channel_x + $bank_channel / 2.0}]
  set crossing_top [expr {min($north_y + $crossing_reach, $core_margin + $core_height)}]
  set row0_edge [expr {$west_x + $bank_width}]
  set row2_edge [expr {$east_x - $bank_width}]
  foreach {x0 x1} [list $gap_low [expr {$channel_low + $crossing_reach}] [expr {$channel_high - $crossing_reach}] $gap_high \
      $row0_edge [expr {$row0_edge + $crossing_reach}] [expr {$row2_edge - $crossing_reach}] $row2_edge] {
    create_blockage -region [list $x0 $band_bottom $x1 $crossing_top] -max_density $crossing_density
    puts [format "floorplan: cells at most %d%% dense in %.2f to %.2f um by %.2f to %.2f um" \
      $crossing_density $x0 $x1 $band_bottom $crossing_top]
  }
}

# Pin order
# Each edge keeps the order of the product's pins, read from the pin file of its outline
# (scripts/pin_places.py), clk_core in its place among the south pins.
set pin_file $::env(GRADE_PINS)
set handle [open $pin_file]
set product_pins [read $handle]
close $handle
if {![regexp {set fixed_die \{([0-9.]+) ([0-9.]+)\}} $product_pins -> product_width product_height]} {
  error "compact floorplan: $pin_file gives no outline"
}
set edge_pins [dict create west {} east {} south {} north {}]
foreach line [split $product_pins "\n"] {
  if {![regexp {place_pin -pin_name \{([^\}]+)\} -layer (\w+) -location \{([0-9.]+) ([0-9.]+)\}} $line -> name layer x y]} {
    continue
  }
  if {$y < 1.0} {
    set edge south; set along $x
  } elseif {$y > $product_height - 1.0} {
    set edge north; set along $x
  } elseif {$x < 1.0} {
    set edge west; set along $y
  } elseif {$x > $product_width - 1.0} {
    set edge east; set along $y
  } else {
    error "compact floorplan: pin $name at ($x, $y) lies on no edge of $pin_file"
  }
  dict lappend edge_pins $edge [list $along $name]
}
set pin_count 0
foreach edge {west east south north} {
  set ordered {}
  foreach entry [lsort -real -index 0 [dict get $edge_pins $edge]] { lappend ordered [lindex $entry 1] }
  dict set edge_pins $edge $ordered
  incr pin_count [llength $ordered]
}
set ports [llength [$block getBTerms]]
if {$pin_count != $ports} {
  error "compact floorplan: $pin_file places $pin_count pins, the netlist has $ports ports"
}
foreach name [list {*}[dict get $edge_pins west] {*}[dict get $edge_pins east] {*}[dict get $edge_pins south] {*}[dict get $edge_pins north]] {
  if {[$block findBTerm $name] eq "NULL"} { error "compact floorplan: the netlist has no port $name" }
}

# Track positions of a layer in one direction, from the block's track grids
proc track_list {layer_name direction} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set positions {}
  foreach value [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend positions [expr {$value / double($dbu)}]
  }
  return [lsort -real -unique $positions]
}

# A row of pins at a pitch of whole tracks, centred in a span of an edge, on tracks
proc pins_in_span {names tracks pitch low high} {
  set step [expr {$tracks eq {} ? 0 : [lindex $tracks 1] - [lindex $tracks 0]}]
  set stride [expr {round($pitch / $step)}]
  if {abs($stride * $step - $pitch) > 1e-6} { error "compact floorplan: pitch $pitch is not a whole number of tracks" }
  set span [expr {([llength $names] - 1) * $pitch}]
  if {$span > $high - $low} {
    error [format "compact floorplan: %d pins at %.3f um need %.2f um, the span has %.2f um" [llength $names] $pitch $span [expr {$high - $low}]]
  }
  set first [expr {($low + $high - $span) / 2.0}]
  set index 0
  foreach position $tracks {
    if {$position >= $first - $step / 2.0} { break }
    incr index
  }
  if {[lindex $tracks [expr {$index + $stride * ([llength $names] - 1)}]] > $high} { incr index -1 }
  set places {}
  foreach name $names {
    set position [lindex $tracks $index]
    if {$position eq "" || $position < $low || $position > $high} {
      error "compact floorplan: pin $name falls outside its span"
    }
    lappend places [list $name $position]
    incr index $stride
  }
  return $places
}

# Spans, from the banks as placed
set band_low [expr {$south_y + $bank_height + $pin_edge_margin}]
set band_high [expr {$north_y - $pin_edge_margin}]
set mouth_low [expr {$channel_x - $bank_channel / 2.0 + $pin_edge_margin}]
set mouth_high [expr {$channel_x + $bank_channel / 2.0 - $pin_edge_margin}]
set south_low [expr {$gap_low + $pin_edge_margin}]
set south_high [expr {$gap_high - $pin_edge_margin}]
set m4_tracks [track_list $pin_layer_horizontal y]
set m5_tracks [track_list $pin_layer_vertical x]

# Descriptor buses: bit i enters and leaves at the same height, three M4 tracks apart.
# place_pin centres the 84 nm pin on the location, so it stands half a pin inside the edge.
set half_pin 0.042
set west_places [pins_in_span [dict get $edge_pins west] $m4_tracks $descriptor_pin_pitch $band_low $band_high]
set east_places [pins_in_span [dict get $edge_pins east] $m4_tracks $descriptor_pin_pitch $band_low $band_high]
foreach place $west_places other $east_places {
  if {[lindex $place 1] != [lindex $other 1]} {
    error "compact floorplan: [lindex $place 0] and [lindex $other 0] stand at different heights"
  }
}
foreach place $west_places {
  place_pin -pin_name [lindex $place 0] -layer $pin_layer_horizontal -location [list $half_pin [lindex $place 1]] \
    -pin_size {0.084 0.024}
}
foreach place $east_places {
  place_pin -pin_name [lindex $place 0] -layer $pin_layer_horizontal \
    -location [list [expr {$die_width - $half_pin}] [lindex $place 1]] -pin_size {0.084 0.024}
}
# South and north pins at the product's pitch, in the south gap and the mouth of row 1's channel
set south_places [pins_in_span [dict get $edge_pins south] $m5_tracks $pin_spacing $south_low $south_high]
set north_places [pins_in_span [dict get $edge_pins north] $m5_tracks $pin_spacing $mouth_low $mouth_high]
foreach place $south_places {
  place_pin -pin_name [lindex $place 0] -layer $pin_layer_vertical -location [list [lindex $place 1] $half_pin] \
    -pin_size {0.024 0.084}
}
foreach place $north_places {
  place_pin -pin_name [lindex $place 0] -layer $pin_layer_vertical \
    -location [list [lindex $place 1] [expr {$die_height - $half_pin}]] -pin_size {0.024 0.084}
}
foreach place $south_places {
  if {[lindex $place 0] eq "clk_core"} { set clock_x [lindex $place 1] }
}
puts [format "floorplan: %d pins; descriptors %.3f to %.3f um in a band of %.3f to %.3f um; south %.3f to %.3f um in %.3f to %.3f um; north %.3f to %.3f um in %.3f to %.3f um; clk_core at x %.3f um" \
  $pin_count [lindex $west_places 0 1] [lindex $west_places end 1] $band_low $band_high \
  [lindex $south_places 0 1] [lindex $south_places end 1] $south_low $south_high \
  [lindex $north_places 0 1] [lindex $north_places end 1] $mouth_low $mouth_high $clock_x]

source flow/scan_swap.tcl

write_db $results/1_floorplan.odb
