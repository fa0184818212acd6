# TOP LEVEL
TOP_DIR       := $(BUILD)/top
TOP_FLOW      := flow/top
TOP_SDC       := constraints/pktbuf.sdc
TOP_NETLIST   := $(TOP_DIR)/synth.v
TOP_TCL       := $(TOP_FLOW)/libraries.tcl $(COMMON_TCL)

.PHONY: synth-top floorplan-top place-top picture-top early-top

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

# TOP LAYOUT STAGES
top_env := SIGNOFF_MODE=layout TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST)
top_pnr  = @mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports; \
  $(top_env) $(PNR_RUN) -log $(TOP_DIR)/logs/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null \
  || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }; grep -h "^FIGURE" $(TOP_DIR)/logs/$(1).log || true

floorplan-top: $(TOP_DIR)/1_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb picture-top
picture-top: $(TOP_DIR)/3_place.png

$(eval $(call stage_sum,$(TOP_DIR)/floorplan.sum,$(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/grid.tcl $(TOP_FLOW)/pins.tcl $(TOP_TCL)))
$(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/1_floorplan.def &: $(TOP_DIR)/floorplan.sum
	$(call top_pnr,floorplan)

$(eval $(call stage_sum,$(TOP_DIR)/global_place.sum,$(TOP_DIR)/1_floorplan.def $(TOP_SDC) $(TOP_FLOW)/global_place.tcl $(TOP_TCL)))
$(TOP_DIR)/2_global_place.odb $(TOP_DIR)/2_global_place.def &: $(TOP_DIR)/global_place.sum
	$(call top_pnr,global_place)

$(eval $(call stage_sum,$(TOP_DIR)/place.sum,$(TOP_DIR)/2_global_place.def $(TOP_SDC) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/cuts.tcl $(TOP_TCL)))
$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: $(TOP_DIR)/place.sum
	$(call top_pnr,place)

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.def $(TOP_FLOW)/picture.tcl
	$(top_env) PICTURE_DEF=$< PICTURE=$@ $(OPENROAD_RUN) -log $(TOP_DIR)/logs/picture.log $(TOP_FLOW)/picture.tcl > /dev/null

# TOP EARLY SIGN-OFF
early-top: $(TOP_DIR)/3_place.def
	$(SIGNOFF) run signoff/pktbuf.toml --early $< --out $(BUILD)/signoff/pktbuf.early

# CONTINUOUS INTEGRATION
ci: place-top early-top
