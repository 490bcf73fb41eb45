THREADS ?= 8
SYNTH_EFFORT ?= medium

SYNTH = gatesyn --run-record $(1).record.json tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit -log $(1).log
SIM = poppy
EQUIV = eqcheck
