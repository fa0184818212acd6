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
LIBS_TYPICAL    := $(call corner_libs,TT) $(MACRO_LIBS)

# Weak cells as the platform bars them, flip-flops without a scan twin, and scan flops, which come in after
# the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* SDF* DHL* DLL*

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SLOW LIBS_FAST LIBS_TYPICAL DONT_USE

# RTL
# The package goes first, since other files import it.
RTL_FILES := rtl/pktbuf_config_pkg.sv rtl/pktbuf_ecc_pkg.sv $(filter-out rtl/pktbuf_config_pkg.sv rtl/pktbuf_ecc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL_FILES := $(addprefix rtl/,pktbuf_config_pkg.sv pktbuf_ecc_pkg.sv pktbuf_slice.sv pktbuf_bank_arbiter.sv \
  pktbuf_write_queue.sv pktbuf_read_queue.sv pktbuf_bank.sv pktbuf_ecc_encode.sv pktbuf_ecc_correct.sv \
  pktbuf_sram_256x128.sv pktbuf_sram_256x64.sv pktbuf_clock_gate.sv)
SLICE_SDC := constraints/pktbuf_slice.sdc

# SLICE OUTLINE
SLICE_WIDTH  := 389.988
SLICE_HEIGHT := 114.48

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
# The netlist writer, the extraction and the hand-off's SDC writer serve single steps, so editing them must not redo
# the layout stages.
EXTRACT_TCL := flow/common/extract.tcl
COMMON_TCL := $(filter-out flow/common/write_netlist.tcl flow/common/mode_sdc.tcl $(EXTRACT_TCL),$(wildcard flow/common/*.tcl))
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

# SLICE CLOCK TREE, ROUTING AND FINISH
.PHONY: cts-slice route-slice eco-slice finish-slice gds-slice
cts-slice: $(SLICE_DIR)/4_cts.odb
route-slice: $(SLICE_DIR)/5_route.odb
eco-slice: $(SLICE_DIR)/5_eco.odb
finish-slice: $(SLICE_DIR)/6_final.odb

SLICE_STAGE_TCL := $(addprefix $(SLICE_FLOW)/,corners.tcl clock_report.tcl) $(PNR_OPTIONS)

$(eval $(call stage_sum,$(SLICE_DIR)/cts.sum,$(SLICE_DIR)/3_place.def $(SLICE_SDC) $(SLICE_FLOW)/cts.tcl $(SLICE_STAGE_TCL) $(COMMON_TCL)))
$(SLICE_DIR)/4_cts.odb $(SLICE_DIR)/4_cts.def &: $(SLICE_DIR)/cts.sum
	$(call slice_pnr,cts)

$(eval $(call stage_sum,$(SLICE_DIR)/route.sum,$(SLICE_DIR)/4_cts.def $(SLICE_SDC) $(SLICE_FLOW)/route.tcl $(SLICE_STAGE_TCL) $(COMMON_TCL)))
$(SLICE_DIR)/5_route.odb $(SLICE_DIR)/5_route.def &: $(SLICE_DIR)/route.sum
	$(call slice_pnr,route)

# Repair on the extracted wires of the routed database, with an incremental route.
$(eval $(call stage_sum,$(SLICE_DIR)/eco.sum,$(SLICE_DIR)/5_route.def $(SLICE_SDC) $(SLICE_FLOW)/eco.tcl $(SLICE_STAGE_TCL) $(COMMON_TCL)))
$(SLICE_DIR)/5_eco.odb $(SLICE_DIR)/5_eco.def &: $(SLICE_DIR)/eco.sum
	$(call slice_pnr,eco)

$(eval $(call stage_sum,$(SLICE_DIR)/finish.sum,$(SLICE_DIR)/5_eco.def $(SLICE_SDC) $(SLICE_FLOW)/finish.tcl checks/flow_figures.tcl $(SLICE_STAGE_TCL) $(COMMON_TCL)))
$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.spef &: $(SLICE_DIR)/finish.sum
	$(call slice_pnr,finish)

SLICE_FINAL_DEF := $(SLICE_DIR)/6_final.def

# SLICE GDS
# The cells' GDS replaces their LEF views. The SRAMs have no GDS in the kit and stay empty cells.
PYTHON_EXE ?= python3
SLICE_GDS  := $(SLICE_DIR)/pktbuf_slice.gds
CELL_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds-slice: $(SLICE_GDS)

$(SLICE_GDS): $(SLICE_FINAL_DEF) flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py --def $< --top pktbuf_slice --out $@ \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/gds.log; exit 1; }
	tail -3 $(SLICE_DIR)/logs/gds.log

# SLICE ABSTRACT
# The LEF and the timing views come from the routed database, one corner a session.
SLICE_ABSTRACT_DIR := $(SLICE_DIR)/abstract
SLICE_LEF          := $(SLICE_ABSTRACT_DIR)/pktbuf_slice.lef
SLICE_LIB_SLOW     := $(SLICE_ABSTRACT_DIR)/pktbuf_slice_slow.lib
SLICE_LIB_FAST     := $(SLICE_ABSTRACT_DIR)/pktbuf_slice_fast.lib
SLICE_LIB_TYPICAL  := $(SLICE_ABSTRACT_DIR)/pktbuf_slice_typical.lib
abstract-slice: $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(SLICE_LIB_TYPICAL)

$(eval $(call stage_sum,$(SLICE_DIR)/abstract.sum,$(SLICE_FINAL_DEF) $(SLICE_SDC) $(SLICE_FLOW)/abstract.tcl $(SLICE_FLOW)/timing_view.tcl $(SLICE_FLOW)/clock_report.tcl $(COMMON_TCL)))
$(SLICE_LEF): $(SLICE_DIR)/abstract.sum
	$(call slice_pnr,abstract)

slice_view = @mkdir -p $(SLICE_ABSTRACT_DIR) $(SLICE_DIR)/logs; \
  CORNER=$(1) SDC_NO_DRIVERS=1 $(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/logs/timing_view_$(1).log \
  $(SLICE_FLOW)/timing_view.tcl > /dev/null || { tail -20 $(SLICE_DIR)/logs/timing_view_$(1).log; exit 1; }; \
  grep -h "^FIGURE" $(SLICE_DIR)/logs/timing_view_$(1).log || true
$(SLICE_LIB_SLOW): $(SLICE_DIR)/abstract.sum
	$(call slice_view,slow)
$(SLICE_LIB_FAST): $(SLICE_DIR)/abstract.sum
	$(call slice_view,fast)
$(SLICE_LIB_TYPICAL): $(SLICE_DIR)/abstract.sum
	$(call slice_view,typical)

# SLICE EARLY SIGN-OFF
.PHONY: early-slice ci
early-slice: $(SLICE_PLACED_DEF)
	$(SIGNOFF) run signoff/pktbuf_slice.toml --early $(SLICE_PLACED_DEF) --out $(BUILD)/signoff/pktbuf_slice.early

# OTHER LEVELS AND MODELS
# Each level adds the logs that flow-gate reads.
FLOW_GATE_LOGS := $(SLICE_DIR)/logs
-include flow/top/rules.mk
-include model/model.mk
-include eco/eco.mk
include checks/checks.mk
include tools/equiv.mk
include eco/bench_b0.mk
include flow/handoff/rules.mk

all: flow-slice flow-top

# SIGN-OFF
# Both levels from the committed files to GDS, the whole sign-off of each level, and our own checks on the final
# layouts. The slice's sign-off runs beside the top's layout stages, and the top's after both, since its levels and
# power checks read the slice's report. A level is not run again while its inputs keep the content that its last
# run read and that run's report says PASS or OPEN. Every step runs, and the target fails if any of them failed.
# SIGNOFF_RECORD=--record renews runs/signoff.csv, and runs again a level whose last run did not record.
.PHONY: signoff signoff-levels signoff-slice signoff-top final-checks
# The slice's sign-off shares the machine with the top's layout stages, which take $(THREADS) cores.
SIGNOFF_RECORD      ?=
SIGNOFF_CORES_SLICE ?= 7
SIGNOFF_CORES_TOP   ?= $(shell nproc)
SIGNOFF_LEVELS      := pktbuf_slice pktbuf
FINAL_CHECKS        := check-scan-slice check-scan-top equiv-slice equiv-top flat-timing targets top-drop summed-drop flow-gate

signoff:
	@$(MAKE) --no-print-directory -j 2 signoff-levels
	@status=0; \
	$(MAKE) --no-print-directory -k final-checks TARGETS_FUNCTION_REPORT=$(BUILD)/signoff/pktbuf/report.json || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  grep -qsE '"verdict": *"(PASS|OPEN)"' $(BUILD)/signoff/$$level/report.json \
	  || { echo "$$level: the sign-off failed or left no report"; status=1; }; \
	done; \
	exit $$status

final-checks: $(FINAL_CHECKS)

# LEVEL ORDER
# A failed sign-off does not stop the other level's, and the verdicts are read at the end. A failed layout stage
# stops everything.
.PHONY: signoff-slice-built signoff-top-built
signoff-levels: signoff-top-built

signoff-slice-built: flow-slice
	-@$(MAKE) --no-print-directory signoff-slice

signoff-top-built: flow-top signoff-slice-built
	-@$(MAKE) --no-print-directory signoff-top

# LEVEL INPUTS
# Usage: $(call signoff_sum,NAME,FILE,OPTIONS). The content of every file that the level's configuration names,
# with its design's RTL and bench, its own pending rows, the reports of the levels below it and the version of the
# sign-off command.
signoff_sum = python3 checks/signoff_inputs.py signoff/$(1).toml $(3) > $(2) && $(SIGNOFF) --version >> $(2)

# A level's last run stands only while its report says PASS or OPEN and, when a record is asked for, it recorded.
signoff_current = $(and $(shell grep -lsE '"verdict": *"(PASS|OPEN)"' $(BUILD)/signoff/$(1)/report.json),\
  $(if $(SIGNOFF_RECORD),$(wildcard $(BUILD)/signoff/$(1)/recorded),yes))

# Usage: $(call signoff_level,NAME,CORES). The sum is taken under make -n as well, so that make -n shows which
# levels would run. Sign-off empties the level's folder when it starts, inputs.sum with it. After the run the sum is
# taken again and must agree with what the new report says its run read.
define signoff_level
$(BUILD)/signoff/$(1).sum: FORCE
	+@mkdir -p $$(@D)
	+@$$(call signoff_sum,$(1),$$@.new)
	+@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi

$(BUILD)/signoff/$(1)/inputs.sum: $(BUILD)/signoff/$(1).sum $(if $(call signoff_current,$(1)),,FORCE)
	@rm -f $$@ $$(@D)/recorded
	$$(SIGNOFF) run signoff/$(1).toml -j $(2) $$(SIGNOFF_RECORD)
	@$$(call signoff_sum,$(1),$$<,--check-report)
	@cp $$< $$@
	$(if $(SIGNOFF_RECORD),@touch $$(@D)/recorded)
endef

$(eval $(call signoff_level,pktbuf_slice,$(SIGNOFF_CORES_SLICE)))
$(eval $(call signoff_level,pktbuf,$(SIGNOFF_CORES_TOP)))

signoff_verdict = echo "$(1): SIGNOFF $$(sed -n 's/.*"verdict": *"\([A-Z]*\)".*/\1/p' $(BUILD)/signoff/$(1)/report.json)"

signoff-slice: $(BUILD)/signoff/pktbuf_slice/inputs.sum
	@$(call signoff_verdict,pktbuf_slice)

signoff-top: $(BUILD)/signoff/pktbuf/inputs.sum
	@$(call signoff_verdict,pktbuf)

# CONTINUOUS INTEGRATION
# .ci/run calls these one by one. The function checks run the testbench and its mutants at each level;
# the flow steps build each level to GDS; flow-gate holds the flow's reports to the pending list.
.PHONY: function-slice function-top flow-slice flow-top flow-gate
function-slice:
	$(SIGNOFF) run signoff/pktbuf_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/pktbuf_slice.function
function-top:
	$(SIGNOFF) run signoff/pktbuf.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/pktbuf.function

flow-slice: gds-slice abstract-slice
flow-top: gds-top report-top

flow-gate:
	python3 checks/flow_gate.py --pending signoff/pending $(FLOW_GATE_LOGS)

# A finish log with a hold miss and two router violations, and a floorplan log with supply vias at an SRAM's pin
# edge, must fail the gate on each.
.PHONY: flow-gate-bad
flow-gate-bad:
	@if python3 checks/flow_gate.py --pending signoff/pending tests/cases/flow_gate_bad/slice/logs \
	  > $(BUILD)/flow_gate_bad.log; then echo "GATE FAIL flow_gate_bad: the bad log passed"; exit 1; fi
	@grep -q "final_hold_wns_fast_ps = -3" $(BUILD)/flow_gate_bad.log
	@grep -q "router_violations = 2" $(BUILD)/flow_gate_bad.log
	@grep -q "sram_pin_edge_vias = 33" $(BUILD)/flow_gate_bad.log
	@echo "flow_gate_bad: the bad logs fail on the hold miss, the router violations and the vias at the pin edge, as they should"

# The run multicast on a reference count unit that takes its update sources in turn, so that a waiting release
# can go before a waiting raise, must fail on its raises and releases of one handle in one cycle.
OLD_REFCOUNT_DIR   := $(BUILD)/old_refcount
OLD_REFCOUNT_PATCH := tests/cases/refcount_in_turn/pktbuf_refcount.patch

.PHONY: bench-old-refcount
bench-old-refcount: $(OLD_REFCOUNT_PATCH)
	@rm -rf $(OLD_REFCOUNT_DIR)
	@mkdir -p $(OLD_REFCOUNT_DIR)
	@cp -r rtl $(OLD_REFCOUNT_DIR)/rtl
	@$(call apply_bench_patches,$(OLD_REFCOUNT_DIR),$(OLD_REFCOUNT_PATCH))
	@printf '%s\n' $(patsubst rtl/%,$(OLD_REFCOUNT_DIR)/rtl/%,$(RTL_FILES) $(wildcard rtl/models/*.sv)) > $(OLD_REFCOUNT_DIR)/bench.f
	@cat tb/bench.f >> $(OLD_REFCOUNT_DIR)/bench.f
	@if $(call bench_runs,$(OLD_REFCOUNT_DIR)/bench.f,$(OLD_REFCOUNT_DIR)/runs,+test=multicast); then \
	  echo "BENCH CHECK FAIL bench_old_refcount: multicast passed on the old reference count unit"; exit 1; fi
	@grep -q "^BENCH FAIL .*first at cycle [0-9]*: after raises and releases of one handle in one cycle" \
	  $(OLD_REFCOUNT_DIR)/runs/test-multicast.log \
	  || { echo "BENCH CHECK FAIL bench_old_refcount: multicast failed first on something else"; exit 1; }
	@echo "bench_old_refcount: multicast fails on the old reference count unit, first on the one-cycle raises and releases, as it should"

# Each run added for a fault at the top's pins must fail on the RTL with that fault's mend alone taken back
# (tests/cases/port_faults), and first on the rule that the fault breaks.
PORT_FAULTS_DIR := $(BUILD)/port_faults
PORT_FAULTS     := credit_edge reset_held_updates free_behind_read apb_reset_abandon apb_reset_short_pulse \
  apb_reset_release

.PHONY: bench-before-mends
bench-before-mends: $(foreach fault,$(PORT_FAULTS),tests/cases/port_faults/$(fault).patch)
	@status=0; for fault in $(PORT_FAULTS); do \
	  dir=$(PORT_FAULTS_DIR)/$$fault; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $$dir -i $(CURDIR)/tests/cases/port_faults/$$fault.patch \
	    > $$dir/patch.log 2>&1 && ! grep -qiE 'offset|fuzz' $$dir/patch.log \
	    || { cat $$dir/patch.log; echo "BENCH CHECK FAIL bench_before_mends: $$fault.patch does not apply exactly to rtl/"; exit 1; }; \
	  { printf '%s\n' $(patsubst rtl/%,$$dir/rtl/%,$(RTL_FILES) $(wildcard rtl/models/*.sv)); cat tb/bench.f; } > $$dir/bench.f; \
	  case $$fault in \
	    credit_edge) rule="rd0 line sent without an egress credit";; \
	    reset_held_updates) rule="reset_held_updates: updates of a handle not published since the reset must free nothing";; \
	    free_behind_read) rule="free_behind_read: FREE_PAGES reads";; \
	    apb_reset_abandon) rule="APB reset alone: read of";; \
	    apb_reset_short_pulse) rule="Resets: following an apb_presetn pulse";; \
	    apb_reset_release) rule="APB reset alone: the read of ID waiting in reset must get pready by edge 21 after apb_presetn rises";; \
	  esac; \
	  if $(call bench_runs,$$dir/bench.f,$$dir/runs,+test=$$fault) > /dev/null; then \
	    echo "BENCH CHECK FAIL bench_before_mends: $$fault passed without its mend"; status=1; \
	  elif grep -q "^BENCH FAIL .*first at cycle [0-9]*: $$rule" $$dir/runs/test-$$fault.log; then \
	    echo "bench_before_mends: $$fault fails without its mend, first on: $$rule"; \
	  else \
	    echo "BENCH CHECK FAIL bench_before_mends: $$fault failed first on something else"; \
	    grep -h "^BENCH FAIL" $$dir/runs/test-$$fault.log; status=1; \
	  fi; \
	done; exit $$status

# Each surviving mutant of the top's sign-off that the bench now catches must fail its run on a copy of the RTL
# with that mutation alone, and first on the check written for it. The other patches in tests/cases/mutants are
# survivors that the pins cannot show (runs/top_mutants.rst).
MUTANTS_DIR    := $(BUILD)/mutants
CAUGHT_MUTANTS := wr_engine0_credit_slice

.PHONY: bench-mutants
bench-mutants: $(foreach mutant,$(CAUGHT_MUTANTS),tests/cases/mutants/$(mutant).patch)
	@status=0; for mutant in $(CAUGHT_MUTANTS); do \
	  dir=$(MUTANTS_DIR)/$$mutant; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $$dir -i $(CURDIR)/tests/cases/mutants/$$mutant.patch \
	    > $$dir/patch.log 2>&1 && ! grep -qiE 'offset|fuzz' $$dir/patch.log \
	    || { cat $$dir/patch.log; echo "BENCH CHECK FAIL bench_mutants: $$mutant.patch does not apply exactly to rtl/"; exit 1; }; \
	  { printf '%s\n' $(patsubst rtl/%,$$dir/rtl/%,$(RTL_FILES) $(wildcard rtl/models/*.sv)); cat tb/bench.f; } > $$dir/bench.f; \
	  case $$mutant in \
	    wr_engine0_credit_slice) run=contention; rule="room of one slice: wr0 took the lines";; \
	  esac; \
	  if $(call bench_runs,$$dir/bench.f,$$dir/runs,+test=$$run) > /dev/null; then \
	    echo "BENCH CHECK FAIL bench_mutants: $$run passed with $$mutant"; status=1; \
	  elif grep -q "^BENCH FAIL .*first at cycle [0-9]*: $$rule" $$dir/runs/test-$$run.log; then \
	    echo "bench_mutants: $$run fails with $$mutant, first on: $$rule"; \
	  else \
	    echo "BENCH CHECK FAIL bench_mutants: $$run failed with $$mutant first on something else"; \
	    grep -h "^BENCH FAIL" $$dir/runs/test-$$run.log; status=1; \
	  fi; \
	done; exit $$status

# A copy of the routed slice with a port left without its delay, an exception on a port that does not exist, a
# net without wires, a tap cell without its ground and two overlapping macros must fail the gate on each.
FIGURES_BAD_DIR := $(BUILD)/checks/flow_figures_bad/slice

.PHONY: flow-figures-bad
flow-figures-bad: $(SLICE_DIR)/6_final.odb tests/cases/flow_figures_bad/damage.tcl checks/flow_figures.tcl
	@mkdir -p $(FIGURES_BAD_DIR)/logs $(FIGURES_BAD_DIR)/reports
	@$(slice_env) REPORTS=$(FIGURES_BAD_DIR)/reports $(PNR_RUN) -log $(FIGURES_BAD_DIR)/logs/finish.log \
	  tests/cases/flow_figures_bad/damage.tcl > /dev/null || { tail -5 $(FIGURES_BAD_DIR)/logs/finish.log; exit 1; }
	@if python3 checks/flow_gate.py --pending signoff/pending $(FIGURES_BAD_DIR)/logs > $(FIGURES_BAD_DIR)/gate.log; then \
	  echo "GATE FAIL flow_figures_bad: the damaged slice passed"; exit 1; fi
	@grep "^GATE FAIL" $(FIGURES_BAD_DIR)/gate.log | grep -v "printed no final"
	@for item in "unconstrained_endpoints = " "unrouted_nets = 1" "unconnected_supply_pins = 1" "illegal_macros = 2" \
	  "constraint matches nothing: .*no_such_port"; do \
	  grep -q "^GATE FAIL pktbuf_slice: .*$$item" $(FIGURES_BAD_DIR)/gate.log \
	  || { echo "GATE FAIL flow_figures_bad: nothing caught for $$item"; exit 1; }; done
	@echo "flow_figures_bad: the damaged slice fails the gate on each of its five faults, as it should"
