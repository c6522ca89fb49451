SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE lane-synth lane-floorplan lane-pdn lane-place lane-abstract top-synth \
        synth-counts check-floorplan clean-lane clean-top

include tools/tools.mk

STAMP := python3 flow/common/stamp.py
BUILD := build
RTL := $(sort $(wildcard rtl/*.sv))

# PLATFORM
export PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM
export TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SRAMS := fakeram_256x128 fakeram_256x64
export MACRO_LEFS := $(SRAMS:%=$(PLATFORM)/lef/%.lef)

# Liberty of one corner: each cell group in LVT, RVT and SLVT, then the SRAMs,
# whose view is typical only.
cell_libs = $(foreach vt,LVT RVT SLVT, \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SRAM_LIBS := $(SRAMS:%=$(NLDM)/%.lib)
export LIBS_slow := $(strip $(call cell_libs,SS) $(SRAM_LIBS))
export LIBS_fast := $(strip $(call cell_libs,FF) $(SRAM_LIBS))
export LIBS_typical := $(strip $(call cell_libs,TT) $(SRAM_LIBS))

# Flops map only to DFFHQN, whose twin SDFH is swapped in after the floorplan.
# The small cells stay out as in the platform, to ease routing.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export THREADS := $(TOOL_THREADS)

# SYNTHESIS
# $(1) top, $(2) folder, $(3) SDC, $(4) black boxes, $(5) RTL files
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1) in $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" SYNTH_RTL="$(5)" \
	SYNTH_LIBS="$(LIBS_slow)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH_RUN) > $(2)/synth.log 2>&1 || { tail -n 20 $(2)/synth.log; exit 1; }
	@python3 flow/common/cell_mix.py --netlist $(2)/$(1).v --top $(1) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  | tee $(2)/cell_mix.txt
endef
SYNTH_INPUTS = $(RTL) $(SYNTH_SCRIPT) tools/tools.mk flow/common/cell_mix.py
SYNTH_SETTINGS = --set libs="$(LIBS_slow)" --set dont_use="$(DONT_USE)"

# LAYOUT STAGES
# $(1) level, $(2) stage, $(3) input database or netlist, $(4) corner, $(5) SDC
define layout
	@mkdir -p $(BUILD)/$(1)/$(2)
	@echo "layout: $(1) $(2) at the $(4) corner"
	@STAGE_DIR=$(BUILD)/$(1)/$(2) STAGE_INPUT=$(3) CORNER=$(4) SDC=$(5) DESIGN=$(1) \
	$(PNR_RUN) -log $(BUILD)/$(1)/$(2)/$(2)_$(4).log flow/$(LEVEL_$(1))/$(2).tcl > /dev/null \
	  || { tail -n 30 $(BUILD)/$(1)/$(2)/$(2)_$(4).log; exit 1; }
endef
LEVEL_pld_lane := lane
LAYOUT_INPUTS = flow/common/open_design.tcl tools/tools.mk
LAYOUT_SETTINGS = --set libs="$(LIBS_slow) $(LIBS_fast)" --set dont_use="$(DONT_USE)" \
                  --set lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" --set threads=$(THREADS)

# LANE
LANE := $(BUILD)/pld_lane
LANE_SDC := constraints/pld_lane_func.sdc

lane-synth: $(LANE)/synth/pld_lane.v
$(LANE)/synth/inputs.stamp: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) $(LANE_SDC) $(SYNTH_SETTINGS)
$(LANE)/synth/pld_lane.v: $(LANE)/synth/inputs.stamp
	$(call synthesize,pld_lane,$(LANE)/synth,$(LANE_SDC),,$(RTL))

lane-floorplan: $(LANE)/floorplan/pld_lane.odb
$(LANE)/floorplan/inputs.stamp: $(LANE)/synth/pld_lane.v FORCE
	@$(STAMP) $@ $(LANE)/synth/pld_lane.v $(LANE_SDC) $(LAYOUT_INPUTS) flow/lane/settings.toml \
	  flow/lane/floorplan.py flow/lane/floorplan.tcl flow/common/scan_swap.tcl $(LAYOUT_SETTINGS)
$(LANE)/floorplan/pld_lane.odb: $(LANE)/floorplan/inputs.stamp
	@mkdir -p $(@D)
	@python3 flow/lane/floorplan.py --settings flow/lane/settings.toml --netlist $(LANE)/synth/pld_lane.v \
	  --top pld_lane --lef $(CELL_LEFS) $(MACRO_LEFS) --plan $(LANE)/floorplan/plan.tcl \
	  | tee $(LANE)/floorplan/plan.log
	$(call layout,pld_lane,floorplan,$(LANE)/synth/pld_lane.v,slow,$(LANE_SDC))

lane-pdn: $(LANE)/pdn/pld_lane.odb
$(LANE)/pdn/inputs.stamp: $(LANE)/floorplan/pld_lane.odb FORCE
	@$(STAMP) $@ $(LANE)/floorplan/pld_lane.odb $(LANE_SDC) $(LAYOUT_INPUTS) flow/lane/pdn.tcl \
	  $(LAYOUT_SETTINGS)
$(LANE)/pdn/pld_lane.odb: $(LANE)/pdn/inputs.stamp
	$(call layout,pld_lane,pdn,$(LANE)/floorplan/pld_lane.odb,slow,$(LANE_SDC))

lane-place: $(LANE)/place/pld_lane.odb
$(LANE)/place/inputs.stamp: $(LANE)/pdn/pld_lane.odb FORCE
	@$(STAMP) $@ $(LANE)/pdn/pld_lane.odb $(LANE_SDC) $(LAYOUT_INPUTS) flow/lane/place.tcl \
	  flow/common/report_timing.tcl flow/common/path_summary.py $(LAYOUT_SETTINGS)
$(LANE)/place/pld_lane.odb: $(LANE)/place/inputs.stamp
	$(call layout,pld_lane,place,$(LANE)/pdn/pld_lane.odb,slow,$(LANE_SDC))
	@python3 flow/common/path_summary.py $(LANE)/place/setup_paths.txt > $(LANE)/place/path_summary.txt
	@python3 flow/common/cell_mix.py --netlist $(LANE)/place/pld_lane.v --top pld_lane \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) > $(LANE)/place/cell_mix.txt
	@cat $(LANE)/place/timing_summary.txt

# The lane's views come from the routed lane and its extracted wires. The
# timing views are written from an SDC without driving cells, since a view
# would count the driver into every arc, and each corner in a session of its
# own, since a second corner would mix into the first.
LANE_ABSTRACT := $(LANE)/abstract
LANE_ROUTED := $(LANE)/route/pld_lane.odb
lane-abstract: $(LANE_ABSTRACT)/pld_lane.lef $(LANE_ABSTRACT)/pld_lane_slow.lib $(LANE_ABSTRACT)/pld_lane_fast.lib \
  $(LANE_ABSTRACT)/pld_lane_typical.lib
$(LANE_ABSTRACT)/inputs.stamp: $(LANE_ROUTED) FORCE
	@$(STAMP) $@ $(LANE_ROUTED) $(LANE)/route/pld_lane.spef $(LANE_SDC) $(LAYOUT_INPUTS) flow/lane/abstract.tcl \
	  flow/lane/open_pins.py $(LAYOUT_SETTINGS) --set lef_options="$(LANE_LEF_OPTIONS)"
$(LANE_ABSTRACT)/pld_lane_abstract.sdc: $(LANE_ABSTRACT)/inputs.stamp
	grep -v set_driving_cell $(LANE_SDC) > $@
$(LANE_ABSTRACT)/pld_lane_shapes.lef $(LANE_ABSTRACT)/pld_lane_slow.lib &: $(LANE_ABSTRACT)/pld_lane_abstract.sdc
	$(call layout,pld_lane,abstract,$(LANE_ROUTED),slow,$<)
# The pins' own wires are opened, and the via cuts near the edges, which the
# abstract leaves out, come from the lane's GDS.
$(LANE_ABSTRACT)/pld_lane.lef: $(LANE_ABSTRACT)/pld_lane_shapes.lef $(LANE)/final/pld_lane.gds \
  flow/lane/open_pins.py flow/lane/edge_cuts.py
	python3 flow/lane/open_pins.py $< $(LANE_ABSTRACT)/pld_lane_open.lef
	$(PYTHON_EXE) flow/lane/edge_cuts.py $(LANE_ABSTRACT)/pld_lane_open.lef $@ --gds $(LANE)/final/pld_lane.gds
$(LANE_ABSTRACT)/pld_lane_fast.lib: $(LANE_ABSTRACT)/pld_lane_abstract.sdc
	$(call layout,pld_lane,abstract,$(LANE_ROUTED),fast,$<)
$(LANE_ABSTRACT)/pld_lane_typical.lib: $(LANE_ABSTRACT)/pld_lane_abstract.sdc
	$(call layout,pld_lane,abstract,$(LANE_ROUTED),typical,$<)

# Trial widths: each synthesis reads a copy of the package in its own folder
# with the width replaced, so the committed package stays as it is.
TRIAL_WIDTHS := 2 3 4
synth-counts: $(TRIAL_WIDTHS:%=$(LANE)/synth_d%/pld_lane.v)
	@for width in $(TRIAL_WIDTHS); do \
	  echo "DECODE_WIDTH $$width"; cat $(LANE)/synth_d$$width/cell_mix.txt; done
$(LANE)/synth_d%/inputs.stamp: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) $(LANE_SDC) $(SYNTH_SETTINGS) --set width=$*
$(LANE)/synth_d%/pld_lane.v: $(LANE)/synth_d%/inputs.stamp
	@mkdir -p $(@D)/package
	@sed 's/localparam int DECODE_WIDTH = [0-9]*;/localparam int DECODE_WIDTH = $*;/' rtl/pld_pkg.sv \
	  > $(@D)/package/pld_pkg.sv
	@grep -q "localparam int DECODE_WIDTH = $*;" $(@D)/package/pld_pkg.sv
	$(call synthesize,pld_lane,$(LANE)/synth_d$*,$(LANE_SDC),,$(@D)/package/pld_pkg.sv $(filter-out rtl/pld_pkg.sv,$(RTL)))

check-floorplan: $(LANE)/place/pld_lane.odb $(BUILD)/pld_top/place/pld_top.odb
	python3 scripts/check_floorplan.py flow/lane/settings.toml
	python3 scripts/check_floorplan.py flow/top/settings.toml

# TOP
TOP := $(BUILD)/pld_top
# Release 1.2: the functional ECO on the routed top of release 1.1.
ECO := $(BUILD)/pld_top_eco
TOP_SDC := constraints/pld_top_func.sdc
TOP_SDC_SOURCES := $(TOP_SDC) constraints/pld_top_modes.tcl

top-synth: $(TOP)/synth/pld_top.v
$(TOP)/synth/inputs.stamp: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) $(TOP_SDC_SOURCES) $(SYNTH_SETTINGS)
$(TOP)/synth/pld_top.v: $(TOP)/synth/inputs.stamp
	$(call synthesize,pld_top,$(TOP)/synth,$(TOP_SDC),pld_lane,$(RTL))

-include flow/top.mk
-include flow/checks.mk
-include flow/eco.mk
-include tools/equiv.mk
-include tools/xsim.mk
-include tools/scan_shift.mk

clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

# CHECKS
# The placed and routed slack and the router's violations of each level
# against the pending list.
.PHONY: check-slack ci
check-slack:
	python3 scripts/check_slack.py pld_lane pld_top
	python3 scripts/check_slack.py pld_lane pld_top pld_top_eco --stage final

# The integration run: function checks of both levels beside the flow, its early
# sign-off, the floorplan and slack checks and the equivalence proofs.
ci:
	python3 scripts/run_checks.py

# PICTURES
# The final layouts, drawn by the open tool's viewer without a display at
# full size and then scaled down for the README and the plan.
.PHONY: doc-pictures
doc-pictures: $(ECO)/final/pld_top_routed.png $(LANE)/final/pld_lane_routed.png
	$(PYTHON_EXE) flow/common/shrink_picture.py $(ECO)/final/pld_top_routed.png doc/pld_top_routed.png 1400
	$(PYTHON_EXE) flow/common/shrink_picture.py $(LANE)/final/pld_lane_routed.png doc/pld_lane_routed.png 800

define routed_picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_PNG=$@ PICTURE_WIDTH=$(3) \
	  openroad -gui -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/common/routed_picture.tcl \
	  > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }
endef
$(LANE)/final/pld_lane_routed.png: $(LANE)/final/pld_lane.odb flow/common/routed_picture.tcl
	$(call routed_picture,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(LANE)/final/pld_lane.def,3000)
$(TOP)/final/pld_top_routed.png: $(TOP)/final/pld_top.odb flow/common/routed_picture.tcl
	$(call routed_picture,$(TECH_LEF) $(CELL_LEFS) $(LANE_ABSTRACT)/pld_lane.lef,$(TOP)/final/pld_top.def,4000)

$(LANE)/place/pld_lane_placed.png: $(LANE)/place/pld_lane.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	PICTURE_DEF=$(LANE)/place/pld_lane.def PICTURE_PNG=$@ PICTURE_WIDTH=3000 \
	  openroad -gui -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/top/picture.tcl \
	  > $(LANE)/place/picture.log 2>&1 || { tail -n 20 $(LANE)/place/picture.log; exit 1; }

# Static drop of each net from the last sign-off run of each level, and the
# bump map. Point IR_REPORTS_TOP and IR_REPORTS_LANE at another run's ir folder
# to draw that run.
IR_REPORTS_TOP ?= $(BUILD)/signoff/pld_top/ir
IR_REPORTS_LANE ?= $(BUILD)/signoff/pld_lane/ir
IR_PLAN ?= $(TOP)/floorplan/plan.json
IR_BUMPS ?= $(TOP)/floorplan/bumps.csv
IR_LANE_DEF ?= $(LANE)/final/pld_lane.def
DROP_PICTURE := python3 scripts/drop_picture.py
.PHONY: doc-ir
doc-ir:
	$(DROP_PICTURE) drop $(IR_REPORTS_TOP)/VDD.voltage.csv --net VDD --label pld_top --plan $(IR_PLAN) \
	  --bumps $(IR_BUMPS) --out doc/ir_top_VDD.png
	$(DROP_PICTURE) drop $(IR_REPORTS_TOP)/VDD_DEC.voltage.csv --net VDD_DEC --label pld_top --plan $(IR_PLAN) \
	  --bumps $(IR_BUMPS) --out doc/ir_top_VDD_DEC.png
	$(DROP_PICTURE) drop $(IR_REPORTS_TOP)/VSS.voltage.csv --net VSS --ground --label pld_top --plan $(IR_PLAN) \
	  --bumps $(IR_BUMPS) --out doc/ir_top_VSS.png
	$(DROP_PICTURE) drop $(IR_REPORTS_LANE)/VDD.voltage.csv --net VDD --label pld_lane --def $(IR_LANE_DEF) \
	  --width 640 --out doc/ir_lane_VDD.png
	$(DROP_PICTURE) drop $(IR_REPORTS_LANE)/VSS.voltage.csv --net VSS --ground --label pld_lane --def $(IR_LANE_DEF) \
	  --width 640 --out doc/ir_lane_VSS.png
	$(DROP_PICTURE) bumps $(IR_BUMPS) --plan $(IR_PLAN) --label pld_top --out doc/bumps_top.png

# CLOCK TREE AND ROUTING OF THE LANE
# These stages time the slow and fast corners in one session, so that repair
# sees setup and hold together. $(1) level, $(2) stage, $(3) input database,
# $(4) SDC
LAYOUT_CORNERS := slow fast
define layout_corners
	@mkdir -p $(BUILD)/$(1)/$(2)
	@echo "layout: $(1) $(2) at the corners $(LAYOUT_CORNERS)"
	@STAGE_DIR=$(BUILD)/$(1)/$(2) STAGE_INPUT=$(3) CORNERS="$(LAYOUT_CORNERS)" SDC=$(4) DESIGN=$(1) \
	$(PNR_RUN) -log $(BUILD)/$(1)/$(2)/$(2).log flow/$(LEVEL_$(1))/$(2).tcl > /dev/null \
	  || { tail -n 30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }
	@cat $(BUILD)/$(1)/$(2)/timing_summary.txt
endef
CORNER_INPUTS = flow/common/open_corners.tcl flow/common/report_corners.tcl tools/tools.mk
CORNER_SETTINGS = $(LAYOUT_SETTINGS) --set corners="$(LAYOUT_CORNERS)"

.PHONY: lane-stitch lane-cts lane-route
lane-stitch: $(LANE)/stitch/pld_lane.odb
$(LANE)/stitch/inputs.stamp: $(LANE)/place/pld_lane.odb FORCE
	@$(STAMP) $@ $(LANE)/place/pld_lane.odb $(LANE_SDC) $(CORNER_INPUTS) flow/lane/stitch.tcl \
	  flow/common/scan_stitch.tcl $(CORNER_SETTINGS)
$(LANE)/stitch/pld_lane.odb: $(LANE)/stitch/inputs.stamp
	$(call layout_corners,pld_lane,stitch,$(LANE)/place/pld_lane.odb,$(LANE_SDC))

lane-cts: $(LANE)/cts/pld_lane.odb
$(LANE)/cts/inputs.stamp: $(LANE)/stitch/pld_lane.odb FORCE
	@$(STAMP) $@ $(LANE)/stitch/pld_lane.odb $(LANE_SDC) $(CORNER_INPUTS) flow/lane/cts.tcl \
	  flow/common/sram_clock_check.tcl $(CORNER_SETTINGS)
$(LANE)/cts/pld_lane.odb: $(LANE)/cts/inputs.stamp
	$(call layout_corners,pld_lane,cts,$(LANE)/stitch/pld_lane.odb,$(LANE_SDC))

lane-route: $(LANE)/route/pld_lane.odb
$(LANE)/route/inputs.stamp: $(LANE)/cts/pld_lane.odb FORCE
	@$(STAMP) $@ $(LANE)/cts/pld_lane.odb $(LANE_SDC) $(CORNER_INPUTS) flow/lane/route.tcl \
	  flow/common/report_overflow.tcl $(CORNER_SETTINGS)
$(LANE)/route/pld_lane.odb: $(LANE)/route/inputs.stamp
	$(call layout_corners,pld_lane,route,$(LANE)/cts/pld_lane.odb,$(LANE_SDC))

# GDS
# The routed DEF is streamed with the platform's layer map, each cell from
# the kit's layout. The SRAMs have no layout in the kit and stay empty cells.
KIT_GDS := $(foreach flavor,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
MERGE_GDS = $(PYTHON_EXE) flow/common/merge_gds.py --lyt $(PLATFORM)/KLayout/asap7.lyt --empty 'fakeram_.*'

# FINAL VIEWS
# The last database of a level, with its DEF, netlist, extracted wires and
# timing summary, is copied into final/, where the GDS, the checks, sign-off
# and the hand-off read it. The lane's is the routed one.
FINAL_FILES := odb def v spef
define final_copy
	@mkdir -p $(@D)
	@for kind in $(FINAL_FILES); do cp $(1)/$(2).$$kind $(@D)/; done
	@cp $(1)/timing_summary.txt $(@D)/
endef

.PHONY: lane-final lane-gds
lane-final: $(LANE)/final/pld_lane.odb
$(LANE)/final/pld_lane.odb: $(LANE)/route/pld_lane.odb
	$(call final_copy,$(LANE)/route,pld_lane)

lane-gds: $(LANE)/final/pld_lane.gds
$(LANE)/final/inputs.stamp: $(LANE)/final/pld_lane.odb FORCE
	@$(STAMP) $@ $(LANE)/final/pld_lane.def flow/common/merge_gds.py --set gds="$(KIT_GDS)" \
	  --set lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)"
$(LANE)/final/pld_lane.gds: $(LANE)/final/inputs.stamp
	$(MERGE_GDS) --def $(LANE)/final/pld_lane.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(KIT_GDS) --out $@ | tee $(@D)/merge.log

# THRESHOLD VOLTAGE MIX
# The specification allows SLVT on at most 28% of the cells of each level,
# counted on the routed netlists, fill and taps left out.
VT_STAGE ?= final
VT_TOP ?= $(ECO)
.PHONY: check-vt
check-vt: $(LANE)/$(VT_STAGE)/pld_lane.v $(VT_TOP)/$(VT_STAGE)/pld_top.v
	python3 flow/common/cell_mix.py --netlist $(LANE)/$(VT_STAGE)/pld_lane.v --top pld_lane \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) > $(LANE)/$(VT_STAGE)/cell_mix.txt
	python3 flow/common/cell_mix.py --netlist $(VT_TOP)/$(VT_STAGE)/pld_top.v --top pld_top \
	  --lef $(CELL_LEFS) $(LANE_ABSTRACT)/pld_lane.lef > $(VT_TOP)/$(VT_STAGE)/cell_mix.txt
	python3 scripts/check_vt.py $(LANE)/$(VT_STAGE)/cell_mix.txt $(VT_TOP)/$(VT_STAGE)/cell_mix.txt

# HAND-OFF VIEWS
# Each level's GDS, netlist, extracted wires, constraints, power intent,
# abstract and timing views. The top's views are those of the ECO of
# release 1.2. The kit has one extraction deck, so the SPEF of every corner
# holds the same wires. MANIFEST.txt lists every file with its
# size and SHA-256, and the commit and state of the checkout that made them.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

# PLAIN CONSTRAINTS
# Each mode's SDC is read on the final layout with its extracted wires and
# the tree built, and written back out as the timer holds it, so that every
# port budget names its reference register pin and the file needs no helper.
# The register nearest the mean arrival is another one at each corner, so
# each corner has a file of its own. A second session times the written file
# alone, and the slack through every input and at every endpoint must match
# the first session's within 0.1 ps. The CHECK_ variables name the layouts
# that are read, and PLAIN_SDC the folder that is written.
PLAIN_SDC ?= $(BUILD)/plain_sdc
PLAIN_SDC_INPUTS := flow/checks/sdc_timing.tcl flow/checks/sdc_write.tcl flow/checks/sdc_read.tcl \
  scripts/check_plain_sdc.py
LANE_PLAIN_SDC := $(foreach mode,$(LANE_MODES),$(HANDOFF_CORNERS:%=$(PLAIN_SDC)/pld_lane/pld_lane_$(mode)_%.sdc))
TOP_PLAIN_SDC := $(foreach mode,$(TOP_MODES),$(HANDOFF_CORNERS:%=$(PLAIN_SDC)/pld_top/pld_top_$(mode)_%.sdc))
stem_corner = $(lastword $(subst _, ,$(1)))
stem_mode = $(patsubst %_$(call stem_corner,$(1)),%,$(1))

# $(1) level, $(2) mode, $(3) corner, $(4) database, $(5) SPEF, $(6) Liberty
define plain_sdc
	@$(call check_inputs,$(4) $(5) $(6))
	$(call check_session,$(1),flow/checks/sdc_write.tcl,$(4),$(3),$(2),constraints/$(1)_$(2).sdc,$(5),$(@D),$(6))
	$(call check_session,$(1),flow/checks/sdc_read.tcl,$(4),$(3),$(2),$@,$(5),$(@D),$(6))
	@python3 scripts/check_plain_sdc.py --label "$(1) $(2) at $(3)" --sdc $@ --original $(@D)/original_$(2)_$(3) \
	  --written $(@D)/written_$(2)_$(3) --report $(@D)/compare_$(2)_$(3).txt
endef
$(PLAIN_SDC)/pld_lane/pld_lane_%.sdc: $(CHECK_LANE_DB) $(LANE_MODES:%=constraints/pld_lane_%.sdc) $(PLAIN_SDC_INPUTS)
	$(call plain_sdc,pld_lane,$(call stem_mode,$*),$(call stem_corner,$*),$(CHECK_LANE_DB),$(CHECK_LANE_SPEF), \
	  $(LIBS_$(call stem_corner,$*)))
$(PLAIN_SDC)/pld_top/pld_top_%.sdc: $(CHECK_TOP_DB) $(foreach corner,$(HANDOFF_CORNERS),$(CHECK_LANE_VIEW_$(corner))) \
  $(TOP_MODES:%=constraints/pld_top_%.sdc) constraints/pld_top_modes.tcl $(PLAIN_SDC_INPUTS)
	$(call plain_sdc,pld_top,$(call stem_mode,$*),$(call stem_corner,$*),$(CHECK_TOP_DB),$(CHECK_TOP_SPEF), \
	  $(call top_check_libs,$(call stem_corner,$*)))

.PHONY: handoff plain-sdc
plain-sdc: $(LANE_PLAIN_SDC) $(TOP_PLAIN_SDC)
	@cat $(PLAIN_SDC)/pld_lane/compare_*.txt $(PLAIN_SDC)/pld_top/compare_*.txt | grep -v '^pld_.* plain constraints: PASS$$'

handoff: lane-gds lane-abstract eco-gds eco-abstract $(LANE_PLAIN_SDC) $(TOP_PLAIN_SDC)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pld_lane $(HANDOFF)/pld_top
	cp $(LANE)/final/pld_lane.gds $(LANE)/final/pld_lane.v \
	  $(LANE_ABSTRACT)/pld_lane.lef $(LANE_ABSTRACT)/pld_lane_slow.lib $(LANE_ABSTRACT)/pld_lane_typical.lib \
	  $(LANE_ABSTRACT)/pld_lane_fast.lib $(LANE_PLAIN_SDC) upf/pld_lane.upf $(HANDOFF)/pld_lane/
	cp $(ECO)/final/pld_top.gds $(ECO)/final/pld_top.v $(TOP_PLAIN_SDC) \
	  upf/pld_top.upf $(ECO_ABSTRACT)/pld_top.lef $(ECO_ABSTRACT)/pld_top_slow.lib \
	  $(ECO_ABSTRACT)/pld_top_typical.lib $(ECO_ABSTRACT)/pld_top_fast.lib $(HANDOFF)/pld_top/
	cp $(TOP)/floorplan/bumps.csv $(TOP)/floorplan/pins.csv $(TOP)/stitch/scan_chains.txt $(HANDOFF)/pld_top/
	cp $(LANE)/stitch/scan_chains.txt $(HANDOFF)/pld_lane/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LANE)/final/pld_lane.spef $(HANDOFF)/pld_lane/pld_lane_$$corner.spef; \
	  cp $(ECO)/final/pld_top.spef $(HANDOFF)/pld_top/pld_top_$$corner.spef; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF)
	python3 scripts/handoff_manifest.py --check $(HANDOFF)
	@ls -l $(HANDOFF)/pld_lane $(HANDOFF)/pld_top

# MUTANT SURVIVOR PROOFS
# Two top survivors that the mutation check leaves undecided at this size,
# each proved equal to the RTL on its own cone, on the frozen RTL and on the
# ECO's patched copy. BAD=1 puts copies that do differ in their place, and
# the target then fails.
.PHONY: survivor-proofs
survivor-proofs: eco-sources
	python3 scripts/survivor_proofs.py --rtl rtl --work $(BUILD)/formal/frozen $(if $(BAD),--bad)
	python3 scripts/survivor_proofs.py --eco --rtl $(ECO_SRC)/rtl --work $(BUILD)/formal/eco $(if $(BAD),--bad)

# SIGN-OFF
# Both levels from this checkout to GDS, the top's ECO included, the
# sign-off command on the lane and on the ECO's top, lane first, and the
# project's own checks of what the command does not measure, on the same
# views.
# Every step runs, and the target fails if any one failed. Each run records
# its figures in runs/signoff.csv. RELEASE=1 applies the release bars
# instead, and such a run compares its figures with runs/signoff.csv
# without writing it.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS := $(if $(RELEASE),--release,--record)
.PHONY: signoff
signoff: handoff
	status=0; \
	signoff run signoff/pld_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/pld_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for target in check-floorplan check-slack check-vt equiv xsim xsim-netbench scan-shift check-clocks flat-timing \
	  check-ir check-idle-power check-upf survivor-proofs; do \
	  $(MAKE) $$target EQUIV_STAGE=final XSIM_STAGE=final SCAN_SHIFT_STAGE=final || status=1; \
	done; \
	exit $$status
