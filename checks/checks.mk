CHECKS_DIR := $(BUILD)/checks

.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-bad

# FLOORPLAN TARGETS
# Usage: $(call floorplan_check,DEF,TARGETS,PARTITION_LEFS,NAME). The log keeps everything and the
# CHECK lines are printed.
floorplan_check = @mkdir -p $(CHECKS_DIR); \
  DEF=$(1) TARGETS=$(2) PARTITION_LEFS="$(3)" $(PNR_RUN) -log $(CHECKS_DIR)/$(4).log checks/floorplan_check.tcl \
  > /dev/null; status=$$?; grep -h "^CHECK\|^Error" $(CHECKS_DIR)/$(4).log; \
  [ $$status -eq 0 ] && grep -q "^CHECK PASS" $(CHECKS_DIR)/$(4).log

TOP_PLACED_DEF ?= $(BUILD)/top/3_place.def

check-floorplan-slice: $(SLICE_PLACED_DEF)
	$(call floorplan_check,$<,checks/pktbuf_slice.targets.tcl,,floorplan_slice)

check-floorplan-top: $(TOP_PLACED_DEF) $(SLICE_LEF)
	$(call floorplan_check,$<,checks/pktbuf.targets.tcl,$(SLICE_LEF),floorplan_top)

# The damaged copy must fail on each item that was damaged, and the check as a whole.
check-floorplan-bad: $(SLICE_PLACED_DEF) tests/cases/floorplan_bad/damage.py
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/floorplan_bad/damage.py $< $(CHECKS_DIR)/floorplan_bad.def
	@if DEF=$(CHECKS_DIR)/floorplan_bad.def TARGETS=checks/pktbuf_slice.targets.tcl \
	  $(PNR_RUN) -log $(CHECKS_DIR)/floorplan_bad.log checks/floorplan_check.tcl > /dev/null; then \
	  echo "CHECK FAIL floorplan_bad: the damaged layout passed"; exit 1; fi
	@grep -h "^CHECK" $(CHECKS_DIR)/floorplan_bad.log
	@for item in halo pins macros chains; do \
	  grep -q "^CHECK FAIL $$item:" $(CHECKS_DIR)/floorplan_bad.log \
	  || { echo "CHECK FAIL floorplan_bad: no $$item failure on the damaged layout"; exit 1; }; done
	@echo "floorplan_bad: the damaged layout fails on halo, pins, macros and chains, as it should"

