# Speed grade at 1.2 GHz: release 1.1's outline and pins, SLVT in repair

# Outline and pins, written from release 1.1's placed DEF
source $::env(GRADE_PINS)

# Repair may take SLVT where LVT cannot close a path
set repair_flavours {L SL}

# Fill of the SLVT rows' implant beside the LVT fill
foreach cell $fill_cells {
  lappend fill_cells [string map {_L _SL} $cell]
}
