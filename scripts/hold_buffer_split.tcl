# Hold buffers of a layout by the pin that they protect, and the banks' clock lead at FF
# Environment: LAYOUT (checkpoint), SPEF (its parasitics), REPORT (output), KIT_DIR
source flow/settings.tcl
foreach lib [corner_libs FF {L SL}] { read_liberty $lib }
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/cactus_hcd_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

# Hold buffers are the repair's "hold" instances; a chain of them is followed to the pins at
# its end, and the chain is counted under the kind of pin that it protects.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc chain_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      set ends [concat $ends [chain_ends [[$inst findITerm Y] getNet]]]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master eq "fakeram7_256x256"} { return sram_input }
  if {[string match SDFH* $master] && $pin eq "SI"} { return shift_link }
  if {[string match SDFH* $master] && $pin eq "D"} { return functional_d }
  if {[string match SDFH* $master] && $pin eq "SE"} { return scan_enable }
  if {[string match ICG* $master]} { return clock_gate }
  return other_logic
}

set kinds {sram_input shift_link functional_d scan_enable clock_gate other_logic mixed}
foreach kind $kinds {
  set buffers($kind) 0
  set area($kind) 0.0
  set ends($kind) {}
}
set dbu [$block getDefUnits]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} { continue }
  incr total
  # The first buffer of a chain stands behind a driver that is no hold buffer
  set kinds_seen {}
  foreach iterm [chain_ends [[$inst findITerm Y] getNet]] {
    lappend kinds_seen [pin_kind $iterm]
    set end_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set kind [pin_kind $iterm]
    lappend ends($kind) $end_pin
  }
  set kinds_seen [lsort -unique $kinds_seen]
  set kind [expr {[llength $kinds_seen] == 1 ? [lindex $kinds_seen 0] : "mixed"}]
  incr buffers($kind)
  set master [$inst getMaster]
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set out [open $::env(REPORT) w]
puts $out "hold buffers: $total"
puts $out [format "%-14s %8s %10s %8s %14s" kind buffers "area um2" pins "worst FF hold"]
foreach kind $kinds {
  set pins [lsort -unique $ends($kind)]
  set worst ""
  if {[llength $pins] > 0} {
    set worst 1e9
    foreach pin $pins {
      set slack [get_property [get_pins $pin] slack_min]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    set worst [format %.1f $worst]
  }
  puts $out [format "%-14s %8d %10.2f %8d %14s" $kind $buffers($kind) $area($kind) [llength $pins] $worst]
}

# Bank clock lead
# The lead is the mean clock arrival of the flops that launch into a bank's inputs, less the
# bank's own clock arrival, both at FF.
puts $out ""
puts $out [format "%-36s %10s %12s %12s %8s" bank "clk (ps)" "launch min" "launch mean" lead]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} { continue }
  set name [$inst getName]
  set bank_arrival [get_property [get_pins $name/clk] arrival_min_rise]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set arrivals {}
  foreach flop [get_fanin -to $inputs -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $flop]/CLK]
    if {[llength $clock_pin] == 0} { continue }
    set arrival [get_property $clock_pin arrival_min_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} {
    error "hold split: no launching flops found for $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts $out [format "%-36s %10.1f %12.1f %12.1f %8.1f" $name $bank_arrival $earliest $mean [expr {$mean - $bank_arrival}]]
}
close $out
puts "hold split: written to $::env(REPORT)"
