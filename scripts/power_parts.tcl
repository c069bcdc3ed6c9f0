# Power of each bank by pin group, and of each flop's clock pin, on a sign-off run's power inputs
# Environment: RECORD (the sign-off folder), LIBS, PARTS and FLOPS (the two tables written), THREADS
set record $::env(RECORD)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Design, parasitics and activity of the sign-off power session
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $record/layout/final.odb

set spef $record/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $record/power/ports.sdc
# The activity file fills the array ::so::activity and sets every pin from it
namespace eval ::so {}
source $record/activity/activity.tcl

set scene [sta::cmd_scene]

proc activity_name {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}

proc port_of {pin} {
  if {![regexp {/([A-Za-z_0-9]+)(\[[0-9]+\])?$} [get_full_name $pin] -> port]} {
    error "power parts: no port name in [get_full_name $pin]"
  }
  return $port
}

# A part is switched off by a density of zero. The duty stays, because the when conditions of
# other pins' internal power read it.
proc silence {pins} {
  foreach pin $pins {
    set name [activity_name $pin]
    if {![info exists ::so::activity($name)]} {
      error "power parts: $name has no activity in the sign-off run"
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
  }
}

proc restore {pins} {
  foreach pin $pins {
    sta::set_power_pin_activity $pin {*}$::so::activity([activity_name $pin])
  }
}

# Banks
set banks {}
set flops {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {$cell eq "fakeram7_256x256"} {
    lappend banks $inst
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    lappend flops $inst
  }
}
if {[llength $banks] != 9} {
  error "power parts: [llength $banks] banks found, 9 expected"
}
puts "banks [llength $banks], flops [llength $flops]"

set groups {clk wd_in addr_in ce_in we_in rd_out}
set group_pins [dict create]
foreach group $groups {
  dict set group_pins $group {}
}
foreach bank $banks {
  foreach pin [get_pins -of_objects $bank] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set port [port_of $pin]
    if {![dict exists $group_pins $port]} {
      error "power parts: bank pin [get_full_name $pin] is in no group"
    }
    dict lappend group_pins $port $pin
  }
}

set parts [open $::env(PARTS) w]
puts $parts "bank\tsilenced\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

proc write_banks {file banks silenced scene} {
  foreach bank $banks {
    set name [string map {\\ {}} [get_full_name $bank]]
    puts $file [join [list $name $silenced {*}[sta::instance_power $bank $scene]] \t]
  }
}

write_banks $parts $banks none $scene
foreach group $groups {
  set pins [dict get $group_pins $group]
  silence $pins
  write_banks $parts $banks $group $scene
  restore $pins
  puts "bank group $group: [llength $pins] pins"
}
write_banks $parts $banks restored $scene
close $parts

# Flop clock pins
# With every other pin of a flop at zero density, its internal power is that of its clock pin.
set others {}
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[port_of $pin] ne "CLK"} {
      lappend others $pin
    }
  }
}
silence $others

set table [open $::env(FLOPS) w]
puts $table "instance\tcell\tclock_pin_internal_w"
foreach flop $flops {
  set power [sta::instance_power $flop $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $flop]] [get_property $flop ref_name] [lindex $power 0]] \t]
}
close $table
puts "flop pins silenced [llength $others]"
puts "POWER PARTS DONE"
