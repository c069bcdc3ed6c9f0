# Low-power build at 1.0 GHz: release 1.1's outline and pins, a clock gate in front of every bank

# Outline and pins, written from release 1.1's placed DEF
source $::env(GRADE_PINS)

# Bank clock gates
# Each bank's clock comes from the gate in its wrapper, which drives the bank's own clock buffer
# beside the pin. The tree step hangs the gate's clock pin bank_gate_stages buffers above the
# nearest leaf buffer of the register tree. Where release 1.2 hangs the buffer, two stages up, the
# gate's delay took the bank lead at FF to -3.0 to 6.2 ps, and hold repair put buffers on 105 SRAM
# inputs against 26. One stage earlier leaves 25.
set bank_gates 1
set bank_gate_stages 3
