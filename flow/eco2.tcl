# Functional ECO 2 in metal on revision A0's routed database, from A0's spare cells
source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Corners
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner {L SL}] { read_liberty -corner $corner $lib }
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_script
source flow/timing_checks.tcl
set block [ord::get_db_block]

proc report_corner_slacks {label report_file} {
  set report [open $report_file a]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%-9s %s setup %8.2f  tns %9.2f  hold %8.2f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $report
}

# Connections and place of every pin of a net, to find the nets whose wires must go
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]:$master@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

proc find_iterm {block name} {
  set cut [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$cut < 0 || $inst eq "NULL"} { error "eco2: no instance for the pin $name" }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} { error "eco2: no pin $name" }
  return $iterm
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco2: A0 has no net $name" }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Length and layers of a net's wire
proc wire_summary {block net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {0.0 -} }
  set layers {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && ![$shape isVia]} { dict set layers [$layer getName] 1 }
  }
  list [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}] [join [lsort [dict keys $layers]] ,]
}

# Patch
set kinds {
  inv INVx2_ASAP7_75t_L buf BUFx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L xnor2 XNOR2x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set taps {}
set load_checks {}
set gates {}
set moves {}
set lines {}
foreach path $::env(ECO_PATCH) {
  set handle [open $path]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    lappend lines [list $path $number $line]
  }
  close $handle
}
foreach entry $lines {
  lassign $entry path number line
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    tap {
      if {[llength $words] != 4 || [lindex $words 3] ni {+ -}} { error "eco2: $path:$number: $line" }
      lappend taps [lrange $words 1 end]
    }
    loads { lappend load_checks [lrange $words 1 end] }
    move {
      if {[llength $words] != 4} { error "eco2: $path:$number: $line" }
      lappend moves [lrange $words 1 end]
    }
    gate {
      lassign $words - kind label
      if {![dict exists $kinds $kind] || [dict exists $gates $label]} { error "eco2: $path:$number: $line" }
      set pins {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^(\w+)=(\S+)$} $word -> pin net]} { error "eco2: $path:$number: $word" }
        dict set pins $pin $net
      }
      # A spare flop hangs on the clk_core tree and sits in its strip's chain. CLK moves it to
      # another clock's net, and SI moves it into the chain of that clock's flops after the flop
      # that drives the net given.
      if {$kind eq "flop" && ([lsort [dict keys [dict remove $pins CLK SI]]] ne {D QN})} {
        error "eco2: $path:$number: a spare flop takes D and QN, and CLK and SI"
      }
      dict set gates $label [dict create kind $kind pins $pins patch [lsearch -exact $::env(ECO_PATCH) $path]]
    }
    default { error "eco2: $path:$number: $line" }
  }
}

# Taps
# Each tap walks up from its net through buffers and inverters until it meets the named pin.
foreach tap $taps {
  lassign $tap name pin polarity
  set anchor [find_iterm $block $pin]
  set net [find_net $block $name]
  set inversions 0
  while {[$anchor getNet] ne $net} {
    set driver [net_driver $net]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![regexp {^(INV|BUF|HB)} $master]} { error "eco2: tap $name does not come from $pin" }
    if {[string match INV* $master]} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {($inversions % 2 == 1) != ($polarity eq "-")} {
    error "eco2: tap $name has $inversions inversions from $pin"
  }
}

# Nets of the patch: A0's own, or new
set new_nets {}
dict for {label gate} $gates {
  dict for {pin name} [dict get $gate pins] {
    if {[$block findNet $name] eq "NULL"} { dict set new_nets $name {} }
  }
}
foreach move $moves {
  lassign $move pin from to
  if {[$block findNet $to] eq "NULL" && ![dict exists $new_nets $to]} { error "eco2: move to an unknown net $to" }
}

# Free spares, whose inputs are all on their cluster's tie net and whose output is open
proc tie_net {net} {
  set driver [net_driver $net]
  expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}
proc spare_free {inst kind} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin in {CLK SE SI QN}} { continue }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![tie_net $net]} {
      return 0
    }
  }
  return 1
}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} { continue }
  if {![dict exists $kinds $kind] || [[$inst getMaster] getName] ne [dict get $kinds $kind]} { continue }
  if {[spare_free $inst $kind]} { dict lappend free $kind $inst }
}