# FOUR-STATE RESET
.PHONY: check-xprop check-xprop-bad
XPROP_FILES := $(RTL_FILES) $(sort $(wildcard rtl/models/*.sv)) checks/xprop_tb.sv

$(CHECKS_DIR)/xprop.f: $(XPROP_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

check-xprop: $(CHECKS_DIR)/xprop.f
	@$(SIM_RUN) -f $< --top xprop_tb > $(CHECKS_DIR)/xprop.log 2>&1; status=$$?; \
	  grep -h "^CHECK" $(CHECKS_DIR)/xprop.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^CHECK PASS" $(CHECKS_DIR)/xprop.log; then \
	  grep -q "^CHECK" $(CHECKS_DIR)/xprop.log || tail -5 $(CHECKS_DIR)/xprop.log; exit 1; fi

# With the core reset left floating the run must fail, and name wr0_tready, which only that reset defines.
check-xprop-bad: $(CHECKS_DIR)/xprop.f
	@if $(SIM_RUN) -f $< --top xprop_undriven_reset_tb > $(CHECKS_DIR)/xprop_bad.log 2>&1; then \
	  echo "CHECK FAIL xprop_bad: the run with a floating reset passed"; exit 1; fi
	@grep -h "^CHECK" $(CHECKS_DIR)/xprop_bad.log
	@grep -q "^CHECK FAIL xprop: wr0_tready is " $(CHECKS_DIR)/xprop_bad.log \
	  || { echo "CHECK FAIL xprop_bad: the run did not find wr0_tready unknown"; tail -5 $(CHECKS_DIR)/xprop_bad.log; exit 1; }
	@echo "xprop_bad: the run with a floating reset fails, as it should"

# SCAN SHIFT
# The netlist and its chain map are written from the routed layout, and the kit's cell models are renamed
# for every threshold under build.
.PHONY: check-scan-slice check-scan-top check-scan-bad
SLICE_SCAN_DEF ?= $(SLICE_FINAL_DEF)
TOP_SCAN_DEF   ?= $(TOP_FINAL_DEF)
SCAN_SLICE_DIR := $(CHECKS_DIR)/scan_slice
SCAN_TOP_DIR   := $(CHECKS_DIR)/scan_top
CELL_MODELS    := $(CHECKS_DIR)/cells.v
SLICE_MODELS   := rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv
TOP_MODELS     := $(SLICE_MODELS) rtl/models/fakeregfile_128x64.sv

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	python3 $< $(PLATFORM_DIR)/verilog/stdcell $@

$(SCAN_SLICE_DIR)/netlist.v $(SCAN_SLICE_DIR)/chains.txt &: $(SLICE_SCAN_DEF) checks/scan_netlist.tcl checks/scan_trace.tcl
	@mkdir -p $(SCAN_SLICE_DIR)
	@DEF=$< OUT=$(SCAN_SLICE_DIR) $(PNR_RUN) -log $(SCAN_SLICE_DIR)/netlist.log checks/scan_netlist.tcl > /dev/null \
	  || { tail -5 $(SCAN_SLICE_DIR)/netlist.log; exit 1; }
	@tail -1 $(SCAN_SLICE_DIR)/netlist.log

$(SCAN_TOP_DIR)/netlist.v $(SCAN_TOP_DIR)/chains.txt &: $(TOP_SCAN_DEF) $(SLICE_LEF) checks/scan_netlist.tcl checks/scan_trace.tcl
	@mkdir -p $(SCAN_TOP_DIR)
	@DEF=$< OUT=$(SCAN_TOP_DIR) PARTITION_LEFS=$(SLICE_LEF) $(PNR_RUN) -log $(SCAN_TOP_DIR)/netlist.log \
	  checks/scan_netlist.tcl > /dev/null || { tail -5 $(SCAN_TOP_DIR)/netlist.log; exit 1; }
	@tail -1 $(SCAN_TOP_DIR)/netlist.log

# Usage: $(call scan_shift,NETLISTS,MAPS,BENCH_TOP,MODELS,LOG). MAPS holds the simulator's map plusargs.
# Passes on exit 0 with a CHECK PASS line.
scan_shift = printf '%s\n' $(CELL_MODELS) $(4) $(1) checks/scan_shift_tb.sv > $(5:.log=.f); \
  $(SIM_RUN) -f $(5:.log=.f) --top $(3) $(2) > $(5) 2>&1; status=$$?; \
  grep -h "^CHECK" $(5) | head -40; grep -q "^CHECK" $(5) || tail -5 $(5); \
  [ $$status -eq 0 ] && grep -q "^CHECK PASS" $(5)

check-scan-slice: $(SCAN_SLICE_DIR)/netlist.v $(SCAN_SLICE_DIR)/chains.txt $(CELL_MODELS) checks/scan_shift_tb.sv
	@$(call scan_shift,$(SCAN_SLICE_DIR)/netlist.v,+map=$(SCAN_SLICE_DIR)/chains.txt,scan_shift_slice_tb,$(SLICE_MODELS),$(SCAN_SLICE_DIR)/shift.log)

# The top's chains 8 to 39 pass through the slices, whose netlist and chain map come from the slice layout.
check-scan-top: $(SCAN_TOP_DIR)/netlist.v $(SCAN_TOP_DIR)/chains.txt $(SCAN_SLICE_DIR)/netlist.v $(SCAN_SLICE_DIR)/chains.txt \
  $(CELL_MODELS) checks/scan_shift_tb.sv
	@$(call scan_shift,$(SCAN_TOP_DIR)/netlist.v $(SCAN_SLICE_DIR)/netlist.v,+map=$(SCAN_TOP_DIR)/chains.txt \
	  +partition_map=$(SCAN_SLICE_DIR)/chains.txt,scan_shift_top_tb,$(TOP_MODELS),$(SCAN_TOP_DIR)/shift.log)

# A copy of the netlist with the first scan input tied low must fail on exactly one chain.
check-scan-bad: $(SCAN_SLICE_DIR)/netlist.v $(SCAN_SLICE_DIR)/chains.txt $(CELL_MODELS) checks/scan_shift_tb.sv
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $(SCAN_SLICE_DIR)/netlist_cut.v
	@cmp -s $< $(SCAN_SLICE_DIR)/netlist_cut.v && { echo "CHECK FAIL scan_bad: no scan input to cut"; exit 1; } || true
	@if $(call scan_shift,$(SCAN_SLICE_DIR)/netlist_cut.v,+map=$(SCAN_SLICE_DIR)/chains.txt,scan_shift_slice_tb,$(SLICE_MODELS),$(SCAN_SLICE_DIR)/shift_cut.log); then \
	  echo "CHECK FAIL scan_bad: the netlist with a cut chain passed"; exit 1; fi
	@test "$$(grep -c ' [1-9][0-9]* wrong$$' $(SCAN_SLICE_DIR)/shift_cut.log)" = 1 \
	  || { echo "CHECK FAIL scan_bad: the cut chain did not fail alone"; exit 1; }
	@echo "scan_bad: the netlist with a cut chain fails on that chain, as it should"

# FLAT TIMING
# Both levels' final netlists and parasitics in one timing run, one corner a session. The inputs are not
# prerequisites, so that the check never starts a layout stage. A missing file fails it.
.PHONY: flat-timing flat-timing-bad
FLAT_DIR           := $(BUILD)/flat
FLAT_SDC           := constraints/pktbuf.sdc
FLAT_TOP_NETLIST   ?= $(BUILD)/top/6_final.v
FLAT_TOP_SPEF      ?= $(BUILD)/top/6_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
FLAT_SLICE_SPEF    ?= $(SLICE_DIR)/6_final.spef

# Usage: $(call flat_timing,CORNER,FOLDER,TOP_SPEF,SLICE_SPEF). Passes on exit 0 with the closing CHECK PASS line.
flat_timing = mkdir -p $(2); \
  CORNER=$(1) REPORTS=$(2)/$(1) SIGNOFF_MODE=func FLAT_SDC=$(FLAT_SDC) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(3) FLAT_SLICE_SPEF=$(4) \
  $(PNR_RUN) -log $(2)/$(1).log checks/flat_timing.tcl > /dev/null; status=$$?; \
  grep -h "^INPUT\|^FIGURE\|^PATH\|^CHECK\|^Error" $(2)/$(1).log; \
  [ $$status -eq 0 ] && grep -q "^CHECK PASS flat timing" $(2)/$(1).log

flat-timing:
	@$(call flat_timing,slow,$(FLAT_DIR),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF)); slow=$$?; \
	  $(call flat_timing,fast,$(FLAT_DIR),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF)); fast=$$?; \
	  [ $$slow -eq 0 ] && [ $$fast -eq 0 ]

# Two bad inputs at the slow corner. The slice's parasitics with every capacitance ten times its value must
# fail on the clock, and a top without parasitics must fail on its inputs.
FLAT_BAD_DIR := $(FLAT_DIR)/bad

flat-timing-bad:
	@mkdir -p $(FLAT_BAD_DIR)/heavy $(FLAT_BAD_DIR)/missing
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 10 PF/' $(FLAT_SLICE_SPEF) > $(FLAT_BAD_DIR)/heavy.spef
	@cmp -s $(FLAT_SLICE_SPEF) $(FLAT_BAD_DIR)/heavy.spef && { echo "CHECK FAIL flat_timing_bad: no capacitance unit to change"; exit 1; } || true
	@if { $(call flat_timing,slow,$(FLAT_BAD_DIR)/heavy,$(FLAT_TOP_SPEF),$(FLAT_BAD_DIR)/heavy.spef); } > /dev/null; then \
	  echo "CHECK FAIL flat_timing_bad: the heavy slice parasitics passed"; exit 1; fi
	@grep -h "^CHECK FAIL" $(FLAT_BAD_DIR)/heavy/slow.log
	@for item in insertion "slice skew"; do \
	  grep -q "^CHECK FAIL $$item slow" $(FLAT_BAD_DIR)/heavy/slow.log \
	  || { echo "CHECK FAIL flat_timing_bad: no $$item failure with the heavy slice parasitics"; exit 1; }; done
	@if { $(call flat_timing,slow,$(FLAT_BAD_DIR)/missing,$(FLAT_BAD_DIR)/missing/none.spef,$(FLAT_SLICE_SPEF)); } > /dev/null; then \
	  echo "CHECK FAIL flat_timing_bad: the run without the top's parasitics passed"; exit 1; fi
	@grep -h "^CHECK FAIL" $(FLAT_BAD_DIR)/missing/slow.log
	@grep -q "^CHECK FAIL inputs: cannot read top_spef" $(FLAT_BAD_DIR)/missing/slow.log \
	  || { echo "CHECK FAIL flat_timing_bad: the missing top parasitics were not named"; exit 1; }
	@echo "flat_timing_bad: heavy slice parasitics fail on the clock, and missing top parasitics on the inputs, as they should"

# SPECIFICATION TARGETS
# The specification's targets that sign-off does not judge, from the layouts, the netlists, the bench's figures
# and the flat timing run, which must have run first.
.PHONY: targets targets-bad
TARGETS_DIR                 := $(BUILD)/targets
TARGETS_SLICE_FLOORPLAN_DEF ?= $(SLICE_DIR)/1_floorplan.def
TARGETS_SLICE_DEF           ?= $(SLICE_DIR)/6_final.def
TARGETS_SLICE_NETLIST       ?= $(FLAT_SLICE_NETLIST)
TARGETS_TOP_NETLIST         ?= $(FLAT_TOP_NETLIST)
TARGETS_FUNCTION_REPORT     ?= $(BUILD)/signoff/pktbuf.function/report.json
TARGETS_FLAT_LOG            ?= $(FLAT_DIR)/slow.log

# Usage: $(call target_check,FUNCTION_REPORT,FLAT_LOG,LOG). Passes on exit 0 with the closing CHECK PASS line.
target_check = mkdir -p $(TARGETS_DIR); \
  python3 checks/targets.py --lefs $(CELL_LEFS) $(MACRO_LEFS) --slice-floorplan-def $(TARGETS_SLICE_FLOORPLAN_DEF) \
  --slice-final-def $(TARGETS_SLICE_DEF) --slice-netlist $(TARGETS_SLICE_NETLIST) --top-netlist $(TARGETS_TOP_NETLIST) \
  --function-report $(1) --flat-log $(2) > $(3) 2>&1; status=$$?; cat $(3); \
  [ $$status -eq 0 ] && grep -q "^CHECK PASS targets" $(3)

targets:
	@$(call target_check,$(TARGETS_FUNCTION_REPORT),$(TARGETS_FLAT_LOG),$(TARGETS_DIR)/targets.log)

# A bench report whose credit-to-data figure is two cycles longer must fail on the read latency, and a flat
# timing log without the hierarchy's skew must fail on that missing figure.
TARGETS_BAD_DIR := $(TARGETS_DIR)/bad

targets-bad:
	@mkdir -p $(TARGETS_BAD_DIR)
	@sed -E 's/("bench_(max_)?credit_to_data_cycles": )([0-9.]+)/\1 13.0/' $(TARGETS_FUNCTION_REPORT) > $(TARGETS_BAD_DIR)/report.json
	@grep -v "^FIGURE flat_clock_skew_ps" $(TARGETS_FLAT_LOG) > $(TARGETS_BAD_DIR)/slow.log
	@cmp -s $(TARGETS_FUNCTION_REPORT) $(TARGETS_BAD_DIR)/report.json && { echo "CHECK FAIL targets_bad: no latency figure to change"; exit 1; } || true
	@if { $(call target_check,$(TARGETS_BAD_DIR)/report.json,$(TARGETS_BAD_DIR)/slow.log,$(TARGETS_BAD_DIR)/targets.log); } > /dev/null; then \
	  echo "CHECK FAIL targets_bad: the bad inputs passed"; exit 1; fi
	@grep -h "^CHECK FAIL" $(TARGETS_BAD_DIR)/targets.log
	@grep -q "^CHECK FAIL read latency: 11 cycles" $(TARGETS_BAD_DIR)/targets.log \
	  || { echo "CHECK FAIL targets_bad: the long read latency was not caught"; exit 1; }
	@grep -q "^CHECK FAIL clock skew hierarchy: no flat_clock_skew_ps" $(TARGETS_BAD_DIR)/targets.log \
	  || { echo "CHECK FAIL targets_bad: the missing skew figure was not caught"; exit 1; }
	@echo "targets_bad: the long read latency and the missing skew figure fail, as they should"

# SUMMED STATIC DROP
# Each slice's own worst drop added to the top's drop at that slice's supply node, for each rail, from both levels'
# whole sign-off runs, which must have run first. The DEF must be the one that the top's run read.
.PHONY: summed-drop summed-drop-bad
SUMMED_DROP_DIR       := $(CHECKS_DIR)/summed_drop
SUMMED_DROP_TOP_RUN   ?= $(BUILD)/signoff/pktbuf
SUMMED_DROP_SLICE_RUN ?= $(BUILD)/signoff/pktbuf_slice
SUMMED_DROP_TOP_DEF   ?= $(TOP_FINAL_DEF)

# Usage: $(call summed_drop,TOP_RUN,SLICE_RUN,LOG). Passes on exit 0 with the closing CHECK PASS line.
summed_drop = mkdir -p $(SUMMED_DROP_DIR); \
  python3 checks/summed_drop.py --top-run $(1) --slice-run $(2) --top-def $(SUMMED_DROP_TOP_DEF) > $(3) 2>&1; \
  status=$$?; cat $(3); [ $$status -eq 0 ] && grep -q "^CHECK PASS summed drop" $(3)

summed-drop:
	@$(call summed_drop,$(SUMMED_DROP_TOP_RUN),$(SUMMED_DROP_SLICE_RUN),$(SUMMED_DROP_DIR)/summed_drop.log)

# A copy of the top's run whose VSS file has lost u_slice3's row, and a copy of the slice's run whose VDD file has no
# rows, must fail on each. The files left whole are linked, since the voltage files run to 170 MB.
SUMMED_DROP_BAD_DIR := $(SUMMED_DROP_DIR)/bad

summed-drop-bad:
	@rm -rf $(SUMMED_DROP_BAD_DIR); mkdir -p $(SUMMED_DROP_BAD_DIR)/top/ir $(SUMMED_DROP_BAD_DIR)/slice/ir
	@for file in report.json ir/VDD.voltage.csv ir/VDD.log ir/VSS.log; do \
	  ln -s $(abspath $(SUMMED_DROP_TOP_RUN))/$$file $(SUMMED_DROP_BAD_DIR)/top/$$file; done
	@for file in report.json ir/VSS.voltage.csv ir/VDD.log ir/VSS.log; do \
	  ln -s $(abspath $(SUMMED_DROP_SLICE_RUN))/$$file $(SUMMED_DROP_BAD_DIR)/slice/$$file; done
	@grep -v "^u_slice3," $(SUMMED_DROP_TOP_RUN)/ir/VSS.voltage.csv > $(SUMMED_DROP_BAD_DIR)/top/ir/VSS.voltage.csv || true
	@head -1 $(SUMMED_DROP_SLICE_RUN)/ir/VDD.voltage.csv > $(SUMMED_DROP_BAD_DIR)/slice/ir/VDD.voltage.csv
	@cmp -s $(SUMMED_DROP_TOP_RUN)/ir/VSS.voltage.csv $(SUMMED_DROP_BAD_DIR)/top/ir/VSS.voltage.csv \
	  && { echo "CHECK FAIL summed_drop_bad: no u_slice3 row to take out"; exit 1; } || true
	@if { $(call summed_drop,$(SUMMED_DROP_BAD_DIR)/top,$(SUMMED_DROP_BAD_DIR)/slice,$(SUMMED_DROP_BAD_DIR)/summed_drop.log); } \
	  > /dev/null; then echo "CHECK FAIL summed_drop_bad: the damaged runs passed"; exit 1; fi
	@grep -h "^CHECK FAIL" $(SUMMED_DROP_BAD_DIR)/summed_drop.log
	@grep -q "^CHECK FAIL u_slice3 VSS: no row for u_slice3" $(SUMMED_DROP_BAD_DIR)/summed_drop.log \
	  || { echo "CHECK FAIL summed_drop_bad: the lost u_slice3 row was not named"; exit 1; }
	@test "$$(grep -c '^CHECK FAIL u_slice[0-3] VDD: no rows in ' $(SUMMED_DROP_BAD_DIR)/summed_drop.log)" = 4 \
	  || { echo "CHECK FAIL summed_drop_bad: the empty slice VDD file was not named for each slice"; exit 1; }
	@echo "summed_drop_bad: the lost slice row and the empty slice file fail, as they should"

# SIGN-OFF SKIPPING
# In a scratch copy of the project, with a stand-in for the sign-off command, a level must run when its inputs'
# content changed, its report is gone or failed, or a record is asked for that its last run did not make, and must
# be skipped otherwise. Nothing is built and the stand-in takes a second.
.PHONY: signoff-skip
signoff-skip:
	@bash tests/cases/signoff_skip/run.sh $(CHECKS_DIR)/signoff_skip
