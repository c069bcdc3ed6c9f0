# Spare cells
# One cluster goes into every bin of the core that holds placed logic, as near the bin's centre
# as the banks and their halos allow. The cells are legalized with the rest of the placement and
# then held FIRM, so that no later step moves them, and marked dont_touch, so that no repair
# resizes, buffers or removes them. Every input is tied low through the cluster's tie cell, and
# the outputs stay open until a metal fix takes a spare into use.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set spare_mix {
  inv_0 INVx2_ASAP7_75t_L inv_1 INVx2_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L buf_1 BUFx2_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L
  and2_0 AND2x2_ASAP7_75t_L or2_0 OR2x2_ASAP7_75t_L
  aoi21_0 AOI21x1_ASAP7_75t_L oai21_0 OAI21x1_ASAP7_75t_L
  aoi22_0 AOI22x1_ASAP7_75t_L oai22_0 OAI22x1_ASAP7_75t_L
  xor2_0 XOR2x1_ASAP7_75t_L xnor2_0 XNOR2x1_ASAP7_75t_L
  flop_0 SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_bin_size [expr {round($spare_bin * $dbu)}]
set spare_rows 3

# Standard-cell area
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Logic of the global placement by bin
set columns [expr {int(ceil(double([$core dx]) / $spare_bin_size))}]
set bin_rows [expr {int(ceil(double([$core dy]) / $spare_bin_size))}]
set logic [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] ne "CORE"} { continue }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $spare_bin_size}]
  set bin_row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $spare_bin_size}]
  set column [expr {max(0, min($columns - 1, $column))}]
  set bin_row [expr {max(0, min($bin_rows - 1, $bin_row))}]
  dict incr logic "$bin_row $column"
}

# Footprint of one cluster: the cells in three rows, each as wide as the widest
set widths {}
foreach {role master_name} $spare_mix {
  lappend widths [[[ord::get_db] findMaster $master_name] getWidth]
}
lappend widths [[[ord::get_db] findMaster $spare_tie] getWidth]
set spare_width [expr {([tcl::mathop::+ {*}$widths] + $spare_rows - 1) / $spare_rows + 4 * [lindex $widths 0]}]
set spare_height [expr {$spare_rows * $row_height}]

proc spare_blocked {x y {width 0} {height 0}} {
  global keepouts core
  set x0 [expr {$x - $width / 2}]
  set y0 [expr {$y - $height / 2}]
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { return 1 }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

# Bins of standard-cell area
# A bin counts when any part of it lies outside the banks and their halos, since logic may be
# placed there, so the bins that the channels between banks only touch count too.
set step [expr {round(0.5 * $dbu)}]
set occupied {}
for {set bin_row 0} {$bin_row < $bin_rows} {incr bin_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $spare_bin_size}]
    set bottom [expr {[$core yMin] + $bin_row * $spare_bin_size}]
    set right [expr {min([$core xMax], $left + $spare_bin_size)}]
    set top [expr {min([$core yMax], $bottom + $spare_bin_size)}]
    set free 0
    for {set x $left} {$x < $right && !$free} {incr x $step} {
      for {set y $bottom} {$y < $top && !$free} {incr y $step} {
        if {![spare_blocked [expr {$x + $step / 2}] [expr {$y + $step / 2}]]} { set free 1 }
      }
    }
    if {$free} { lappend occupied [list $bin_row $column] }
  }
}

# Cluster place: the bin's centre, or where that lies on a bank or its halo, the nearest free
# point, which for a bin that a channel only touches lies in the channel beside it
proc spare_place {bin_row column} {
  global core spare_bin_size dbu spare_width spare_height
  set left [expr {[$core xMin] + $column * $spare_bin_size}]
  set bottom [expr {[$core yMin] + $bin_row * $spare_bin_size}]
  set right [expr {min([$core xMax], $left + $spare_bin_size)}]
  set top [expr {min([$core yMax], $bottom + $spare_bin_size)}]
  set centre_x [expr {($left + $right) / 2}]
  set centre_y [expr {($bottom + $top) / 2}]
  if {![spare_blocked $centre_x $centre_y $spare_width $spare_height]} { return [list $centre_x $centre_y] }
  set best ""
  set best_distance 1e30
  set step [expr {round(0.5 * $dbu)}]
  for {set x [expr {$left - $spare_bin_size}]} {$x <= $right + $spare_bin_size} {incr x $step} {
    for {set y [expr {$bottom - $spare_bin_size}]} {$y <= $top + $spare_bin_size} {incr y $step} {
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance >= $best_distance || [spare_blocked $x $y $spare_width $spare_height]} { continue }
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

# Clusters
set clock_net [$block findNet clk_core]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no clk_core or scan_en net"
}
set cluster 0
set spare_cells {}
set spare_nets {}
set report [open $::env(RESULTS)/spare_clusters.txt w]
foreach bin $occupied {
  lassign $bin bin_row column
  set place [spare_place $bin_row $column]
  if {$place eq ""} {
    error "spares: no free place for a cluster in bin row $bin_row column $column"
  }
  lassign $place centre_x centre_y
  set name [format spare_%03d $cluster]
  set low [odb::dbNet_create $block ${name}_low]
  lappend spare_nets $low
  set cells {}
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${name}_tie_0]
  [$tie findITerm L] connect $low
  lappend cells $tie
  foreach {role master_name} $spare_mix {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_$role]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI {}
        default { $iterm connect $low }
      }
    }
    lappend cells $inst
  }

  # Three rows about the place, legalized below
  set x0 [expr {$centre_x - $spare_width / 2}]
  set y [expr {$centre_y - $spare_height / 2}]
  set x $x0
  set per_row [expr {([llength $cells] + $spare_rows - 1) / $spare_rows}]
  set index 0
  foreach inst $cells {
    if {$index > 0 && $index % $per_row == 0} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [expr {[[$inst getMaster] getWidth] + [lindex $widths 0]}]
    incr index
  }
  puts $report [format "%s bin %d %d centre %.3f %.3f logic %d cells %d" $name $bin_row $column \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [expr {[dict exists $logic $bin] ? [dict get $logic $bin] : 0}] [llength $cells]]
  set spare_cells [concat $spare_cells $cells]
  incr cluster
}
close $report
puts "spares: $cluster clusters of [expr {[llength $spare_cells] / $cluster}] cells in $bin_rows by $columns bins of $spare_bin um"

# Legalization, then held in place
# The flops are marked once the chains are stitched, and again once the tree is built, since a
# dont_touch cell's pins cannot be connected.
global_connect
detailed_placement
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
  if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
