# Tool commands
#
# Every command of the simulator, synthesis, place-and-route and
# equivalence tools is named here and nowhere else.

SIM ?= poppy sim
VERILATE ?= poppy verilate
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

THREADS ?= 4
