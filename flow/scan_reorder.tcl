# Scan chains reordered by clock leaf
# The chains were stitched by location before the tree existed, so neighbours on a chain often
# hang on different leaf nets, and the skew between leaves made most shift links fail hold.
# Each chain keeps its flops, but they are taken leaf by leaf: the leaves in the order in which
# the chain first reaches them, and the flops of one leaf in their order along the chain. Only
# the links between leaves are then exposed to skew. The last unit of a chain stays last, so
# no chain ends on a crossing receiver, and a flop whose QN feeds the next flop's D stays in
# front of it, which keeps each synchronizer's second stage right behind its first.
set block [ord::get_db_block]

# Chains as the placement stitched them
set chains {}
set listing [open $results/scan_chains.txt]
foreach line [split [read $listing] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
    lappend chains [list $index $clock $length {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan reorder: no flop $name in the layout" }
    lset chains end 3 [concat [lindex $chains end 3] [list $inst]]
  } elseif {[string trim $line] ne ""} {
    error "scan reorder: unparsed line in the chain listing: $line"
  }
}
close $listing

# True when the flop's QN reaches the next flop's D through buffers and inverters alone
proc drives_data_of {flop next} {
  set frontier [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach net $frontier {
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {$load eq $next && [[$iterm getMTerm] getName] eq "D"} { return 1 }
        if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          lappend following [[$load findITerm Y] getNet]
        }
      }
    }
    set frontier $following
  }
  return 0
}

proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} { error "scan reorder: [$flop getName] has no clock" }
  return [$net getName]
}

proc count_leaf_changes {members} {
  set changes 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    if {[leaf_of [lindex $members $i]] ne [leaf_of [lindex $members [expr {$i - 1}]]]} { incr changes }
  }
  return $changes
}

set report [open $results/scan_chains_cts.txt w]
set before_total 0
set after_total 0
foreach chain $chains {
  lassign $chain index clock length members
  if {[llength $members] != $length} {
    error "scan reorder: chain $index lists [llength $members] flops, not $length"
  }

  # Units
  set units {}
  set unit [list [lindex $members 0]]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set flop [lindex $members $i]
    if {[drives_data_of [lindex $unit end] $flop]} {
      lappend unit $flop
    } else {
      lappend units $unit
      set unit [list $flop]
    }
  }
  lappend units $unit

  # Leaves in the order of first reach, the last unit aside
  set last_unit [lindex $units end]
  set order {}
  set groups [dict create]
  foreach unit [lrange $units 0 end-1] {
    set leaf [leaf_of [lindex $unit 0]]
    if {![dict exists $groups $leaf]} { lappend order $leaf }
    dict lappend groups $leaf $unit
  }
  set reordered {}
  foreach leaf $order {
    foreach unit [dict get $groups $leaf] { set reordered [concat $reordered $unit] }
  }
  set reordered [concat $reordered $last_unit]

  # Wiring
  # A scan-in net that the repair buffered is left to its buffers; only SI pins move.
  set previous [[lindex $members 0] findITerm SI]
  set previous [$previous getNet]
  foreach flop $reordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set before [count_leaf_changes $members]
  set after [count_leaf_changes $reordered]
  incr before_total $before
  incr after_total $after
  puts "scan reorder: chain $index, [llength $reordered] flops, links between leaves $before before, $after after"
  puts $report "chain $index clock $clock length [llength $reordered]"
  foreach flop $reordered { puts $report "  [$flop getName]" }
}
close $report
puts "scan reorder: links between leaves $before_total before, $after_total after"

# Buffers left without loads by the moved SI pins
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} { continue }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
puts "scan reorder: $removed buffers without loads removed"
