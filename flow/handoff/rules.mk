# HAND-OFF VIEWS
# build/handoff/REVISION/LEVEL holds what chip integration takes of each level: GDS, LEF abstract, Liberty at
# each corner, the final netlist, SPEF at each corner and the SDC of each sign-off mode. MANIFEST.tsv lists every
# file with its size and sum, and is written only when every view is there and passes its checks.
.PHONY: handoff handoff-b0
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_FLOW    := flow/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_LEVELS  := pktbuf_slice pktbuf

# Each level's SDC comes in the modes that its sign-off configuration lists. Usage: $(call signoff_modes,TOML).
signoff_modes = $(shell sed -n '/^\[\[mode\]\]/,/^name/ s/^name *= *"\([^"]*\)".*/\1/p' $(1))
HANDOFF_A0_MODES_pktbuf_slice := $(call signoff_modes,signoff/pktbuf_slice.toml)
HANDOFF_A0_MODES_pktbuf       := $(call signoff_modes,signoff/pktbuf.toml)
HANDOFF_B0_MODES_pktbuf_slice := $(call signoff_modes,signoff/pktbuf_slice_b0.toml)
HANDOFF_B0_MODES_pktbuf       := $(call signoff_modes,signoff/pktbuf_b0.toml)

# RESULTS OF EACH REVISION
# A0 takes the flow's own results, so make builds or renews them first. Pointed elsewhere (a copy, say), the
# files there are taken as they stand. B0 takes the final results of the layout ECO. Every file can also be
# named alone, for example HANDOFF_B0_TOP_DB.
A0_SLICE_RESULTS ?= $(SLICE_DIR)
A0_TOP_RESULTS   ?= $(TOP_DIR)
B0_SLICE_RESULTS ?= $(BUILD)/b0/slice
B0_TOP_RESULTS   ?= $(BUILD)/b0/top

# Usage: $(call handoff_sources,REVISION,SLICE_RESULTS,TOP_RESULTS). The slice's abstract is the copy with open
# pins that the top was laid out and signed off with. The top's SPEF must come from the extraction that sign-off
# runs (flow/common/extract.tcl), as the top's flow makes it. The slice's flow extracts with the layout tool, so
# its SPEF is extracted here again from its DEF.
define handoff_sources
HANDOFF_$(1)_SLICE_DB          ?= $(2)/6_final.odb
HANDOFF_$(1)_SLICE_DEF         ?= $(2)/6_final.def
HANDOFF_$(1)_SLICE_GDS         ?= $(2)/pktbuf_slice.gds
HANDOFF_$(1)_SLICE_NETLIST     ?= $(2)/6_final.v
HANDOFF_$(1)_SLICE_LEF         ?= $(3)/pktbuf_slice.lef
HANDOFF_$(1)_TOP_DB            ?= $(3)/6_final.odb
HANDOFF_$(1)_TOP_GDS           ?= $(3)/pktbuf.gds
HANDOFF_$(1)_TOP_NETLIST       ?= $(3)/6_final.v
HANDOFF_$(1)_TOP_SPEF          ?= $(3)/6_final.spef
HANDOFF_$(1)_SLICE_LIB_slow    ?= $(2)/abstract/pktbuf_slice_slow.lib
HANDOFF_$(1)_SLICE_LIB_typical ?= $(2)/abstract/pktbuf_slice_typical.lib
HANDOFF_$(1)_SLICE_LIB_fast    ?= $(2)/abstract/pktbuf_slice_fast.lib
endef

# ASAP7's extraction rules hold one RC model, which sign-off takes at every corner, so one extraction serves all
# three. The copies stop if the rules ever hold more.
RC_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules
RC_MODELS := $(shell awk '/^DensityRate/ { print $$2; exit }' $(RC_RULES) 2>/dev/null)

# Usage: $(call handoff_run,LOG,SCRIPT,ENVIRONMENT) runs one layout-tool session.
handoff_run = @mkdir -p $(dir $(1)); $(3) $(PNR_RUN) -log $(1) $(2) > /dev/null || { tail -20 $(1); exit 1; }; \
  grep -h "^FIGURE" $(1) || true

# Usage: $(call handoff_revision,REVISION). Every view of both levels, and the manifest over them.
define handoff_revision
HANDOFF_$(1)_DIR       := $(HANDOFF_DIR)/$(1)
HANDOFF_$(1)_SLICE_DIR := $(HANDOFF_DIR)/$(1)/pktbuf_slice
HANDOFF_$(1)_TOP_DIR   := $(HANDOFF_DIR)/$(1)/pktbuf
HANDOFF_$(1)_VIEWS     := $$(foreach level,$(HANDOFF_LEVELS),$$(addprefix $$(level)/$$(level),.gds .lef .v \
  $$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef) $$(foreach mode,$$(HANDOFF_$(1)_MODES_$$(level)),_$$(mode).sdc)))

