# TOP LEVEL
TOP_DIR       := $(BUILD)/top
TOP_FLOW      := flow/top
TOP_SDC       := constraints/pktbuf.sdc
TOP_NETLIST   := $(TOP_DIR)/synth.v
# Every stage's database holds the slice abstract that the floorplan read, so every stage follows it.
TOP_TCL       := $(TOP_FLOW)/libraries.tcl $(COMMON_TCL) $(TOP_DIR)/pktbuf_slice.lef

.PHONY: synth-top floorplan-top place-top picture-top early-top cts-top route-top eco-top finish-top report-top gds-top picture-routed-top

# TOP SYNTHESIS
# The slices stay black boxes: their slow Liberty view takes the place of the
# slice RTL, which is read only for its ports.
synth-top: $(TOP_NETLIST)

$(eval $(call stage_sum,$(TOP_DIR)/synth.sum,$(RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) $(SLICE_LEF) $(SLICE_LIB_SLOW),$(LIBS_SLOW) $(DONT_USE)))

$(TOP_DIR)/rtl.f: $(TOP_DIR)/synth.sum
	printf '%s\n' $(RTL_FILES) > $@

$(TOP_NETLIST): $(TOP_DIR)/synth.sum $(TOP_DIR)/rtl.f
	@mkdir -p $(TOP_DIR)/reports/synth $(TOP_DIR)/logs
	SIGNOFF_MODE=layout $(SYNTH_RUN) top=pktbuf files=$(TOP_DIR)/rtl.f sdc=$(TOP_SDC) \
	  lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_LEF)" libs="$(LIBS_SLOW) $(SLICE_LIB_SLOW)" \
	  dont_use="$(DONT_USE)" out=$@ reports=$(TOP_DIR)/reports/synth > $(TOP_DIR)/logs/synth.log 2>&1
	grep -E "^Cells|cells|Chip area" $(TOP_DIR)/reports/synth/results.rpt | head -5

# SLICE ABSTRACT FOR THE TOP
# The slice's abstract covers its pins with its obstructions. The top reads a copy in which each pin is open,
# on its own layer and, where the routed slice has no metal, on the layer above.
TOP_SLICE_LEF := $(TOP_DIR)/pktbuf_slice.lef

$(TOP_SLICE_LEF): $(SLICE_LEF) $(SLICE_FINAL_DEF) $(TOP_FLOW)/open_pins.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(TOP_FLOW)/open_pins.py --lef $(SLICE_LEF) --def $(SLICE_FINAL_DEF) --out $@

# TOP LAYOUT STAGES
top_env := SIGNOFF_MODE=layout TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST)
top_pnr  = @mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports; \
  $(top_env) $(PNR_RUN) -log $(TOP_DIR)/logs/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null \
  || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }; grep -h "^FIGURE" $(TOP_DIR)/logs/$(1).log || true
# Usage: $(call top_extract,DEF,SPEF,LOG).
top_extract = @mkdir -p $(TOP_DIR)/logs; \
  EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_LEFS=$(TOP_SLICE_LEF) $(OPENROAD_RUN) -log $(TOP_DIR)/logs/$(3).log \
  $(EXTRACT_TCL) > /dev/null || { tail -20 $(TOP_DIR)/logs/$(3).log; exit 1; }

floorplan-top: $(TOP_DIR)/1_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb picture-top
picture-top: $(TOP_DIR)/3_place.png

