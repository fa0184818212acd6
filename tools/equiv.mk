# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so each level runs in the
# resolved build folder and reads its inputs from inputs/ one folder below.
EQUIV_ROOT   := $(shell realpath -m $(BUILD))/equiv
EQUIV_JOB    := tools/equiv.yaml
EQUIV_COPY   := tools/equiv_netlist.py
EQUIV_BUDGET := 1200
NETLIST_TCL  := flow/common/write_netlist.tcl

# The macros are black boxes, declared by their simulation models. The clock gate stays a library cell.
EQUIV_MODELS := $(addprefix rtl/models/,$(addsuffix .sv,$(MACROS)))
EQUIV_LIBS   := $(LIBS_SLOW_CELLS)

# LAST NETLIST OF EACH LEVEL
# The top's placed DEF stands in until the top flow names its final DEF.
EQUIV_SLICE_DEF ?= $(SLICE_FINAL_DEF)
EQUIV_TOP_DEF   ?= $(or $(TOP_FINAL_DEF),$(TOP_DIR)/3_place.def)

# JOB
# Usage: $(call equiv_job,LEVEL,TOP,GOLDEN,CANDIDATE,CLOCKS,CONTROL_RULE,GOLDEN_X), GOLDEN and CANDIDATE in inputs/.
equiv_comma := ,
equiv_list = $(subst ' ','$(equiv_comma) ',$(strip $(foreach word,$(1),'$(word)')))
equiv_job = sed -e 's|@TOP@|$(2)|' -e 's|@GOLDEN@|$(3)|' -e 's|@CANDIDATE@|$(4)|' \
  -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" -e "s|@CLOCKS@|$(call equiv_list,$(5))|" \
  -e 's|@CONTROL_RULE@|$(6)|' -e 's|@GOLDEN_X@|$(7)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' \
  $(EQUIV_JOB) > $(EQUIV_ROOT)/$(1)/job.yaml

# VERDICT
# Only the expected exit passes. For the real levels that is 0, since a time-out or an open proof ends as 2.
# Usage: $(call equiv_verdict,LEVEL,EXPECTED_EXIT).
equiv_verdict = cd $(EQUIV_ROOT)/$(1) && rm -f report.json logs/eqcheck.log && start=$$(date +%s); \
  $(EQUIV) --config job.yaml > logs/check.log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
  verdict=$$(grep -o 'Verdict: .*' logs/check.log | tail -1 | cut -c10-); \
  if [ $$status -eq $(2) ]; then echo "PASS equiv-$(1) in $$seconds s: $$verdict"; \
  else echo "FAIL equiv-$(1) in $$seconds s, exit $$status where only $(2) passes: $${verdict:-no verdict}"; \
    echo "see $(EQUIV_ROOT)/$(1)/logs/check.log"; exit 1; fi

# INPUTS
# The netlist comes from the level's DEF without its physical cells. The checker reads a copy without the scan
# outputs, whose chains exist only in the layout, and scan_en is held low in the job. Content stamps, as for the
# layout stages, redo the netlist when another DEF is named.
# Usage: $(call equiv_inputs,LEVEL,TOP,DEF,RTL,BOXES,LEFS,LIBS).
define equiv_inputs
$(call stage_sum,$(EQUIV_ROOT)/$(1)/netlist.sum,$(3) $(NETLIST_TCL),$(6) $(7))

$(call stage_sum,$(EQUIV_ROOT)/$(1)/reference.sum,$(4) $(EQUIV_MODELS),$(5) $(EQUIV_LIBS))

$(EQUIV_ROOT)/$(1)/netlist.v: $(EQUIV_ROOT)/$(1)/netlist.sum
	@mkdir -p $$(@D)/logs
	@echo "netlist of $(3) in $$@"
	@NETLIST_DEF=$(3) NETLIST=$$@ NETLIST_LEFS="$(6)" NETLIST_LIBS="$(7)" \
	  $(PNR_RUN) -log $$(@D)/logs/netlist.log $(NETLIST_TCL) > /dev/null \
	  || { tail -20 $$(@D)/logs/netlist.log; exit 1; }

$(EQUIV_ROOT)/$(1)/inputs/netlist.v: $(EQUIV_ROOT)/$(1)/netlist.v $(EQUIV_COPY)
	@mkdir -p $$(@D)
	$(PYTHON_EXE) $(EQUIV_COPY) $$< $$@ --top $(2) --drop-port scan_out

$(EQUIV_ROOT)/$(1)/inputs/reference.v: $(EQUIV_ROOT)/$(1)/reference.sum
	@mkdir -p $$(@D) $(EQUIV_ROOT)/$(1)/logs
	@echo "reference of $(2) in $$@"
	@$(SYNTH) ref --top $(2) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	  --remove-port scan_out --findings $$@.findings -o $$@ $(4) $(EQUIV_MODELS) \
	  > $(EQUIV_ROOT)/$(1)/logs/reference.log 2>&1 || { tail -20 $(EQUIV_ROOT)/$(1)/logs/reference.log; exit 1; }
endef

