# THREADS
THREADS := 8

# SYNTHESIS
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN    := $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR     := laypnr
PNR_RUN := $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_OPTIONS := tools/pnr_options.tcl
export PNR_OPTIONS
ECO_OPTIONS := tools/eco_options.tcl
export ECO_OPTIONS

# SIMULATION
SIM     := poppy
SIM_RUN := $(SIM) sim
# Bench runs beside the layout stages take two cores, for building and for running.
SIM_BENCH_RUN := $(SIM_RUN) --threads 2 --build-threads 2

# EQUIVALENCE
EQUIV := eqcheck

# SIGN-OFF AND PICTURES
SIGNOFF      := signoff
OPENROAD_RUN := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
