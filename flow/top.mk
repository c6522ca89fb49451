# TOP LAYOUT
TOP_NETLIST := $(TOP)/synth/pld_top.v
TOP_SETTINGS := flow/top/settings.toml
TOP_LANE_LEF ?= $(LANE_ABSTRACT)/pld_lane.lef
TOP_LANE_LIB_slow ?= $(LANE_ABSTRACT)/pld_lane_slow.lib
TOP_LANE_LIB_fast ?= $(LANE_ABSTRACT)/pld_lane_fast.lib
TOP_PLAN_DIR := $(TOP)/floorplan
TOP_CONSTRAINTS := $(TOP_SDC) constraints/pld_top_modes.tcl

.PHONY: top-floorplan top-place top-modes top-ir-estimate top-picture

# A stage of the top, where the lane's abstract stands beside the kit's views.
# $(1) stage, $(2) input database or netlist, $(3) SDC
define top_layout
	@mkdir -p $(TOP)/$(1)
	MACRO_LEFS="$(TOP_LANE_LEF)" LIBS_slow="$(call cell_libs,SS) $(TOP_LANE_LIB_slow)" \
	TOP_PLAN=$(TOP_PLAN_DIR)/plan.tcl TOP_PINS=$(TOP_PLAN_DIR)/pins.tcl \
	TOP_BUMPS=$(TOP_PLAN_DIR)/bumps.csv TOP_BUMP_PREFIX=$(TOP_PLAN_DIR)/bumps_ \
	STAGE_DIR=$(TOP)/$(1) STAGE_INPUT=$(2) CORNER=slow SDC=$(3) DESIGN=pld_top \
	$(PNR_RUN) -log $(TOP)/$(1)/$(1)_slow.log flow/top/$(1).tcl > /dev/null \
	  || { tail -n 30 $(TOP)/$(1)/$(1)_slow.log; exit 1; }
endef
TOP_LAYOUT_SETTINGS = $(LAYOUT_SETTINGS) --set lane_lef=$(TOP_LANE_LEF) \
                      --set lane_libs="$(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast)"

# FLOORPLAN, PINS, BUMPS AND GRID
top-floorplan: $(TOP_PLAN_DIR)/pld_top.odb
$(TOP_PLAN_DIR)/inputs.stamp: $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_LANE_LIB_slow) FORCE
	@mkdir -p $(TOP_PLAN_DIR)
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_LANE_LIB_slow) $(TOP_CONSTRAINTS) $(LAYOUT_INPUTS) \
	  $(TOP_SETTINGS) flow/top/floorplan.py flow/top/pins.py flow/top/bumps.py \
	  flow/top/floorplan.tcl flow/top/grid.tcl flow/common/scan_swap.tcl $(TOP_LAYOUT_SETTINGS)
$(TOP_PLAN_DIR)/pld_top.odb: $(TOP_PLAN_DIR)/inputs.stamp
	python3 flow/top/floorplan.py --settings $(TOP_SETTINGS) --lane-lef $(TOP_LANE_LEF) \
	  --json $(TOP_PLAN_DIR)/plan.json --tcl $(TOP_PLAN_DIR)/plan.tcl | tee $(TOP_PLAN_DIR)/plan.log
	python3 flow/top/pins.py --settings $(TOP_SETTINGS) --plan $(TOP_PLAN_DIR)/plan.json \
	  --netlist $(TOP_NETLIST) --tcl $(TOP_PLAN_DIR)/pins.tcl --table $(TOP_PLAN_DIR)/pins.csv \
	  | tee -a $(TOP_PLAN_DIR)/plan.log
	python3 flow/top/bumps.py --settings $(TOP_SETTINGS) --plan $(TOP_PLAN_DIR)/plan.json \
	  --csv $(TOP_PLAN_DIR)/bumps.csv --vsrc-prefix $(TOP_PLAN_DIR)/bumps_ | tee -a $(TOP_PLAN_DIR)/plan.log
	$(call top_layout,floorplan,$(TOP_NETLIST),$(TOP_SDC))

# GRID-ONLY IR ESTIMATE
top-ir-estimate: $(TOP)/ir_estimate/ir_summary.txt
$(TOP)/ir_estimate/inputs.stamp: $(TOP_PLAN_DIR)/pld_top.odb FORCE
	@mkdir -p $(TOP)/ir_estimate
	@$(STAMP) $@ $(TOP_PLAN_DIR)/pld_top.odb $(TOP_CONSTRAINTS) $(LAYOUT_INPUTS) $(TOP_SETTINGS) \
	  flow/top/ir_estimate.tcl $(TOP_LAYOUT_SETTINGS)
