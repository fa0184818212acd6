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

# SIMULATION
SIM     := poppy
SIM_RUN := $(SIM) sim

# EQUIVALENCE
EQUIV := eqcheck

# SIGN-OFF AND PICTURES
SIGNOFF      := signoff
OPENROAD_RUN := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