# Fixed points of each gate: the driver of each input's net, and the A0 loads moved onto its
# output net; its links: the patch gates that drive its inputs or load its output
proc output_pin {gate} { expr {[dict get $gate kind] eq "flop" ? "QN" : "Y"} }
set moved_onto {}
foreach move $moves {
  lassign $move pin from to
  dict lappend moved_onto $to [[find_iterm $block $pin] getInst]
}
set fixed {}
set links {}
dict for {label gate} $gates {
  set points {}
  set neighbours {}
  dict for {pin name} [dict get $gate pins] {
    if {[dict get $gate kind] eq "flop" && $pin in {CLK SI}} { continue }
    set output [expr {$pin eq [output_pin $gate]}]
    set net [$block findNet $name]
    if {!$output && $net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} { error "eco2: A0's net $name has no driver" }
      lappend points [inst_centre [$driver getInst]]
    }
    if {$output && [dict exists $moved_onto $name]} {
      foreach inst [dict get $moved_onto $name] { lappend points [inst_centre $inst] }
    }
    dict for {other other_gate} $gates {
      if {$other eq $label} { continue }
      dict for {other_pin other_name} [dict get $other_gate pins] {
        if {$other_name ne $name} { continue }
        if {$output != ($other_pin eq [output_pin $other_gate])} { lappend neighbours $other }
      }
    }
  }
  dict set fixed $label $points
  dict set links $label $neighbours
}

