# Abstract, netlist and integration constraints of the routed block
source flow/settings.tcl
set results $::env(RESULTS)
set views $::env(VIEWS)
set source $::env(VIEW_SOURCE)
set_thread_count $::env(THREADS)

foreach lib $slow_libs { read_liberty $lib }
read_db $results/$source.odb

# Abstract
# Every layer that the block uses is blocked over the whole die, so the top routes across it
# only on layers that the block leaves free (none of M1 to M7 today).
write_abstract_lef -bloat_occupied_layers $views/cactus_hcd.lef

# Netlist without physical-only cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $views/cactus_hcd.v

# Integration constraints, one file a mode
# Read before the tree counts as built, so the port budgets are written against the clock
# itself and not against a register inside the block.
set_mode func
read_sdc $::env(FUNC_SDC)
write_sdc -no_timestamp $views/cactus_hcd_func.sdc

set_mode shift
read_sdc $::env(SHIFT_SDC)
write_sdc -no_timestamp $views/cactus_hcd_shift.sdc
