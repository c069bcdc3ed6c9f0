# The untimed-end check of the layout stages on a copy of a placed checkpoint with one real
# untimed end: a logic register's data pin cut from its driver. The spare flops' tied pins are
# not untimed ends, and this shows that the check still fails where one is.
source flow/settings.tcl
read_db $::env(ODB)
foreach lib $slow_libs { read_liberty $lib }
read_sdc $::env(SDC)
source $rc_script
source flow/timing_checks.tcl
stage_checks {placement}

# Clean checkpoint first
check_untimed_ends $::env(WORK)/clean.unconstrained $::env(WORK)/clean.rpt
puts "untimed ends: clean checkpoint passes"

# One logic register cut from its data
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![string match SDFH* [[$inst getMaster] getName]]} { continue }
  if {[string match u_sketch.* $name]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "untimed ends: no logic register to cut"
}
set data [$victim findITerm D]
$data disconnect
$data connect [odb::dbNet_create $block untimed_end_probe]
puts "untimed ends: [$victim getName]/D cut from its driver"

if {[catch {check_untimed_ends $::env(WORK)/bad.unconstrained $::env(WORK)/bad.rpt} message]} {
  puts "untimed ends: the cut copy fails as it must: $message"
  exit 0
}
puts "untimed ends: the cut copy passed, so the check cannot see an untimed end"
exit 1