$(TOP)/ir_estimate/ir_summary.txt: $(TOP)/ir_estimate/inputs.stamp
	$(call top_layout,ir_estimate,$(TOP_PLAN_DIR)/pld_top.odb,$(TOP_SDC))

# PLACEMENT
top-place: $(TOP)/place/pld_top.odb $(TOP)/place/pld_top_placed.png
$(TOP)/place/inputs.stamp: $(TOP_PLAN_DIR)/pld_top.odb FORCE
	@mkdir -p $(TOP)/place
	@$(STAMP) $@ $(TOP_PLAN_DIR)/pld_top.odb $(TOP_CONSTRAINTS) $(LAYOUT_INPUTS) $(TOP_SETTINGS) \
	  flow/top/place.tcl flow/common/report_timing.tcl flow/common/path_summary.py $(TOP_LAYOUT_SETTINGS)
$(TOP)/place/pld_top.odb: $(TOP)/place/inputs.stamp
	$(call top_layout,place,$(TOP_PLAN_DIR)/pld_top.odb,$(TOP_SDC))
	python3 flow/common/path_summary.py $(TOP)/place/setup_paths.txt | tee $(TOP)/place/path_summary.txt

# OTHER MODES ON THE PLACEMENT
# lanes_off and shift are timed once on the func placement, each from its
# own SDC, as the placement is repaired in func alone.
TOP_OTHER_MODES := lanes_off shift
top-modes: $(TOP_OTHER_MODES:%=$(TOP)/modes/%_summary.txt)
$(TOP)/modes/%_summary.txt: $(TOP)/place/pld_top.odb constraints/pld_top_%.sdc $(TOP_CONSTRAINTS) flow/top/modes.tcl
	@mkdir -p $(@D)
	MACRO_LEFS="$(TOP_LANE_LEF)" LIBS_slow="$(call cell_libs,SS) $(TOP_LANE_LIB_slow)" \
	STAGE_DIR=$(@D) STAGE_INPUT=$< CORNER=slow SDC=constraints/pld_top_$*.sdc DESIGN=pld_top MODE=$* \
	$(PNR_RUN) -log $(@D)/$*_slow.log flow/top/modes.tcl > /dev/null \
	  || { tail -n 30 $(@D)/$*_slow.log; exit 1; }
	@cat $@

# PICTURE
# The router draws no picture, so the open tool's viewer renders the DEF
# without a display.
top-picture: $(TOP)/place/pld_top_placed.png
$(TOP)/place/pld_top_placed.png: $(TOP)/place/pld_top.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_LANE_LEF)" \
	PICTURE_DEF=$(TOP)/place/pld_top.def PICTURE_PNG=$@ PICTURE_WIDTH=4000 \
	  openroad -gui -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/top/picture.tcl \
	  > $(TOP)/place/picture.log 2>&1 || { tail -n 20 $(TOP)/place/picture.log; exit 1; }

# SCAN, CLOCK TREE AND ROUTING OF THE TOP
# These stages time the slow and fast corners in one session, each with the
# lane's view of that corner, so that repair sees setup and hold together.
# $(1) stage, $(2) input database, $(3) and $(4) the lane's slow and fast views
define top_corners
	@mkdir -p $(TOP)/$(1)
	@echo "layout: pld_top $(1) at the corners $(LAYOUT_CORNERS)"
	@MACRO_LEFS="$(TOP_LANE_LEF)" LIBS_slow="$(call cell_libs,SS) $(3)" LIBS_fast="$(call cell_libs,FF) $(4)" \
	TOP_PLAN=$(TOP_PLAN_DIR)/plan.tcl STAGE_DIR=$(TOP)/$(1) STAGE_INPUT=$(2) CORNERS="$(LAYOUT_CORNERS)" \
	SDC=$(TOP_SDC) DESIGN=pld_top \
	$(PNR_RUN) -log $(TOP)/$(1)/$(1).log flow/top/$(1).tcl > /dev/null \
	  || { tail -n 30 $(TOP)/$(1)/$(1).log; exit 1; }
	@cat $(TOP)/$(1)/timing_summary.txt
endef
TOP_CORNER_INPUTS = $(TOP_CONSTRAINTS) $(CORNER_INPUTS) $(TOP_PLAN_DIR)/plan.tcl
TOP_CORNER_SETTINGS = $(TOP_LAYOUT_SETTINGS) --set corners="$(LAYOUT_CORNERS)"

