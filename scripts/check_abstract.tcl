# Abstract of the block read back with the seven-layer technology LEF
set tech_lef $::env(TECH_LEF)
set abstract $::env(ABSTRACT_LEF)
set layout_def $::env(LAYOUT_DEF)
set failures {}

read_lef $tech_lef
read_lef $abstract
set master [[ord::get_db] findMaster cactus_hcd]
if {$master eq "NULL"} {
  puts "check_abstract: FAIL, no cactus_hcd in $abstract"
  exit 1
}

# Layers the kit no longer has
set lef_file [open $abstract]
set lef_text [read $lef_file]
close $lef_file
foreach layer {M8 M9 V7 V8 Pad} {
  if {[regexp "LAYER $layer\\s*;" $lef_text]} { lappend failures "shape on $layer" }
}

# Outline and pins against the layout
set def_file [open $layout_def]
set in_pins 0
set layout_pins {}
while {[gets $def_file line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_width [expr {$x1 - $x0}]
    set die_height [expr {$y1 - $y0}]
  } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {$in_pins && [regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) } $line -> name]} {
    lappend layout_pins [string map {\\ ""} $name]
  }
}
close $def_file
if {![info exists die_width] || [llength $layout_pins] == 0} {
  puts "check_abstract: FAIL, cannot read the outline or pins of $layout_def"
  exit 1
}

set lef_units [[ord::get_db_tech] getLefUnits]
set width [expr {double([$master getWidth]) / $lef_units}]
set height [expr {double([$master getHeight]) / $lef_units}]
set layout_width [expr {double($die_width) / $def_units}]
set layout_height [expr {double($die_height) / $def_units}]
if {abs($width - $layout_width) > 0.001 || abs($height - $layout_height) > 0.001} {
  lappend failures "size $width x $height against the layout's $layout_width x $layout_height"
}

set abstract_pins {}
set empty_pins {}
foreach mterm [$master getMTerms] {
  lappend abstract_pins [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
  if {$shapes == 0} { lappend empty_pins [$mterm getName] }
}
foreach name $layout_pins {
  if {$name ni $abstract_pins} { lappend failures "pin $name missing" }
}
foreach name $abstract_pins {
  if {$name ni $layout_pins} { lappend failures "pin $name not in the layout" }
}
if {[llength $empty_pins]} { lappend failures "pins without shapes: [lrange $empty_pins 0 4]" }
set obstructions [llength [$master getObstructions]]
if {$obstructions == 0} { lappend failures "no obstructions" }

# Every shape inside the outline
set boundary_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend boundary_shapes "pin [$mterm getName]" $box }
  }
}
foreach box [$master getObstructions] { lappend boundary_shapes obstruction $box }
set outside 0
foreach {owner box} $boundary_shapes {
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
    incr outside
    if {$outside <= 10} {
      set layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
      lappend failures [format "%s on %s reaches outside the die: %.3f %.3f %.3f %.3f" $owner $layer \
        [expr {double([$box xMin]) / $lef_units}] [expr {double([$box yMin]) / $lef_units}] \
        [expr {double([$box xMax]) / $lef_units}] [expr {double([$box yMax]) / $lef_units}]]
    }
  }
}
if {$outside > 10} { lappend failures "[expr {$outside - 10}] more shapes reach outside the die" }

puts [format "check_abstract: %s %.3f x %.3f um, %d pins, %d obstructions" \
  [$master getName] $width $height [llength $abstract_pins] $obstructions]
if {[llength $failures]} {
  foreach failure $failures { puts "check_abstract: FAIL, $failure" }
  exit 1
}
puts "check_abstract: PASS"