# Mapping
# A gate's place is the mean of its fixed points and of its neighbours' places, found in a few
# rounds for gates that sit between other new gates. The gate with the nearest free spare of its
# kind is mapped first, and the others are placed again with it.
set mapped {}
proc estimate_places {} {
  global gates fixed links mapped
  set places {}
  for {set round 0} {$round < 8} {incr round} {
    dict for {label gate} $gates {
      if {[dict exists $mapped $label]} {
        dict set places $label [inst_centre [dict get $mapped $label]]
        continue
      }
      set points [dict get $fixed $label]
      foreach other [dict get $links $label] {
        if {[dict exists $places $other]} { lappend points [dict get $places $other] }
      }
      if {[llength $points] == 0} { continue }
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set places $label [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  return $places
}
# The patches are mapped one after another, so that a later one leaves an earlier one's spares
while {[dict size $mapped] < [dict size $gates]} {
  set places [estimate_places]
  set best {}
  set patch [tcl::mathfunc::min {*}[lmap label [dict keys [dict remove $gates {*}[dict keys $mapped]]] { dict get $gates $label patch }]]
  dict for {label gate} $gates {
    if {[dict exists $mapped $label] || ![dict exists $places $label] || [dict get $gate patch] != $patch} { continue }
    lassign [dict get $places $label] x y
    set kind [dict get $gate kind]
    if {![dict exists $free $kind]} { continue }
    foreach inst [dict get $free $kind] {
      lassign [inst_centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $label $inst $x $y] }
    }
  }
  if {$best eq ""} { error "eco2: no free spare for [dict keys [dict remove $gates {*}[dict keys $mapped]]]" }
  lassign $best distance label inst
  dict set mapped $label $inst
  set kind [dict get $gates $label kind]
  set remaining [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  dict set free $kind $remaining
  dict set detour $label [expr {$distance / [$block getDbUnitsPerMicron]}]
}

# Timing of the ECO paths
# Paths through each moved load and out of each spare that the patch uses, setup at SS and hold
# at FF. Before the patch the spares' outputs are open, so those rows start empty.
proc eco_slack {delay corner args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  expr {$worst eq "" ? "-" : [format %.1f $worst]}
}
proc eco_path_slacks {} {
  global moves gates mapped
  set slacks {}
  foreach move $moves {
    set pin [get_pins [lindex $move 0]]
    dict set slacks "move [lindex $move 0]" [list [eco_slack max SS -through $pin] [eco_slack min FF -through $pin]]
  }
  dict for {label gate} $gates {
    set inst [dict get $mapped $label]
    set output [output_pin $gate]
    set pin [get_pins [$inst getName]/$output]
    dict set slacks "$label [$inst getName]/$output" \
      [list [eco_slack max SS -through $pin] [eco_slack min FF -through $pin]]
    if {[dict get $gate kind] eq "flop"} {
      set pin [get_pins [$inst getName]/D]
      dict set slacks "$label [$inst getName]/D" [list [eco_slack max SS -to $pin] [eco_slack min FF -to $pin]]
    }
  }
  return $slacks
}

# Slack before, by our own extraction and by sign-off's where given
set report $results/7_eco.rpt
close [open $report w]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/7_eco_before.spef
foreach corner $corners { read_spef -corner $corner $results/7_eco_before.spef }
report_corner_slacks before $report
set slacks_before [eco_path_slacks]
if {$::env(ECO_PARASITICS) ne ""} {
  foreach corner $corners { read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef }
  report_corner_slacks sign-off $report
  set slacks_signoff [eco_path_slacks]
}

# State before the patch
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set nets_before [net_signatures $block]
# Every shape of the wires near the patch, and length and extent of all others, to find the
# nets of A0 that the router moves
proc wire_prints {block region} {
  lassign $region rx0 ry0 rx1 ry1
  set prints {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set box [$wire getBBox]
    set print [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMax] >= $rx0 && [$box xMin] <= $rx1 && [$box yMax] >= $ry0 && [$box yMin] <= $ry1} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        lappend print [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    dict set prints [$net getName] $print
  }
  return $prints
}
set region {}
foreach inst [concat [dict values $mapped] [lmap move $moves { [find_iterm $block [lindex $move 0]] getInst }]] {
  set box [$inst getBBox]
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$region eq ""} { set region [list $x $y $x $y] }
    set region [list [expr {min([lindex $region 0], $x)}] [expr {min([lindex $region 1], $y)}] \
      [expr {max([lindex $region 2], $x)}] [expr {max([lindex $region 3], $y)}]]
  }
}
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set region [list [expr {[lindex $region 0] - $reach}] [expr {[lindex $region 1] - $reach}] \
  [expr {[lindex $region 2] + $reach}] [expr {[lindex $region 3] + $reach}]]
set wires_before [wire_prints $block $region]

# Connect the spares
# A spare, its tie net and a spare flop's output net are dont-touch, which bars edits of their
# pins, so the marks are lifted while they are wired and set again after. A spare flop keeps its
# own output net, which carries its place in the scan chain.
# The global routes of the changed nets keep to M2 to M5, so that the masks above can stay
set_routing_layers -signal M2-M5
global_route -start_incremental
set nets {}
dict for {label gate} $gates {
  if {[dict get $gate kind] ne "flop"} { continue }
  set name [dict get $gate pins QN]
  if {![dict exists $new_nets $name]} { error "eco2: the output of $label must be a new net" }
  dict set nets $name [[[dict get $mapped $label] findITerm QN] getNet]
}
dict for {name -} $new_nets {
  if {![dict exists $nets $name]} { dict set nets $name [odb::dbNet_create $block $name] }
}
proc patch_net {name} {
  global nets block
  expr {[dict exists $nets $name] ? [dict get $nets $name] : [find_net $block $name]}
}
proc rewire {iterm net} {
  set old [$iterm getNet]
  set marked {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend marked $touched
    }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach touched $marked { $touched setDoNotTouch 1 }
}
# The chain closes over a spare flop that leaves it: the loads of its output, which are the
# next scan input, take its scan input's net
set chain_moves {}
proc splice_chain {inst target} {
  global block chain_moves
  set output [[$inst findITerm QN] getNet]
  set input [[$inst findITerm SI] getNet]
  if {[llength [$output getBTerms]] > 0} { error "eco2: [$inst getName] ends a chain at a port" }
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { rewire $iterm $input }
  }
  set driver [net_driver $target]
  if {$driver eq "NULL"} { error "eco2: the scan input net [$target getName] has no driver" }
  lappend chain_moves [list [$inst getName] [[$driver getInst] getName]]
}
dict for {label gate} $gates {
  set inst [dict get $mapped $label]
  $inst setDoNotTouch 0
  dict for {pin name} [dict get $gate pins] {
    if {[dict get $gate kind] eq "flop" && $pin eq "QN"} { continue }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
    if {$pin eq "SI"} { splice_chain $inst [patch_net $name] }
    rewire $iterm [patch_net $name]
  }
  $inst setDoNotTouch 1
}
foreach move $moves {
  lassign $move pin from to
  set iterm [find_iterm $block $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} { error "eco2: $pin is not on $from" }
  rewire $iterm [patch_net $to]
}

# Checks of the patched netlist
foreach check $load_checks {
  set net [find_net $block [lindex $check 0]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  set wanted [lmap pin [lrange $check 1 end] { set iterm [find_iterm $block $pin]; string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  if {[lsort $loads] ne [lsort $wanted]} { error "eco2: [lindex $check 0] has the loads $loads" }
}
dict for {name net} $nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} { error "eco2: net $name has $drivers drivers and $loads loads" }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} { error "eco2: cell $name was added" }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $cells_before $name]} {
    error "eco2: cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} { error "eco2: cells were removed" }

# Reroute the changed nets
# The detailed router keeps A0's top layer, because a lower one would route every net with wire
# above it anew, so a changed net can still rise above its M2 to M5 guides where those are full.
# Blockages on M6 and M7 were tried against that and made the router move some 2,000 of A0's nets.
set nets_after [net_signatures $block]
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_after $name]} { continue }
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} { continue }
  lappend changed $name
}
set layers_before {}
foreach name $changed {
  dict set layers_before $name [lindex [wire_summary $block [$block findNet $name]] 1]
}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations -output_drc $results/7_eco_drc.rpt