# SLICE EXTRACTION
$$(HANDOFF_$(1)_DIR)/work/pktbuf_slice.spef: $$(HANDOFF_$(1)_SLICE_DEF) $(EXTRACT_TCL)
	@mkdir -p $$(@D) $$(HANDOFF_$(1)_DIR)/logs
	EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ EXTRACT_LEFS= $(OPENROAD_RUN) -log $$(HANDOFF_$(1)_DIR)/logs/extract_pktbuf_slice.log \
	  $(EXTRACT_TCL) > /dev/null || { tail -20 $$(HANDOFF_$(1)_DIR)/logs/extract_pktbuf_slice.log; exit 1; }

# COPIES
$$(HANDOFF_$(1)_SLICE_DIR)/pktbuf_slice.gds: $$(HANDOFF_$(1)_SLICE_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_$(1)_SLICE_DIR)/pktbuf_slice.lef: $$(HANDOFF_$(1)_SLICE_LEF)
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_$(1)_SLICE_DIR)/pktbuf_slice.v: $$(HANDOFF_$(1)_SLICE_NETLIST)
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_$(1)_TOP_DIR)/pktbuf.gds: $$(HANDOFF_$(1)_TOP_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_$(1)_TOP_DIR)/pktbuf.v: $$(HANDOFF_$(1)_TOP_NETLIST)
	@mkdir -p $$(@D)
	cp $$< $$@

# TOP ABSTRACT
$$(HANDOFF_$(1)_DIR)/work/pktbuf_blocked.lef: $$(HANDOFF_$(1)_TOP_DB) flow/top/abstract.tcl
	$$(call handoff_run,$$(HANDOFF_$(1)_DIR)/logs/abstract.log,flow/top/abstract.tcl,VIEW_DB=$$< VIEW_LEF=$$@)

$$(HANDOFF_$(1)_TOP_DIR)/pktbuf.lef: $$(HANDOFF_$(1)_DIR)/work/pktbuf_blocked.lef $(HANDOFF_FLOW)/open_edge_pins.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) $(HANDOFF_FLOW)/open_edge_pins.py --lef $$< --tech-lef $(TECH_LEF) --out $$@

# TOP TIMING VIEWS
# The top's SDC names the slow library's driving cells, which the timing model would count into every arc, so
# the views are written from a copy without them.
$$(HANDOFF_$(1)_DIR)/work/pktbuf_views.sdc: $(TOP_SDC)
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
	@! grep -q set_driving_cell $$@ || { echo "$$@ still sets a driving cell"; exit 1; }

# MANIFEST
$$(HANDOFF_$(1)_DIR)/MANIFEST.tsv: $$(addprefix $$(HANDOFF_$(1)_DIR)/,$$(HANDOFF_$(1)_VIEWS)) $(HANDOFF_FLOW)/manifest.py
	python3 $(HANDOFF_FLOW)/manifest.py --root $$(HANDOFF_$(1)_DIR) --out $$@ $$(HANDOFF_$(1)_VIEWS)
endef

# Usage: $(call handoff_corner,REVISION,CORNER). The slice's flow writes its Liberty views one corner a session.
# The top's are written here the same way, each with the slice's view of its corner.
define handoff_corner
$$(HANDOFF_$(1)_SLICE_DIR)/pktbuf_slice_$(2).lib: $$(HANDOFF_$(1)_SLICE_LIB_$(2))
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(1)_SLICE_DIR)/pktbuf_slice_$(2).spef: $$(HANDOFF_$(1)_DIR)/work/pktbuf_slice.spef
	@test "$(RC_MODELS)" = 1 || { echo "$(RC_RULES) holds $(RC_MODELS) RC models: extract each corner apart"; exit 1; }
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(1)_TOP_DIR)/pktbuf_$(2).spef: $$(HANDOFF_$(1)_TOP_SPEF)
	@test "$(RC_MODELS)" = 1 || { echo "$(RC_RULES) holds $(RC_MODELS) RC models: extract each corner apart"; exit 1; }
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(1)_TOP_DIR)/pktbuf_$(2).lib: $$(HANDOFF_$(1)_TOP_DB) $$(HANDOFF_$(1)_TOP_SPEF) $$(HANDOFF_$(1)_SLICE_LIB_$(2)) \
  $$(HANDOFF_$(1)_DIR)/work/pktbuf_views.sdc flow/top/timing_view.tcl flow/top/clock_report.tcl flow/common/rc.tcl
	@mkdir -p $$(@D)
	$$(call handoff_run,$$(HANDOFF_$(1)_DIR)/logs/timing_view_$(2).log,flow/top/timing_view.tcl,CORNER=$(2) SIGNOFF_MODE=layout \
	  VIEW_DB=$$(HANDOFF_$(1)_TOP_DB) VIEW_SPEF=$$(HANDOFF_$(1)_TOP_SPEF) VIEW_SLICE_LIB=$$(HANDOFF_$(1)_SLICE_LIB_$(2)) \
	  VIEW_SDC=$$(HANDOFF_$(1)_DIR)/work/pktbuf_views.sdc VIEW_LIB=$$@)