$(eval $(call stage_sum,$(TOP_DIR)/floorplan.sum,$(TOP_NETLIST) $(TOP_SDC) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/grid.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan.tcl $(TOP_TCL)))
$(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/1_floorplan.def &: $(TOP_DIR)/floorplan.sum
	$(call top_pnr,floorplan)

$(eval $(call stage_sum,$(TOP_DIR)/global_place.sum,$(TOP_DIR)/1_floorplan.def $(TOP_SDC) $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/scan.tcl $(TOP_TCL)))
$(TOP_DIR)/2_global_place.odb $(TOP_DIR)/2_global_place.def &: $(TOP_DIR)/global_place.sum
	$(call top_pnr,global_place)

$(eval $(call stage_sum,$(TOP_DIR)/place.sum,$(TOP_DIR)/2_global_place.def $(TOP_SDC) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/cuts.tcl $(TOP_TCL)))
$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: $(TOP_DIR)/place.sum
	$(call top_pnr,place)

# TOP CLOCK TREE
cts-top: $(TOP_DIR)/4_cts.odb

$(eval $(call stage_sum,$(TOP_DIR)/cts.sum,$(TOP_DIR)/3_place.def $(TOP_SDC) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/supply_points.tcl $(TOP_FLOW)/clock_report.tcl $(PNR_OPTIONS) $(TOP_TCL)))
$(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.def &: $(TOP_DIR)/cts.sum
	$(call top_pnr,cts)

# TOP ROUTING AND FINISH
route-top: $(TOP_DIR)/5_route.odb
finish-top: $(TOP_DIR)/6_final.odb picture-routed-top

$(eval $(call stage_sum,$(TOP_DIR)/route.sum,$(TOP_DIR)/4_cts.def $(TOP_SDC) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_FLOW)/route.tcl $(TOP_FLOW)/clock_report.tcl $(PNR_OPTIONS) $(TOP_TCL)))
$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.def &: $(TOP_DIR)/route.sum
	$(call top_pnr,route)

# The router's last violations are routed again, and setup and hold repaired on the extracted wires, then once
# more for the few endpoints that the first repair's route left. That second round and the final report read
# wires extracted apart, as sign-off extracts them.
eco-top: $(TOP_DIR)/5_eco2.odb

$(eval $(call stage_sum,$(TOP_DIR)/eco.sum,$(TOP_DIR)/5_route.def $(TOP_SDC) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_report.tcl $(PNR_OPTIONS) $(TOP_TCL)))
$(TOP_DIR)/5_eco.odb $(TOP_DIR)/5_eco.def &: $(TOP_DIR)/eco.sum
	$(call top_pnr,eco)

$(eval $(call stage_sum,$(TOP_DIR)/eco_extract.sum,$(TOP_DIR)/5_eco.def $(TOP_SLICE_LEF) $(EXTRACT_TCL)))
$(TOP_DIR)/5_eco.spef: $(TOP_DIR)/eco_extract.sum
	$(call top_extract,$(TOP_DIR)/5_eco.def,$@,eco_extract)

$(eval $(call stage_sum,$(TOP_DIR)/eco2.sum,$(TOP_DIR)/5_eco.def $(TOP_SDC) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_FLOW)/eco2.tcl $(TOP_FLOW)/supply_points.tcl $(EXTRACT_TCL) $(PNR_OPTIONS) $(TOP_TCL)))
$(TOP_DIR)/5_eco2.odb $(TOP_DIR)/5_eco2.def &: $(TOP_DIR)/eco2.sum $(TOP_DIR)/5_eco.spef
	$(call top_pnr,eco2)

$(eval $(call stage_sum,$(TOP_DIR)/finish.sum,$(TOP_DIR)/5_eco2.def $(TOP_SDC) $(TOP_FLOW)/finish.tcl checks/flow_figures.tcl $(TOP_TCL)))
$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v &: $(TOP_DIR)/finish.sum
	$(call top_pnr,finish)

# Timing on extracted wires, at both corners. The wires are extracted apart, as sign-off extracts them.
TOP_REPORT := $(TOP_DIR)/reports/final_setup_slow.rpt
report-top: $(TOP_REPORT)

$(eval $(call stage_sum,$(TOP_DIR)/extract.sum,$(TOP_DIR)/6_final.def $(TOP_SLICE_LEF) $(EXTRACT_TCL)))
$(TOP_DIR)/6_final.spef: $(TOP_DIR)/extract.sum
	$(call top_extract,$(TOP_DIR)/6_final.def,$@,extract)

$(eval $(call stage_sum,$(TOP_DIR)/report.sum,$(TOP_DIR)/6_final.def $(TOP_SDC) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_FLOW)/report.tcl $(TOP_FLOW)/clock_report.tcl $(TOP_TCL)))
$(TOP_REPORT): $(TOP_DIR)/report.sum $(TOP_DIR)/6_final.spef
	$(call top_pnr,report)

TOP_FINAL_DEF := $(TOP_DIR)/6_final.def

# TOP GDS
# The slice's own GDS and the cells' layouts replace their LEF views. The SRAMs and the regfile have no layout
# in the kit and stay empty cells. The slice's GDS comes first, so that the cells it holds are taken from it
# once and not copied a second time under another name.
TOP_GDS := $(TOP_DIR)/pktbuf.gds
gds-top: $(TOP_GDS)

$(TOP_GDS): $(TOP_FINAL_DEF) $(SLICE_GDS) flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py --def $< --top pktbuf --out $@ \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_SLICE_LEF) \
	  --gds $(SLICE_GDS) $(CELL_GDS) --empty fake > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	tail -3 $(TOP_DIR)/logs/gds.log

