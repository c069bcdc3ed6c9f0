# Compact derivative: revision A1's function in the slot of the next chip
# The settings of flow/settings.tcl stand, with the low-power build's bank gates and revision A0's
# spare array. Only the outline, the bank places and the pins are the derivative's own
# (flow/compact_floorplan.tcl).

# Slot: at most 80% of release 1.1's 65,143.6 um2, within 270.2 x 193.0 um, at W:H 1.4. The die is
# the largest on the outline grid that fits, so the starting utilization follows from it.
set slot_width 270.2
set slot_height 193.0
set slot_area 52114.0

# The 97 pins of a descriptor bus take 13.8 um at three M4 tracks; at the product's 0.192 um they
# would need 18.4 um of the middle band's 16.4 um of rows.
set descriptor_pin_pitch 0.144

# Mouths of the north tier's pin edges: cell density held below the placer's target there
# (flow/compact_floorplan.tcl). At the target of 0.45 the first global route overflowed on 51 gcell
# edges at the corner of bank 1,0's pin edge, where the band meets the channel's mouth; with row 1's
# crossing capped, 6 single-track edges were left, beside the other north pin edges (run record).
set crossing_density 30
set crossing_reach 10.0
# The caps steer global placement only. Once it ends they are removed, since legalization and its
# checks count a capped area as blocked and it holds taps and end caps.
if {[info commands ::compact_global_placement] eq "" && [info commands global_placement] ne ""} {
  rename global_placement ::compact_global_placement
  proc ::global_placement {args} {
    ::compact_global_placement {*}$args
    set block [ord::get_db_block]
    set removed 0
    foreach blockage [$block getBlockages] {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
    puts "compact: $removed density caps removed after global placement"
  }
}

# Bank clock gates, as in the low-power build (flow/lowpower.tcl)
set bank_gates 1
set bank_gate_stages 3

# Spare cells, as in revision A0 (flow/revision_a0.tcl)
set spare_bin 30.0