.PHONY: top-stitch top-cts top-groute top-route
top-stitch: $(TOP)/stitch/pld_top.odb
$(TOP)/stitch/inputs.stamp: $(TOP)/place/pld_top.odb $(TOP_LANE_LIB_fast) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP)/place/pld_top.odb $(TOP_LANE_LIB_fast) $(TOP_CORNER_INPUTS) flow/top/stitch.tcl $(TOP_CORNER_SETTINGS)
$(TOP)/stitch/pld_top.odb: $(TOP)/stitch/inputs.stamp
	$(call top_corners,stitch,$(TOP)/place/pld_top.odb,$(TOP_LANE_LIB_slow),$(TOP_LANE_LIB_fast))

# The lane's abstract comes from the routed lane, with its clock tree, so its
# clock pin carries the tree's root and insertion delay, and every stage
# from the clock tree on times the lane with it.
TOP_TREE_VIEWS := $(TOP_LANE_LIB_slow) $(TOP_LANE_LIB_fast)

top-cts: $(TOP)/cts/pld_top.odb
$(TOP)/cts/inputs.stamp: $(TOP)/stitch/pld_top.odb $(TOP_TREE_VIEWS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP)/stitch/pld_top.odb $(TOP_TREE_VIEWS) $(TOP_CORNER_INPUTS) flow/top/cts.tcl \
	  flow/top/port_clock.tcl $(TOP_CORNER_SETTINGS)
$(TOP)/cts/pld_top.odb: $(TOP)/cts/inputs.stamp
	$(call top_corners,cts,$(TOP)/stitch/pld_top.odb,$(TOP_LANE_LIB_slow),$(TOP_LANE_LIB_fast))

top-groute: $(TOP)/groute/pld_top.odb
$(TOP)/groute/inputs.stamp: $(TOP)/cts/pld_top.odb $(TOP_TREE_VIEWS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP)/cts/pld_top.odb $(TOP_TREE_VIEWS) $(TOP_CORNER_INPUTS) flow/top/groute.tcl \
	  flow/top/port_clock.tcl flow/common/report_overflow.tcl $(TOP_CORNER_SETTINGS)
$(TOP)/groute/pld_top.odb: $(TOP)/groute/inputs.stamp
	$(call top_corners,groute,$(TOP)/cts/pld_top.odb,$(TOP_LANE_LIB_slow),$(TOP_LANE_LIB_fast))

top-route: $(TOP)/route/pld_top.odb
$(TOP)/route/inputs.stamp: $(TOP)/groute/pld_top.odb $(TOP_TREE_VIEWS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP)/groute/pld_top.odb $(TOP_TREE_VIEWS) $(TOP_CORNER_INPUTS) flow/top/route.tcl \
	  flow/top/port_clock.tcl flow/common/report_overflow.tcl $(TOP_CORNER_SETTINGS)
$(TOP)/route/pld_top.odb: $(TOP)/route/inputs.stamp
	$(call top_corners,route,$(TOP)/groute/pld_top.odb,$(TOP_LANE_LIB_slow),$(TOP_LANE_LIB_fast))

# ECO ON THE ROUTED TOP
# Scripted repairs of the last setup misses on the routed database, with
# only the touched nets routed again.
.PHONY: top-eco
top-eco: $(TOP)/eco/pld_top.odb
$(TOP)/eco/inputs.stamp: $(TOP)/route/pld_top.odb $(TOP_TREE_VIEWS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP)/route/pld_top.odb $(TOP)/route/pld_top.spef $(TOP_TREE_VIEWS) $(TOP_CORNER_INPUTS) \
	  flow/top/eco.tcl flow/top/port_clock.tcl $(TOP_CORNER_SETTINGS)
$(TOP)/eco/pld_top.odb: $(TOP)/eco/inputs.stamp
	$(call top_corners,eco,$(TOP)/route/pld_top.odb,$(TOP_LANE_LIB_slow),$(TOP_LANE_LIB_fast))

# GDS
# The routed DEF is streamed with the kit's cells and the lane's own GDS in
# place of its abstract. The SRAMs inside the lane stay empty cells. The
# reader takes a relative LEF path from the DEF's folder, so the lane's LEF
# is named by its full path, or the mirrored lanes lose their height.
# The top's final views are those after its ECO.
.PHONY: top-final top-gds
top-final: $(TOP)/final/pld_top.odb
$(TOP)/final/pld_top.odb: $(TOP)/eco/pld_top.odb
	$(call final_copy,$(TOP)/eco,pld_top)

