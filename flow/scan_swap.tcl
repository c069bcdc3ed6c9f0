# Scan flops in place of plain ones
# The kit's SDFHx<n> matches DFFHQNx<n> but for its extra SE and SI pins, and odb refuses a
# master swap when the pin count differs. Each flop is therefore rebuilt under its own name
# with the same D, CLK and QN nets. SI stays open until the chains are stitched after global
# placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set plain_flops {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_\w+$} $master_name]} {
    lappend plain_flops $inst
  } elseif {[$inst isCore] && [[$inst getMaster] isSequential] && ![regexp {^(SDFH|ICG)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if {[llength $refused] > 0} {
  error "scan swap: flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}

foreach inst $plain_flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $plain_flops] flops now scan flops"
