# B0 COPIES
# Revision B0 is the A0 RTL with the ECO patches applied to a copy. A patch that needs an offset or fuzz to
# apply fails, so the patches always describe the A0 RTL exactly.
B0_DIR               := $(BUILD)/b0
B0_ARBITRATION_PATCH := eco/b0_slice_arbitration.patch
B0_GUARD_PATCH       := eco/b0_release_guard.patch
B0_PATCHES           := $(B0_ARBITRATION_PATCH) $(B0_GUARD_PATCH)
A0_SOURCES           := $(wildcard rtl/*.sv rtl/models/*.sv)
A0_MODELS            := $(wildcard rtl/models/*.sv)

# Usage: $(call apply_patches,DIR,PATCHES) puts the patched copy in DIR/rtl.
apply_patches = rm -rf $(1)/rtl && mkdir -p $(1) && cp -r rtl $(1)/rtl && : > $(1)/patch.log && \
  for patch in $(2); do \
    patch -p1 -d $(1) --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- < $$patch >> $(1)/patch.log 2>&1 \
      && ! grep -qiE 'offset|fuzz' $(1)/patch.log \
      || { cat $(1)/patch.log; echo "$$patch does not apply exactly to rtl/"; exit 1; }; \
  done && touch $(1)/rtl/.patched

# Usage: $(call b0_copy,DIR,PATCHES) gives DIR/rtl and its source lists: rtl.f and slice_rtl.f for synthesis,
# bench.f with the macro models and the testbench for the simulator. The copy is made again when the A0 sources,
# the patches or their list change.
define b0_copy
$(call stage_sum,$(1)/patches.sum,$(A0_SOURCES) $(2),$(2))
$(1)/rtl/.patched: $(1)/patches.sum
	@$$(call apply_patches,$(1),$(2))
	@echo "patched copy: $(1)/rtl ($(2))"

$(1)/rtl.f: $(1)/rtl/.patched
	printf '%s\n' $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES)) > $$@

$(1)/slice_rtl.f: $(1)/rtl/.patched
	printf '%s\n' $(patsubst rtl/%,$(1)/rtl/%,$(SLICE_RTL_FILES)) > $$@

$(1)/bench.f: $(1)/rtl/.patched tb/bench.f
	printf '%s\n' $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES) $(A0_MODELS)) > $$@
	cat tb/bench.f >> $$@
endef

B0_COPIES := $(B0_DIR) $(B0_DIR)/arbitration $(B0_DIR)/guard

$(eval $(call b0_copy,$(B0_DIR),$(B0_PATCHES)))
$(eval $(call b0_copy,$(B0_DIR)/arbitration,$(B0_ARBITRATION_PATCH)))
$(eval $(call b0_copy,$(B0_DIR)/guard,$(B0_GUARD_PATCH)))

.PHONY: b0-rtl b0-compile b0-bench b0-cells
b0-rtl: $(B0_DIR)/rtl.f $(B0_DIR)/slice_rtl.f $(B0_DIR)/bench.f

# Every copy, each ECO alone and both together, compiles with the testbench.
b0-compile: $(addsuffix /bench.f,$(B0_COPIES))
	@for list in $^; do \
	  $(SIM_RUN) -f $$list --top pktbuf_tb --lint-only > $${list%.f}_compile.log 2>&1 \
	    && echo "compiles: $$list" || { tail -20 $${list%.f}_compile.log; exit 1; }; \
	done

# A0 TESTBENCH ON THE B0 RTL
# One run with the simulator, for example make b0-bench B0_TEST=contention. The whole bench runs under sign-off
# (signoff/pktbuf_b0.toml).
B0_TEST      ?= workload
B0_PLUSARGS  ?=
B0_BENCH_LOG := $(B0_DIR)/bench_$(B0_TEST).log

b0-bench: $(B0_DIR)/bench.f
	@$(SIM_RUN) -f $< --top pktbuf_tb --threads 2 +test=$(B0_TEST) $(B0_PLUSARGS) > $(B0_BENCH_LOG) 2>&1; status=$$?; \
	  tail -3 $(B0_BENCH_LOG); [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(B0_BENCH_LOG)

# CELL COUNTS
# Each changed module is synthesized alone from the A0 and from the B0 sources, on two threads, and the table
# gives the cells and registers that B0 adds.
B0_CELLS_DIR := $(B0_DIR)/cells

# Usage: $(call module_cells,REVISION,SOURCE_DIR,STAMP,MODULE,FILES,CLOCK_PORT,PERIOD_PS)
define module_cells
$(B0_CELLS_DIR)/$(1)/$(4)/results.rpt: $(3) $(SYNTH_SCRIPT)
	@mkdir -p $$(@D)
	@printf '%s\n' $(addprefix $(2)/,$(5)) > $$(@D)/rtl.f
	@printf 'create_clock -name $(6) -period $(7) [get_ports $(6)]\n' > $$(@D)/clock.sdc
	@$(SYNTH_RUN) top=$(4) files=$$(@D)/rtl.f sdc=$$(@D)/clock.sdc lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  libs="$(LIBS_SLOW)" dont_use="$(DONT_USE)" threads=2 out=$$(@D)/synth.v reports=$$(@D) > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
endef

# Usage: $(call changed_module,MODULE,FILES,CLOCK_PORT,PERIOD_PS)
changed_module = $(eval $(call module_cells,a0,rtl,$(addprefix rtl/,$(2)),$(1),$(2),$(3),$(4))) \
  $(eval $(call module_cells,b0,$(B0_DIR)/rtl,$(B0_DIR)/rtl/.patched,$(1),$(2),$(3),$(4))) \
  $(eval B0_CELL_MODULES += $(1))

B0_CELL_MODULES :=
$(call changed_module,pktbuf_bank_arbiter,pktbuf_bank_arbiter.sv,clk,740.7)
$(call changed_module,pktbuf_refcount,pktbuf_refcount.sv pktbuf_skid.sv pktbuf_round_robin.sv pktbuf_first_one.sv \
  pktbuf_fifo.sv pktbuf_rf_128x64.sv,clk,740.7)
$(call changed_module,pktbuf_apb_core,pktbuf_apb_core.sv pktbuf_sync.sv,clk,740.7)
$(call changed_module,pktbuf_apb_regs,pktbuf_apb_regs.sv pktbuf_sync.sv,apb_pclk,5000)

b0-cells: $(foreach module,$(B0_CELL_MODULES),$(B0_CELLS_DIR)/a0/$(module)/results.rpt $(B0_CELLS_DIR)/b0/$(module)/results.rpt)
	@{ printf '%-22s %9s %9s %6s %9s %9s %9s %9s\n' module "A0 cells" "B0 cells" added "A0 flops" "B0 flops" \
	    "A0 um2" "B0 um2"; \
	  for module in $(B0_CELL_MODULES); do \
	    awk -v module=$$module 'FNR == 1 { file++ } $$1 == "cells" { cells[file] = $$2 } \
	      $$1 == "registers" { flops[file] = $$2 } $$1 == "area" { area[file] = $$2 } \
	      END { printf "%-22s %9d %9d %6d %9d %9d %9.2f %9.2f\n", module, cells[1], cells[2], cells[2] - cells[1], \
	        flops[1], flops[2], area[1], area[2] }' \
	      $(B0_CELLS_DIR)/a0/$$module/results.rpt $(B0_CELLS_DIR)/b0/$$module/results.rpt; \
	  done; } | tee $(B0_CELLS_DIR)/cells.txt

# B0 SLICE LAYOUT
# The ECO starts from a copy of the routed A0 slice. A0_SLICE_DIR may name another build of it, since the
# patch reads only its final database, DEF, netlist and parasitics.
A0_SLICE_DIR       ?= $(SLICE_DIR)
B0_SLICE_DIR       := $(B0_DIR)/slice
B0_SLICE_START     := $(B0_SLICE_DIR)/start
B0_SLICE_NETLIST   := $(B0_SLICE_DIR)/synth.v
B0_SLICE_PATCH     := $(B0_SLICE_DIR)/patch.tcl
B0_SLICE_FINAL_DEF := $(B0_SLICE_DIR)/6_final.def
B0_SLICE_GDS       := $(B0_SLICE_DIR)/pktbuf_slice.gds
B0_SLICE_ABSTRACT  := $(B0_SLICE_DIR)/abstract
ECO_TCL            := eco/place_route.tcl
b0_slice_env       := RESULTS=$(B0_SLICE_DIR) SDC_FILE=$(SLICE_SDC) SIGNOFF_MODE=layout
b0_slice_pnr        = @mkdir -p $(B0_SLICE_DIR)/logs $(B0_SLICE_DIR)/reports; \
  $(b0_slice_env) $(2) $(PNR_RUN) -log $(B0_SLICE_DIR)/logs/$(notdir $(basename $(1))).log $(1) > /dev/null \
  || { tail -20 $(B0_SLICE_DIR)/logs/$(notdir $(basename $(1))).log; exit 1; }; \
  grep -h "^FIGURE" $(B0_SLICE_DIR)/logs/$(notdir $(basename $(1))).log || true

.PHONY: b0-slice synth-b0-slice patch-b0-slice eco-b0-slice finish-b0-slice gds-b0-slice abstract-b0-slice
b0-slice: gds-b0-slice abstract-b0-slice $(B0_SLICE_START)/6_final.def
synth-b0-slice: $(B0_SLICE_NETLIST)
patch-b0-slice: $(B0_SLICE_PATCH)
eco-b0-slice: $(B0_SLICE_DIR)/5_eco.odb
finish-b0-slice: $(B0_SLICE_DIR)/6_final.odb
gds-b0-slice: $(B0_SLICE_GDS)

$(B0_SLICE_START)/6_final.%: $(A0_SLICE_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Synthesis of the B0 RTL, with the A0 slice's script and settings.
$(eval $(call stage_sum,$(B0_SLICE_DIR)/synth.sum,$(B0_DIR)/slice_rtl.f $(SLICE_SDC) $(SYNTH_SCRIPT),$(LIBS_SLOW) $(DONT_USE)))
$(B0_SLICE_NETLIST): $(B0_SLICE_DIR)/synth.sum $(B0_DIR)/rtl/.patched
	@mkdir -p $(B0_SLICE_DIR)/reports/synth $(B0_SLICE_DIR)/logs
	SIGNOFF_MODE=layout $(SYNTH_RUN) top=pktbuf_slice files=$(B0_DIR)/slice_rtl.f sdc=$(SLICE_SDC) \
	  lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" libs="$(LIBS_SLOW)" dont_use="$(DONT_USE)" threads=$(THREADS) \
	  out=$@ reports=$(B0_SLICE_DIR)/reports/synth > $(B0_SLICE_DIR)/logs/synth.log 2>&1
	grep -E "^cells|^registers" $(B0_SLICE_DIR)/reports/synth/results.rpt

# Functional patch: the changed registers' cones of the B0 netlist, written as database edits.
$(B0_SLICE_PATCH): $(B0_SLICE_START)/6_final.v $(B0_SLICE_NETLIST) eco/cone_patch.py
	@mkdir -p $(B0_SLICE_DIR)/reports
	python3 eco/cone_patch.py --old $(B0_SLICE_START)/6_final.v --new $(B0_SLICE_NETLIST) --prefix eco_b0 \
	  --tcl $@ --report $(B0_SLICE_DIR)/reports/patch.json

# Layout stages: the patch placed and routed, then the A0 slice's finish, GDS merge, abstract and views.
$(eval $(call stage_sum,$(B0_SLICE_DIR)/eco.sum,$(B0_SLICE_PATCH) $(B0_SLICE_START)/6_final.odb $(B0_SLICE_START)/6_final.spef $(SLICE_SDC) eco/slice_b0.tcl $(ECO_TCL) $(ECO_OPTIONS) $(SLICE_STAGE_TCL) $(COMMON_TCL)))
$(B0_SLICE_DIR)/5_eco.odb $(B0_SLICE_DIR)/5_eco.def &: $(B0_SLICE_DIR)/eco.sum
	$(call b0_slice_pnr,eco/slice_b0.tcl,ECO_START=$(B0_SLICE_START)/6_final.odb ECO_START_SPEF=$(B0_SLICE_START)/6_final.spef ECO_PATCH=$(B0_SLICE_PATCH))

$(eval $(call stage_sum,$(B0_SLICE_DIR)/finish.sum,$(B0_SLICE_DIR)/5_eco.def $(SLICE_SDC) $(SLICE_FLOW)/finish.tcl checks/flow_figures.tcl $(SLICE_STAGE_TCL) $(COMMON_TCL)))
$(B0_SLICE_DIR)/6_final.odb $(B0_SLICE_FINAL_DEF) $(B0_SLICE_DIR)/6_final.v $(B0_SLICE_DIR)/6_final.spef &: $(B0_SLICE_DIR)/finish.sum
	$(call b0_slice_pnr,$(SLICE_FLOW)/finish.tcl)

$(B0_SLICE_GDS): $(B0_SLICE_FINAL_DEF) flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py --def $< --top pktbuf_slice --out $@ \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  > $(B0_SLICE_DIR)/logs/gds.log 2>&1 || { tail -20 $(B0_SLICE_DIR)/logs/gds.log; exit 1; }
	tail -3 $(B0_SLICE_DIR)/logs/gds.log

abstract-b0-slice: $(B0_SLICE_ABSTRACT)/pktbuf_slice.lef $(foreach corner,slow fast typical,$(B0_SLICE_ABSTRACT)/pktbuf_slice_$(corner).lib)

$(B0_SLICE_ABSTRACT)/pktbuf_slice.lef: $(B0_SLICE_FINAL_DEF) $(SLICE_FLOW)/abstract.tcl
	$(call b0_slice_pnr,$(SLICE_FLOW)/abstract.tcl)

# One corner a session, as for A0.
$(B0_SLICE_ABSTRACT)/pktbuf_slice_%.lib: $(B0_SLICE_FINAL_DEF) $(SLICE_FLOW)/timing_view.tcl $(SLICE_FLOW)/clock_report.tcl
	@mkdir -p $(B0_SLICE_DIR)/logs
	@CORNER=$* SDC_NO_DRIVERS=1 $(b0_slice_env) $(PNR_RUN) -log $(B0_SLICE_DIR)/logs/timing_view_$*.log \
	  $(SLICE_FLOW)/timing_view.tcl > /dev/null || { tail -20 $(B0_SLICE_DIR)/logs/timing_view_$*.log; exit 1; }
	@grep -h "^FIGURE" $(B0_SLICE_DIR)/logs/timing_view_$*.log || true

# ECO BUDGET
# Cells added plus cells resized, at most 400, and cells moved, at most 2,000, from the frozen check of a B0 level's
# sign-off run. ECO_BUDGET_REPORT names the run's report.
ECO_BUDGET_SLICE ?= $(BUILD)/signoff/pktbuf_slice_b0.frozen/report.json
ECO_BUDGET_TOP   ?= $(BUILD)/signoff/pktbuf_b0.frozen/report.json

.PHONY: eco-budget-slice eco-budget-top eco-budget-bad
eco-budget-slice:
	python3 checks/eco_budget.py $(ECO_BUDGET_SLICE)

eco-budget-top:
	python3 checks/eco_budget.py $(ECO_BUDGET_TOP)

# 390 added and 20 resized, each under the bound alone, must fail on their sum.
eco-budget-bad:
	@mkdir -p $(BUILD)
	@if python3 checks/eco_budget.py tests/cases/eco_budget_bad/report.json > $(BUILD)/eco_budget_bad.log 2>&1; then \
	  echo "GATE FAIL eco_budget_bad: 410 changed cells passed"; exit 1; fi
	@grep -q "= 410 (at most 400)" $(BUILD)/eco_budget_bad.log
	@echo "eco_budget_bad: 390 added and 20 resized fail the budget, as they should"

# B0 TOP LAYOUT
# The same steps on a copy of the routed A0 top, which holds the four slices through the B0 slice's views: its
# Liberty for timing, its GDS for the merge and its abstract, with the pins opened as for A0, for extraction.
A0_TOP_DIR       ?= $(TOP_DIR)
B0_TOP_DIR       := $(B0_DIR)/top
B0_TOP_START     := $(B0_TOP_DIR)/start
B0_TOP_NETLIST   := $(B0_TOP_DIR)/synth.v
B0_TOP_PATCH     := $(B0_TOP_DIR)/patch.tcl
B0_TOP_SLICE_LEF := $(B0_TOP_DIR)/pktbuf_slice.lef
B0_TOP_FINAL_DEF := $(B0_TOP_DIR)/6_final.def
B0_TOP_GDS       := $(B0_TOP_DIR)/pktbuf.gds
B0_SLICE_LIBS    := $(B0_SLICE_ABSTRACT)/pktbuf_slice_slow.lib $(B0_SLICE_ABSTRACT)/pktbuf_slice_fast.lib
b0_top_env       := SIGNOFF_MODE=layout TOP_DIR=$(B0_TOP_DIR) TOP_SDC=$(TOP_SDC) SLICE_LEF=$(B0_TOP_SLICE_LEF) \
  SLICE_LIB_SLOW=$(B0_SLICE_ABSTRACT)/pktbuf_slice_slow.lib SLICE_LIB_FAST=$(B0_SLICE_ABSTRACT)/pktbuf_slice_fast.lib
# The A0 top's finish and report stages set eight threads of their own, so they are held to THREADS cores here.
b0_top_pnr        = @mkdir -p $(B0_TOP_DIR)/logs $(B0_TOP_DIR)/reports; \
  $(b0_top_env) $(2) taskset -c 0-$$(($(THREADS) - 1)) $(PNR_RUN) -log $(B0_TOP_DIR)/logs/$(notdir $(basename $(1))).log $(1) \
  > /dev/null || { tail -20 $(B0_TOP_DIR)/logs/$(notdir $(basename $(1))).log; exit 1; }; \
  grep -h "^FIGURE" $(B0_TOP_DIR)/logs/$(notdir $(basename $(1))).log || true

.PHONY: b0-top synth-b0-top patch-b0-top eco-b0-top finish-b0-top report-b0-top gds-b0-top
b0-top: gds-b0-top report-b0-top $(B0_TOP_START)/6_final.def
synth-b0-top: $(B0_TOP_NETLIST)
patch-b0-top: $(B0_TOP_PATCH)
eco-b0-top: $(B0_TOP_DIR)/5_eco2.odb
finish-b0-top: $(B0_TOP_DIR)/6_final.odb
report-b0-top: $(B0_TOP_DIR)/reports/final_setup_slow.rpt
gds-b0-top: $(B0_TOP_GDS)

$(B0_TOP_START)/6_final.%: $(A0_TOP_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(B0_TOP_SLICE_LEF): $(B0_SLICE_ABSTRACT)/pktbuf_slice.lef $(B0_SLICE_FINAL_DEF) $(TOP_FLOW)/open_pins.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(TOP_FLOW)/open_pins.py --lef $< --def $(B0_SLICE_FINAL_DEF) --out $@

# Synthesis of the B0 RTL with the A0 top's script and settings, the slices as black boxes.
$(eval $(call stage_sum,$(B0_TOP_DIR)/synth.sum,$(B0_DIR)/rtl.f $(TOP_SDC) $(SYNTH_SCRIPT) $(B0_SLICE_ABSTRACT)/pktbuf_slice.lef $(B0_SLICE_ABSTRACT)/pktbuf_slice_slow.lib,$(LIBS_SLOW) $(DONT_USE)))
$(B0_TOP_NETLIST): $(B0_TOP_DIR)/synth.sum $(B0_DIR)/rtl/.patched
	@mkdir -p $(B0_TOP_DIR)/reports/synth $(B0_TOP_DIR)/logs
	SIGNOFF_MODE=layout $(SYNTH_RUN) top=pktbuf files=$(B0_DIR)/rtl.f sdc=$(TOP_SDC) \
	  lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(B0_SLICE_ABSTRACT)/pktbuf_slice.lef" \
	  libs="$(LIBS_SLOW) $(B0_SLICE_ABSTRACT)/pktbuf_slice_slow.lib" dont_use="$(DONT_USE)" threads=$(THREADS) \
	  out=$@ reports=$(B0_TOP_DIR)/reports/synth > $(B0_TOP_DIR)/logs/synth.log 2>&1
	grep -E "^cells|^registers" $(B0_TOP_DIR)/reports/synth/results.rpt

$(B0_TOP_PATCH): $(B0_TOP_START)/6_final.v $(B0_TOP_NETLIST) eco/cone_patch.py
	@mkdir -p $(B0_TOP_DIR)/reports
	python3 eco/cone_patch.py --old $(B0_TOP_START)/6_final.v --new $(B0_TOP_NETLIST) --prefix eco_b0 \
	  --lefs $(MACRO_LEFS) $(B0_SLICE_ABSTRACT)/pktbuf_slice.lef --tcl $@ --report $(B0_TOP_DIR)/reports/patch.json

$(eval $(call stage_sum,$(B0_TOP_DIR)/eco.sum,$(B0_TOP_PATCH) $(B0_TOP_START)/6_final.odb $(B0_TOP_START)/6_final.spef $(B0_SLICE_LIBS) $(TOP_SDC) eco/top_b0.tcl $(ECO_TCL) $(PNR_OPTIONS) $(ECO_OPTIONS) $(TOP_FLOW)/libraries.tcl $(COMMON_TCL)))
$(B0_TOP_DIR)/5_eco2.odb $(B0_TOP_DIR)/5_eco2.def &: $(B0_TOP_DIR)/eco.sum
	$(call b0_top_pnr,eco/top_b0.tcl,ECO_START=$(B0_TOP_START)/6_final.odb ECO_START_SPEF=$(B0_TOP_START)/6_final.spef ECO_PATCH=$(B0_TOP_PATCH))

$(eval $(call stage_sum,$(B0_TOP_DIR)/finish.sum,$(B0_TOP_DIR)/5_eco2.def $(TOP_SDC) $(TOP_FLOW)/finish.tcl checks/flow_figures.tcl $(B0_SLICE_LIBS)))
$(B0_TOP_DIR)/6_final.odb $(B0_TOP_FINAL_DEF) $(B0_TOP_DIR)/6_final.v &: $(B0_TOP_DIR)/finish.sum
	$(call b0_top_pnr,$(TOP_FLOW)/finish.tcl)

# Parasitics extracted apart, as sign-off extracts them, then the A0 top's report on them.
$(B0_TOP_DIR)/6_final.spef: $(B0_TOP_FINAL_DEF) $(B0_TOP_SLICE_LEF) $(EXTRACT_TCL)
	@mkdir -p $(B0_TOP_DIR)/logs
	EXTRACT_DEF=$(B0_TOP_FINAL_DEF) EXTRACT_SPEF=$@ EXTRACT_LEFS=$(B0_TOP_SLICE_LEF) $(OPENROAD_RUN) \
	  -log $(B0_TOP_DIR)/logs/extract.log $(EXTRACT_TCL) > /dev/null || { tail -20 $(B0_TOP_DIR)/logs/extract.log; exit 1; }

$(B0_TOP_DIR)/reports/final_setup_slow.rpt: $(B0_TOP_DIR)/6_final.odb $(B0_TOP_DIR)/6_final.spef $(TOP_FLOW)/report.tcl
	$(call b0_top_pnr,$(TOP_FLOW)/report.tcl)

$(B0_TOP_GDS): $(B0_TOP_FINAL_DEF) $(B0_SLICE_GDS) $(B0_TOP_SLICE_LEF) flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py --def $< --top pktbuf --out $@ \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(B0_TOP_SLICE_LEF) \
	  --gds $(B0_SLICE_GDS) $(CELL_GDS) --empty fake > $(B0_TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(B0_TOP_DIR)/logs/gds.log; exit 1; }
	tail -3 $(B0_TOP_DIR)/logs/gds.log