# A0 nets that the router moved to make way
set wires_after [wire_prints $block $region]
set moved_nets {}
dict for {name print} $wires_before {
  if {$name ni $changed && (![dict exists $wires_after $name] || [dict get $wires_after $name] ne $print)} {
    lappend moved_nets $name
  }
}

write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v

# Scan chains, with the spare flops that moved to another chain
set listing [open $::env(CHAINS_IN)]
set order {}
foreach line [split [string trimright [read $listing]] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> number clock length]} {
    lappend order $number
    dict set chain_clocks $number $clock
    dict set chain_members $number {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chain_members $number $name
  } else {
    error "eco2: unparsed line in $::env(CHAINS_IN): $line"
  }
}
close $listing
foreach move $chain_moves {
  lassign $move name ahead
  set found 0
  foreach number $order {
    set members [dict get $chain_members $number]
    set at [lsearch -exact $members $name]
    if {$at >= 0} { dict set chain_members $number [lreplace $members $at $at]; incr found }
  }
  foreach number $order {
    set members [dict get $chain_members $number]
    set at [lsearch -exact $members $ahead]
    if {$at >= 0} { dict set chain_members $number [linsert $members [expr {$at + 1}] $name]; incr found }
  }
  if {$found != 2} { error "eco2: $name or $ahead is not in one chain of $::env(CHAINS_IN)" }
}
set listing [open $results/scan_chains_cts.txt w]
foreach number $order {
  set members [dict get $chain_members $number]
  puts $listing "chain $number clock [dict get $chain_clocks $number] length [llength $members]"
  foreach name $members { puts $listing "  $name" }
}
close $listing

# Extracted timing after the ECO
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/7_eco.spef
foreach corner $corners { read_spef -corner $corner $results/7_eco.spef }
report_corner_slacks after $report
set slacks_after [eco_path_slacks]

# Report
set out [open $report a]
puts $out "\nSpares used"
set listing [open $results/7_eco_spares.txt w]
dict for {label gate} $gates {
  set inst [dict get $mapped $label]
  lassign [inst_centre $inst] x y
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  puts $listing "[dict get $gate kind] $label [$inst getName]"
  puts $out [format "  %-6s %-24s %-22s cluster %s at %7.2f %7.2f  %5.1f um from its pins" [dict get $gate kind] $label \
    [$inst getName] $cluster [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$y / [$block getDbUnitsPerMicron]}] \
    [dict get $detour $label]]
}
close $listing
puts $out "\nNets changed ([llength $changed])"
set total 0.0
foreach name [lsort $changed] {
  set net [$block findNet $name]
  lassign [wire_summary $block $net] length layers
  set total [expr {$total + $length}]
  set state [expr {[dict exists $nets_before $name] ? "A0 [dict get $layers_before $name]" : "new"}]
  puts $out [format "  %-40s %8.2f um  %-16s from %s" $name $length $layers $state]
}
puts $out [format "  total %.2f um" $total]
puts $out "\nA0 nets that the router moved to make way ([llength $moved_nets])"
foreach name [lsort $moved_nets] {
  lassign [wire_summary $block [$block findNet $name]] length layers
  puts $out [format "  %-40s %8.2f um  %s" $name $length $layers]
}
puts $out "\nECO paths, slack in ps: setup at SS, hold at FF (before by our extraction, then sign-off's, then after)"
dict for {path after} $slacks_after {
  set before [expr {[dict exists $slacks_before $path] ? [dict get $slacks_before $path] : {- -}}]
  set signoff [expr {[info exists slacks_signoff] && [dict exists $slacks_signoff $path] ? [dict get $slacks_signoff $path] : {- -}}]
  puts $out [format "  %-62s setup %7s %7s %7s  hold %7s %7s %7s" $path [lindex $before 0] [lindex $signoff 0] \
    [lindex $after 0] [lindex $before 1] [lindex $signoff 1] [lindex $after 1]]
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_untimed_ends $results/7_eco.unconstrained $report

# The ECO paths must meet setup and hold
dict for {path after} $slacks_after {
  foreach slack $after {
    if {$slack ne "-" && $slack < 0} { error "eco2: $path misses by $slack ps" }
  }
}

stage_checks {placement power_grid routed route_violations}