endef

# Usage: $(call handoff_mode,REVISION,MODE). Each sign-off mode's constraints, written by the timer on the final
# layout at the slow corner.
define handoff_mode
$$(HANDOFF_$(1)_SLICE_DIR)/pktbuf_slice_$(2).sdc: $$(HANDOFF_$(1)_SLICE_DB) $$(HANDOFF_$(1)_DIR)/work/pktbuf_slice.spef $(SLICE_SDC) flow/common/mode_sdc.tcl
	@mkdir -p $$(@D)
	$$(call handoff_run,$$(HANDOFF_$(1)_DIR)/logs/sdc_pktbuf_slice_$(2).log,flow/common/mode_sdc.tcl,CORNER=slow SIGNOFF_MODE=$(2) \
	  VIEW_DB=$$(HANDOFF_$(1)_SLICE_DB) VIEW_SPEF=$$(HANDOFF_$(1)_DIR)/work/pktbuf_slice.spef VIEW_BLOCK_LIBS= VIEW_SDC=$(SLICE_SDC) MODE_SDC=$$@)

$$(HANDOFF_$(1)_TOP_DIR)/pktbuf_$(2).sdc: $$(HANDOFF_$(1)_TOP_DB) $$(HANDOFF_$(1)_TOP_SPEF) $$(HANDOFF_$(1)_SLICE_LIB_slow) $(TOP_SDC) flow/common/mode_sdc.tcl
	@mkdir -p $$(@D)
	$$(call handoff_run,$$(HANDOFF_$(1)_DIR)/logs/sdc_pktbuf_$(2).log,flow/common/mode_sdc.tcl,CORNER=slow SIGNOFF_MODE=$(2) \
	  VIEW_DB=$$(HANDOFF_$(1)_TOP_DB) VIEW_SPEF=$$(HANDOFF_$(1)_TOP_SPEF) VIEW_BLOCK_LIBS=$$(HANDOFF_$(1)_SLICE_LIB_slow) \
	  VIEW_SDC=$(TOP_SDC) MODE_SDC=$$@)
endef

# REVISIONS
$(eval $(call handoff_sources,A0,$(A0_SLICE_RESULTS),$(A0_TOP_RESULTS)))
$(eval $(call handoff_sources,B0,$(B0_SLICE_RESULTS),$(B0_TOP_RESULTS)))
$(foreach revision,A0 B0,\
  $(eval $(call handoff_revision,$(revision))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(revision),$(corner)))) \
  $(foreach mode,$(sort $(HANDOFF_$(revision)_MODES_pktbuf_slice) $(HANDOFF_$(revision)_MODES_pktbuf)),\
    $(eval $(call handoff_mode,$(revision),$(mode)))))

handoff: $(HANDOFF_A0_DIR)/MANIFEST.tsv

# B0 has no rules that build its results here, so a missing one is named before anything starts.
HANDOFF_B0_SOURCES := $(addprefix HANDOFF_B0_,SLICE_DB SLICE_DEF SLICE_GDS SLICE_NETLIST SLICE_LEF \
  $(foreach corner,$(HANDOFF_CORNERS),SLICE_LIB_$(corner)) TOP_DB TOP_SPEF TOP_GDS TOP_NETLIST)

handoff-b0:
	@missing=0; \
	$(foreach source,$(HANDOFF_B0_SOURCES),test -s $($(source)) || { echo "handoff-b0: $(source) = $($(source)) is missing or empty"; missing=1; };) \
	if [ $$missing = 1 ]; then echo "handoff-b0: give the B0 results with B0_SLICE_RESULTS and B0_TOP_RESULTS, or each file by its name above"; exit 1; fi
	@$(MAKE) --no-print-directory $(HANDOFF_B0_DIR)/MANIFEST.tsv

# PIN MAP
# The pin tables of the integration notes, from the hand-off abstracts.
.PHONY: pin-map
pin-map: $(HANDOFF_A0_DIR)/pin_map.rst

$(HANDOFF_A0_DIR)/pin_map.rst: $(HANDOFF_A0_TOP_DIR)/pktbuf.lef $(HANDOFF_A0_SLICE_DIR)/pktbuf_slice.lef $(HANDOFF_FLOW)/pin_map.py
	{ python3 $(HANDOFF_FLOW)/pin_map.py --lef $(HANDOFF_A0_TOP_DIR)/pktbuf.lef --title "pktbuf"; echo; \
	  python3 $(HANDOFF_FLOW)/pin_map.py --lef $(HANDOFF_A0_SLICE_DIR)/pktbuf_slice.lef --title "pktbuf_slice"; } > $@