.PHONY: equiv-slice equiv-top equiv-bad

# SLICE
$(eval $(call equiv_inputs,slice,pktbuf_slice,$(EQUIV_SLICE_DEF),$(SLICE_RTL_FILES),$(MACROS),\
  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(LIBS_SLOW)))

equiv-slice: $(EQUIV_ROOT)/slice/inputs/netlist.v $(EQUIV_ROOT)/slice/inputs/reference.v $(EQUIV_JOB)
	@$(call equiv_job,slice,pktbuf_slice,reference.v,netlist.v,clk,on,free)
	@$(call equiv_verdict,slice,0)

# B0 SLICE
# The slice after the B0 ECO against the B0 RTL, in the same job as the A0 slice.
B0_SLICE_RTL_FILES := $(patsubst rtl/%,$(B0_DIR)/rtl/%,$(SLICE_RTL_FILES))
$(eval $(call equiv_inputs,b0-slice,pktbuf_slice,$(B0_SLICE_FINAL_DEF),$(B0_SLICE_RTL_FILES),$(MACROS),\
  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(LIBS_SLOW)))

.PHONY: equiv-b0-slice
equiv-b0-slice: $(EQUIV_ROOT)/b0-slice/inputs/netlist.v $(EQUIV_ROOT)/b0-slice/inputs/reference.v $(EQUIV_JOB)
	@$(call equiv_job,b0-slice,pktbuf_slice,reference.v,netlist.v,clk,on,free)
	@$(call equiv_verdict,b0-slice,0)

# TOP
# The slices are black boxes here, compared at their pins. With two clocks the control rule is off, so pulses
# on clocks and the crossings from apb_pclk go unchecked here.
# The top's reference holds x, among them the read engines' page lookup, which can index past the end of its
# word. Synthesis gave each x a value of its own, which golden_x free would not accept, so the top takes
# dont_care. The slice reference has no x and keeps free.
$(eval $(call equiv_inputs,top,pktbuf,$(EQUIV_TOP_DEF),$(RTL_FILES),pktbuf_slice $(MACROS),\
  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_LEF),$(LIBS_SLOW) $(SLICE_LIB_SLOW)))

# The checker relates the RTL's registers to plain flip-flops but not to the scan flip-flops, even with their scan
# pins tied off, and ends without a verdict. The top is therefore proven in two steps, both with scan_en held low:
# the RTL against a copy in which every scan flip-flop is the plain one of the same drive, and then that copy
# against the layout netlist. The second step proves the copy itself, and it takes golden_x free, since the copy
# holds no x.
EQUIV_TOP_SCAN := $(EQUIV_ROOT)/top-scan

$(EQUIV_ROOT)/top/inputs/functional.v: $(EQUIV_ROOT)/top/inputs/netlist.v $(EQUIV_COPY)
	$(PYTHON_EXE) $(EQUIV_COPY) $< $@ --top pktbuf --unscan SDFH DFFHQN --scan-pins SE SI

$(EQUIV_TOP_SCAN)/inputs/functional.v: $(EQUIV_ROOT)/top/inputs/functional.v $(EQUIV_ROOT)/top/inputs/reference.v
	@mkdir -p $(@D) $(EQUIV_TOP_SCAN)/logs
	cp $< $(EQUIV_ROOT)/top/inputs/netlist.v $(EQUIV_ROOT)/top/inputs/reference.v.boxes $(@D)/

equiv-top: $(EQUIV_ROOT)/top/inputs/functional.v $(EQUIV_ROOT)/top/inputs/reference.v \
  $(EQUIV_TOP_SCAN)/inputs/functional.v $(EQUIV_JOB)
	@$(call equiv_job,top,pktbuf,reference.v,functional.v,clk apb_pclk,off,dont_care)
	@$(call equiv_verdict,top,0)
	@$(call equiv_job,top-scan,pktbuf,functional.v,netlist.v,clk apb_pclk,off,free)
	@$(call equiv_verdict,top-scan,0)

# DAMAGED SLICE
# One AND gate before a read data register of bank 0 becomes an OR gate. The target passes only when the
# checker finds the copy not equivalent (exit 1).
EQUIV_BAD := $(EQUIV_ROOT)/bad

$(EQUIV_BAD)/inputs/netlist.v: $(EQUIV_ROOT)/slice/inputs/netlist.v $(EQUIV_COPY)
	@mkdir -p $(@D) $(EQUIV_BAD)/logs
	$(PYTHON_EXE) $(EQUIV_COPY) $< $@ --top pktbuf_slice --swap AND2 OR2 --register out_data

$(EQUIV_BAD)/inputs/reference.v: $(EQUIV_ROOT)/slice/inputs/reference.v
	@mkdir -p $(@D)
	cp $< $<.boxes $(@D)/

equiv-bad: $(EQUIV_BAD)/inputs/netlist.v $(EQUIV_BAD)/inputs/reference.v $(EQUIV_JOB)
	@$(call equiv_job,bad,pktbuf_slice,reference.v,netlist.v,clk,on,free)
	@$(call equiv_verdict,bad,1)