# TOP PICTURES
picture-routed-top: $(TOP_DIR)/6_final.png

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.def $(TOP_FLOW)/picture.tcl
	$(top_env) PICTURE_DEF=$< PICTURE=$@ ROUTED=1 $(OPENROAD_RUN) -log $(TOP_DIR)/logs/picture_routed.log $(TOP_FLOW)/picture.tcl > /dev/null

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.def $(TOP_FLOW)/picture.tcl
	$(top_env) PICTURE_DEF=$< PICTURE=$@ $(OPENROAD_RUN) -log $(TOP_DIR)/logs/picture.log $(TOP_FLOW)/picture.tcl > /dev/null

# TOP EARLY SIGN-OFF
early-top: $(TOP_DIR)/3_place.def
	$(SIGNOFF) run signoff/pktbuf.toml --early $< --out $(BUILD)/signoff/pktbuf.early

# CONTINUOUS INTEGRATION
FLOW_GATE_LOGS += $(TOP_DIR)/logs

# GRID STUDY
# The routed grid's static drop (flow/top/grid_study.tcl), with the power of both levels' sign-off runs, which
# must have run first (STUDY_POWER may name the top's report of an earlier layout), and the bump points of
# signoff/pktbuf.toml. STUDY_GRID=SCRIPT rebuilds the grid from
# that script on the routed database first. Sign-off judges the drop; the study stands in for it where sign-off's
# solver draws each slice's current at a few points of its pins (see top-drop).
.PHONY: grid-study-top
STUDY_DIR   ?= $(TOP_DIR)/grid_study
STUDY_GRID  ?=
STUDY_DEF   ?= $(TOP_DIR)/6_final.def
STUDY_POWER ?= $(BUILD)/signoff/pktbuf/power/instances.tsv
grid-study-top:
	@mkdir -p $(STUDY_DIR)
	@for net in VDD VSS; do python3 $(TOP_FLOW)/bump_sources.py vsrc $$net signoff/pktbuf.toml > $(STUDY_DIR)/$$net.vsrc || exit 1; done
	@STUDY_DEF=$(STUDY_DEF) STUDY_SLICE_LEF=$(TOP_SLICE_LEF) STUDY_POWER=$(STUDY_POWER) \
	  STUDY_SLICE_REPORT=$(BUILD)/signoff/pktbuf_slice/report.json STUDY_OUT=$(STUDY_DIR) STUDY_GRID=$(STUDY_GRID) \
	  $(PNR_RUN) -log $(STUDY_DIR)/study.log $(TOP_FLOW)/grid_study.tcl > /dev/null || { tail -5 $(STUDY_DIR)/study.log; exit 1; }
	@grep -h "^FIGURE" $(STUDY_DIR)/study.log

# TOP DROP
# The grid study's drop against the top's bar on every node, and with each slice's own drop added at its node against
# the total of 3%. It stands in for sign-off's ir check at the top, whose solver puts each slice's whole current on
# the middle and ends of the slice's supply stripes, where the slice draws it along them (runs/top_closure.rst).
.PHONY: top-drop top-drop-bad
TOP_DROP_MAX := $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/pktbuf.limits.toml)
top_drop = python3 checks/summed_drop.py --top-study $(1) --top-max $(TOP_DROP_MAX) \
  --slice-run $(SUMMED_DROP_SLICE_RUN) --top-def $(STUDY_DEF) > $(2) 2>&1; \
  status=$$?; cat $(2); [ $$status -eq 0 ] && grep -q "^CHECK PASS summed drop" $(2)

top-drop: grid-study-top
	@$(call top_drop,$(STUDY_DIR),$(STUDY_DIR)/top_drop.log)

# A copy of the study whose VSS file puts u_slice3's node 20 mV higher must fail on it.
top-drop-bad:
	@rm -rf $(STUDY_DIR)/bad; mkdir -p $(STUDY_DIR)/bad
	@ln -s $(abspath $(STUDY_DIR))/study.log $(abspath $(STUDY_DIR))/VDD.voltage.csv $(STUDY_DIR)/bad/
	@awk -F, 'BEGIN { OFS = "," } $$1 == "u_slice3" { $$6 = sprintf("%.6f", $$6 + 0.02) } { print }' \
	  $(STUDY_DIR)/VSS.voltage.csv > $(STUDY_DIR)/bad/VSS.voltage.csv
	@if { $(call top_drop,$(STUDY_DIR)/bad,$(STUDY_DIR)/bad/top_drop.log); } > /dev/null; then \
	  echo "CHECK FAIL top_drop_bad: the damaged study passed"; exit 1; fi
	@grep -h "^CHECK FAIL" $(STUDY_DIR)/bad/top_drop.log
