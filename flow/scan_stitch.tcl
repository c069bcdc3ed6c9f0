# Scan chains stitched by location
# Chains 0 to 7 take the clk_core flops and chain 8 the clk_reg flops, so no chain crosses a
# clock. The core flops are cut into eight strips from west to east, one for each chain, and
# every chain starts and ends at the south end of its strip, near the scan pins. SDFH has only
# QN, so every link inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# Clock of a flop, found by walking back from its clock pin through gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[string match *dbBTerm* $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc port_domain {name} {
  if {[string match rst_* $name]} { return asynchronous }
  if {[string match scan_* $name]} { return test }
  if {[string match reg_* $name]} { return clk_reg }
  return clk_core
}

# Sources of a flop's D input, up to a few gates back
proc data_sources {flop} {
  global domain_of
  set sources {}
  set frontier [list [$flop findITerm D]]
  set seen {}
  for {set level 0} {$level < 6 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
      dict set seen [$net getName] 1
      set driver [net_driver $net]
      if {$driver eq ""} { continue }
      if {[string match *dbBTerm* $driver]} {
        lappend sources [port_domain [$driver getName]]
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $domain_of [$inst getName]]} {
        lappend sources [dict get $domain_of [$inst getName]]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend next $input }
      }
    }
    set frontier $next
  }
  return [lsort -unique $sources]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Flops by clock
set domain_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk_core clk_reg}} {
    error "scan stitch: [$inst getName] is clocked from '$root', not from clk_core or clk_reg"
  }
  dict set domain_of [$inst getName] $root
  lappend flops $inst
}

# Crossing receivers
# A flop whose data comes from another clock or an asynchronous pin receives a crossing. When
# its output feeds exactly one flop of its own clock, the two form a synchronizer and are
# linked first stage to second stage, so the first stage reaches only that flop. No chain
# ends on any receiver.
set receivers [dict create]
foreach flop $flops {
  set own [dict get $domain_of [$flop getName]]
  foreach source [data_sources $flop] {
    if {$source ne $own && $source ne "test"} {
      dict set receivers [$flop getName] $flop
    }
  }
}

proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend loads $load } else { return {} }
    } elseif {[regexp {^(INV|BUF)} $master]} {
      set loads [concat $loads [data_loads [[$load findITerm Y] getNet]]]
    } else {
      return {}
    }
  }
  return $loads
}

set second_of [dict create]
set taken [dict create]
dict for {name flop} $receivers {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { continue }
  set loads [data_loads $net]
  if {[llength $loads] == 1} {
    set second [lindex $loads 0]
    if {[dict get $domain_of [$second getName]] eq [dict get $domain_of $name]
        && ![dict exists $receivers [$second getName]]} {
      dict set second_of $name $second
      dict set taken [$second getName] 1
    }
  }
}
puts "scan stitch: [dict size $receivers] crossing receivers, [dict size $second_of] of them synchronizer first stages"

# Units of one flop, or of a first and second stage that stay together
set units [dict create clk_core {} clk_reg {}]
foreach flop $flops {
  set name [$flop getName]
  if {[dict exists $taken $name]} { continue }
  set members [list $flop]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $second_of $name]
  }
  set ends_on_receiver [dict exists $receivers [[lindex $members end] getName]]
  dict lappend units [dict get $domain_of $name] [concat [centre $flop] [list $members $ends_on_receiver]]
}

# Order within a strip
# The strip is mapped onto a square and the flops are taken in the order of a Hilbert curve
# over it, which starts at the south-west corner and ends at the south-east corner. Neighbours
# on the chain are then mostly neighbours in the layout, and so share a clock leaf, which keeps
# hold buffers off the shift paths.
proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc strip_order {items size} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1e-3)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1e-3)}]
  set keyed {}
  foreach item $items {
    set x [expr {min($size - 1, int(($size * ([lindex $item 0] - $x0)) / $width))}]
    set y [expr {min($size - 1, int(($size * ([lindex $item 1] - $y0)) / $height))}]
    lappend keyed [list [hilbert_index $size $x $y] [lindex $item 0] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

set chains {}
set core_units [lsort -real -index 0 [dict get $units clk_core]]
set count [llength $core_units]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_core}]
  set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
  lappend chains [strip_order [lrange $core_units $first $last] $scan_curve_size]
}
lappend chains [strip_order [dict get $units clk_reg] $scan_curve_size]

# A chain that would end on a receiver takes its last other unit to the end instead
set stitched {}
foreach chain $chains {
  if {[lindex $chain end 3]} {
    for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
      if {![lindex $chain $position 3]} { break }
    }
    if {$position < 0} {
      error "scan stitch: every unit of a chain ends on a crossing receiver"
    }
    set unit [lindex $chain $position]
    set chain [concat [lreplace $chain $position $position] [list $unit]]
  }
  set members {}
  foreach unit $chain { set members [concat $members [lindex $unit 2]] }
  lappend stitched $members
}

# Wiring
set tie_cells {}
set report [open $::env(RESULTS)/scan_chains.txt w]
set index 0
foreach members $stitched {
  set scan_in [$block findNet "scan_in\[$index\]"]
  set scan_out [$block findNet "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no net for scan_in\[$index\] or scan_out\[$index\]"
  }
  set previous $scan_in
  foreach flop $members {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    set previous [$qn getNet]
  }

  # The port was tied low until now
  foreach iterm [$scan_out getITerms] {
    lappend tie_cells [$iterm getInst]
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  set last_box [[lindex $members end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED

  set clock [dict get $domain_of [[lindex $members 0] getName]]
  puts $report "chain $index clock $clock length [llength $members]"
  foreach flop $members { puts $report "  [$flop getName]" }
  puts "scan stitch: chain $index on $clock, [llength $members] flops"
  incr index
}
close $report

foreach tie [lsort -unique $tie_cells] {
  set used 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $tie }
}
