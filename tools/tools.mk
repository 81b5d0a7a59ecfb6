# SYNTHESIS
SYNTH_THREADS := 8
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS := 8
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# SIMULATION
SIM_SEED ?= 1
SIM = poppy sim --seed $(SIM_SEED)
SIM_VERILATE = poppy verilate --threads 4

# EQUIVALENCE
EQUIV = eqcheck --threads 4 --config
