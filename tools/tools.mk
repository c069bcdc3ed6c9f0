# Tool names; every other make include refers to these variables
SYNTH ?= gatesyn
PNR ?= laypnr
SIM4 ?= poppy
EQUIV ?= eqcheck
