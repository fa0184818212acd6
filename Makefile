include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all FORCE

BUILD     := build
SLICE_DIR := $(BUILD)/slice

# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS       := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LEFS   := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# LVT first, then RVT and SLVT. The macros have typical views only, which serve both corners.
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SLOW_CELLS := $(call corner_libs,SS)
LIBS_FAST_CELLS := $(call corner_libs,FF)
LIBS_SLOW       := $(LIBS_SLOW_CELLS) $(MACRO_LIBS)
LIBS_FAST       := $(LIBS_FAST_CELLS) $(MACRO_LIBS)

# Weak cells as the platform bars them, flip-flops without a scan twin, and scan flops, which come in after
# the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* SDF* DHL* DLL*

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SLOW LIBS_FAST DONT_USE

# RTL
# The package goes first, since other files import it.
RTL_FILES := rtl/pktbuf_ecc_pkg.sv $(filter-out rtl/pktbuf_ecc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL_FILES := $(addprefix rtl/,pktbuf_ecc_pkg.sv pktbuf_slice.sv pktbuf_bank_arbiter.sv \
  pktbuf_write_queue.sv pktbuf_read_queue.sv pktbuf_bank.sv pktbuf_ecc_encode.sv pktbuf_ecc_correct.sv \
  pktbuf_sram_256x128.sv pktbuf_sram_256x64.sv pktbuf_clock_gate.sv)
SLICE_SDC := constraints/pktbuf_slice.sdc

# SLICE OUTLINE
SLICE_WIDTH  := 389.988
SLICE_HEIGHT := 112.32

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. The stamp holds the inputs' sums
# and is rewritten only when they differ. Usage: $(call stage_sum,STAMP,FILES,WORDS).
define stage_sum
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(strip $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

# SLICE SYNTHESIS
SLICE_NETLIST := $(SLICE_DIR)/synth.v
.PHONY: synth-slice
synth-slice: $(SLICE_NETLIST)

$(eval $(call stage_sum,$(SLICE_DIR)/synth.sum,$(SLICE_RTL_FILES) $(SLICE_SDC) $(SYNTH_SCRIPT),$(LIBS_SLOW) $(DONT_USE)))

$(SLICE_DIR)/rtl.f: $(SLICE_DIR)/synth.sum
	printf '%s\n' $(SLICE_RTL_FILES) > $@

$(SLICE_NETLIST): $(SLICE_DIR)/synth.sum $(SLICE_DIR)/rtl.f
	@mkdir -p $(SLICE_DIR)/reports/synth $(SLICE_DIR)/logs
	SIGNOFF_MODE=layout $(SYNTH_RUN) top=pktbuf_slice files=$(SLICE_DIR)/rtl.f sdc=$(SLICE_SDC) \
	  lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" libs="$(LIBS_SLOW)" dont_use="$(DONT_USE)" \
	  out=$@ reports=$(SLICE_DIR)/reports/synth > $(SLICE_DIR)/logs/synth.log 2>&1
	grep -E "^Cells|cells|Chip area" $(SLICE_DIR)/reports/synth/results.rpt | head -5

# SLICE LAYOUT STAGES
SLICE_FLOW := flow/slice
COMMON_TCL := $(wildcard flow/common/*.tcl)
slice_env  := RESULTS=$(SLICE_DIR) NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) SIGNOFF_MODE=layout \
  SLICE_WIDTH=$(SLICE_WIDTH) SLICE_HEIGHT=$(SLICE_HEIGHT)
slice_pnr   = @mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports; \
  $(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/logs/$(1).log $(SLICE_FLOW)/$(1).tcl > /dev/null \
  || { tail -20 $(SLICE_DIR)/logs/$(1).log; exit 1; }; grep -h "^FIGURE" $(SLICE_DIR)/logs/$(1).log || true

.PHONY: floorplan-slice place-slice abstract-slice picture-slice
floorplan-slice: $(SLICE_DIR)/1_floorplan.odb
place-slice: $(SLICE_DIR)/3_place.odb picture-slice
picture-slice: $(SLICE_DIR)/3_place.png

$(eval $(call stage_sum,$(SLICE_DIR)/floorplan.sum,$(SLICE_NETLIST) $(SLICE_SDC) $(addprefix $(SLICE_FLOW)/,floorplan.tcl power_grid.tcl pins.tcl) $(COMMON_TCL),$(SLICE_WIDTH) $(SLICE_HEIGHT)))
$(SLICE_DIR)/1_floorplan.odb $(SLICE_DIR)/1_floorplan.def &: $(SLICE_DIR)/floorplan.sum
	$(call slice_pnr,floorplan)

$(eval $(call stage_sum,$(SLICE_DIR)/global_place.sum,$(SLICE_DIR)/1_floorplan.def $(SLICE_SDC) $(SLICE_FLOW)/global_place.tcl $(COMMON_TCL)))
$(SLICE_DIR)/2_global_place.odb $(SLICE_DIR)/2_global_place.def &: $(SLICE_DIR)/global_place.sum
	$(call slice_pnr,global_place)

$(eval $(call stage_sum,$(SLICE_DIR)/place.sum,$(SLICE_DIR)/2_global_place.def $(SLICE_SDC) $(SLICE_FLOW)/place.tcl $(COMMON_TCL)))
$(SLICE_DIR)/3_place.odb $(SLICE_DIR)/3_place.def &: $(SLICE_DIR)/place.sum
	$(call slice_pnr,place)

SLICE_PLACED_DEF := $(SLICE_DIR)/3_place.def

$(SLICE_DIR)/3_place.png: $(SLICE_DIR)/3_place.def $(SLICE_FLOW)/picture.tcl
	DEF=$< IMAGE=$@ $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/picture.log $(SLICE_FLOW)/picture.tcl > /dev/null

# SLICE ABSTRACT
SLICE_ABSTRACT_DIR := $(SLICE_DIR)/abstract
SLICE_LEF          := $(SLICE_ABSTRACT_DIR)/pktbuf_slice.lef
SLICE_LIB_SLOW     := $(SLICE_ABSTRACT_DIR)/pktbuf_slice_slow.lib
SLICE_LIB_FAST     := $(SLICE_ABSTRACT_DIR)/pktbuf_slice_fast.lib
abstract-slice: $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)

$(eval $(call stage_sum,$(SLICE_DIR)/abstract.sum,$(SLICE_DIR)/3_place.def $(SLICE_SDC) $(SLICE_FLOW)/abstract.tcl $(SLICE_FLOW)/timing_view.tcl $(COMMON_TCL)))
$(SLICE_LEF): $(SLICE_DIR)/abstract.sum
	$(call slice_pnr,abstract)
$(SLICE_LIB_SLOW): $(SLICE_DIR)/abstract.sum
	@mkdir -p $(SLICE_ABSTRACT_DIR) $(SLICE_DIR)/logs
	CORNER=slow SDC_NO_DRIVERS=1 $(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/logs/timing_view_slow.log $(SLICE_FLOW)/timing_view.tcl > /dev/null
$(SLICE_LIB_FAST): $(SLICE_DIR)/abstract.sum
	@mkdir -p $(SLICE_ABSTRACT_DIR) $(SLICE_DIR)/logs
	CORNER=fast SDC_NO_DRIVERS=1 $(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/logs/timing_view_fast.log $(SLICE_FLOW)/timing_view.tcl > /dev/null

# SLICE EARLY SIGN-OFF
.PHONY: early-slice ci
early-slice: $(SLICE_PLACED_DEF)
	$(SIGNOFF) run signoff/pktbuf_slice.toml --early $(SLICE_PLACED_DEF) --out $(BUILD)/signoff/pktbuf_slice.early

# OTHER LEVELS AND MODELS
-include flow/top/rules.mk
-include model/model.mk

all: abstract-slice place-slice

# Other levels add their own prerequisites to ci.
ci: place-slice abstract-slice early-slice