top-gds: $(TOP)/final/pld_top.gds
$(TOP)/final/inputs.stamp: $(TOP)/final/pld_top.odb $(LANE)/final/pld_lane.gds FORCE
	@$(STAMP) $@ $(TOP)/final/pld_top.def $(LANE)/final/pld_lane.gds $(TOP_LANE_LEF) flow/common/merge_gds.py \
	  --set gds="$(KIT_GDS)" --set lefs="$(TECH_LEF) $(CELL_LEFS)"
$(TOP)/final/pld_top.gds: $(TOP)/final/inputs.stamp
	$(MERGE_GDS) --def $(TOP)/final/pld_top.def --lef $(TECH_LEF) $(CELL_LEFS) $(abspath $(TOP_LANE_LEF)) \
	  --gds $(KIT_GDS) $(LANE)/final/pld_lane.gds --out $@ | tee $(@D)/merge.log

# SIGN-OFF FEED POINTS
# The sign-off configuration includes the grid stage's feed points under
# each bump, as a committed copy, so that the function checks can read the
# configuration before any layout exists. The check fails when the copy no
# longer matches the floorplan.
TOP_POWER_SOURCES := signoff/pld_top_power.toml
.PHONY: top-power-sources check-power-sources
top-power-sources: $(TOP_PLAN_DIR)/pld_top.odb
	{ echo "# Generated by make top-power-sources from the top floorplan's bump map. Do not edit."; \
	  cat $(TOP_PLAN_DIR)/power_sources.toml; } > $(TOP_POWER_SOURCES)
check-power-sources: $(TOP_PLAN_DIR)/pld_top.odb
	tail -n +2 $(TOP_POWER_SOURCES) | diff -q - $(TOP_PLAN_DIR)/power_sources.toml \
	  || { echo "check-power-sources: $(TOP_POWER_SOURCES) differs from the floorplan, run make top-power-sources"; exit 1; }

# HAND-OFF ABSTRACT
# The top's own LEF and timing views for the chip, from the final database.
# As for the lane, the views are written from constraints without driving
# cells, one corner a session.
TOP_ABSTRACT := $(TOP)/abstract
.PHONY: top-abstract
top-abstract: $(TOP_ABSTRACT)/pld_top.lef $(TOP_ABSTRACT)/pld_top_fast.lib $(TOP_ABSTRACT)/pld_top_typical.lib
$(TOP_ABSTRACT)/inputs.stamp: $(TOP)/final/pld_top.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP)/final/pld_top.odb $(TOP)/final/pld_top.spef $(TOP_CONSTRAINTS) $(LAYOUT_INPUTS) \
	  flow/top/abstract.tcl $(TOP_LAYOUT_SETTINGS)
$(TOP_ABSTRACT)/pld_top_func.sdc: $(TOP_ABSTRACT)/inputs.stamp
	grep -v set_driving_cell constraints/pld_top_modes.tcl > $(@D)/pld_top_modes.tcl
	cp $(TOP_SDC) $@
define top_abstract
	@echo "layout: pld_top abstract at the $(1) corner"
	@MACRO_LEFS="$(TOP_LANE_LEF)" LIBS_$(1)="$(call cell_libs,$(2)) $(3)" \
	STAGE_DIR=$(TOP_ABSTRACT) STAGE_INPUT=$(TOP)/final/pld_top.odb CORNER=$(1) \
	SDC=$(TOP_ABSTRACT)/pld_top_func.sdc DESIGN=pld_top \
	$(PNR_RUN) -log $(TOP_ABSTRACT)/abstract_$(1).log flow/top/abstract.tcl > /dev/null \
	  || { tail -n 30 $(TOP_ABSTRACT)/abstract_$(1).log; exit 1; }
endef
$(TOP_ABSTRACT)/pld_top.lef $(TOP_ABSTRACT)/pld_top_slow.lib &: $(TOP_ABSTRACT)/pld_top_func.sdc
	$(call top_abstract,slow,SS,$(TOP_LANE_LIB_slow))
$(TOP_ABSTRACT)/pld_top_fast.lib: $(TOP_ABSTRACT)/pld_top_func.sdc
	$(call top_abstract,fast,FF,$(TOP_LANE_LIB_fast))
$(TOP_ABSTRACT)/pld_top_typical.lib: $(TOP_ABSTRACT)/pld_top_func.sdc $(LANE_ABSTRACT)/pld_lane_typical.lib
	$(call top_abstract,typical,TT,$(LANE_ABSTRACT)/pld_lane_typical.lib)
