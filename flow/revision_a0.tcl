# Revision A0: the low-power build with a spare-cell array
source flow/lowpower.tcl

# Spare cells
# A 30 um bin keeps every logic cell within about 21 um of a cluster (flow/spares.tcl).
set spare_bin 30.0
