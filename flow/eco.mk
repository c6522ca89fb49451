# FUNCTIONAL ECO OF THE TOP
# Release 1.2 changes the top's logic on the routed database of release 1.1,
# which the top's own stages still build unchanged. The RTL and testbench changes
# are patches in eco/, applied here to copies of rtl/ and tb/.
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/payload_wait_rtl.patch eco/payload_wait_tb.patch
ECO_RTL := $(RTL:rtl/%=$(ECO_SRC)/rtl/%)

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/patched.stamp
$(ECO_SRC)/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES)
$(ECO_SRC)/patched.stamp: $(ECO_SRC)/inputs.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/payload_wait_rtl.patch
	patch -p1 -s -d $(ECO_SRC) < eco/payload_wait_tb.patch
	cp $< $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the top's own synthesis, so that the
# netlist names every register as the routed database does.
eco-synth: $(ECO)/synth/pld_top.v
$(ECO)/synth/inputs.stamp: $(ECO_SRC)/patched.stamp FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_RTL) $(SYNTH_SCRIPT) tools/tools.mk flow/common/cell_mix.py $(TOP_SDC_SOURCES) $(SYNTH_SETTINGS)
$(ECO)/synth/pld_top.v: $(ECO)/synth/inputs.stamp
	$(call synthesize,pld_top,$(ECO)/synth,$(TOP_SDC),pld_lane,$(ECO_RTL))

# PLAN OF THE CHANGE
# Every register, block input and output port of the patched netlist is
# compared with the routed netlist by random simulation under shared
# register and input values. Where one differs, its logic is built from the
# patched netlist's cells, reusing every routed net of the same value, and
# routed cells that no longer drive anything are taken out. The equivalence
# check then proves the result, so the simulation only has to find the cone.
ECO_START := $(TOP)/final
.PHONY: eco-plan top-eco-functional
eco-plan: $(ECO)/plan/edits.tcl
$(ECO)/plan/inputs.stamp: $(ECO)/synth/pld_top.v $(ECO_START)/pld_top.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO)/synth/pld_top.v $(ECO_START)/pld_top.v $(TOP_LANE_LEF) flow/top/functional_eco.py \
	  --set libs="$(call cell_libs,SS)"
$(ECO)/plan/edits.tcl: $(ECO)/plan/inputs.stamp
	python3 flow/top/functional_eco.py --routed $(ECO_START)/pld_top.v --patched $(ECO)/synth/pld_top.v \
	  --libs $(call cell_libs,SS) --block-lef pld_lane $(TOP_LANE_LEF) --constant scan_en=0 --constant scan_mode=0 \
	  --ignore "scan_out*" --tcl $@ --report $(@D)/plan.txt

# ECO ON THE ROUTED DATABASE
# The new cells are placed with every other cell held, repaired with every
# cell of the start held, and only the touched nets are routed again.
top-eco-functional: $(ECO)/eco/pld_top.odb
$(ECO)/eco/inputs.stamp: $(ECO)/plan/edits.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO)/plan/edits.tcl $(ECO_START)/pld_top.odb $(ECO_START)/pld_top.spef $(TOP_TREE_VIEWS) \
	  $(TOP_CORNER_INPUTS) flow/top/functional_eco.tcl flow/top/port_clock.tcl $(TOP_CORNER_SETTINGS)
$(ECO)/eco/pld_top.odb: $(ECO)/eco/inputs.stamp
	@mkdir -p $(@D)
	@echo "layout: pld_top functional ECO at the corners $(LAYOUT_CORNERS)"
	@MACRO_LEFS="$(TOP_LANE_LEF)" LIBS_slow="$(call cell_libs,SS) $(TOP_LANE_LIB_slow)" \
	LIBS_fast="$(call cell_libs,FF) $(TOP_LANE_LIB_fast)" TOP_PLAN=$(TOP_PLAN_DIR)/plan.tcl \
	STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_START)/pld_top.odb ECO_SPEF=$(ECO_START)/pld_top.spef \
	ECO_EDITS=$(ECO)/plan/edits.tcl CORNERS="$(LAYOUT_CORNERS)" SDC=$(TOP_SDC) DESIGN=pld_top \
	$(PNR_RUN) -log $(@D)/eco.log flow/top/functional_eco.tcl > /dev/null \
	  || { tail -n 30 $(@D)/eco.log; exit 1; }
	@cat $(@D)/eco_steps.txt $(@D)/timing_summary.txt

# FINAL VIEWS AND GDS OF THE ECO
.PHONY: eco-final eco-gds eco-abstract
eco-final: $(ECO)/final/pld_top.odb
$(ECO)/final/pld_top.odb: $(ECO)/eco/pld_top.odb
	$(call final_copy,$(ECO)/eco,pld_top)

eco-gds: $(ECO)/final/pld_top.gds
$(ECO)/final/inputs.stamp: $(ECO)/final/pld_top.odb $(LANE)/final/pld_lane.gds FORCE
	@$(STAMP) $@ $(ECO)/final/pld_top.def $(LANE)/final/pld_lane.gds $(TOP_LANE_LEF) flow/common/merge_gds.py \
	  --set gds="$(KIT_GDS)" --set lefs="$(TECH_LEF) $(CELL_LEFS)"
$(ECO)/final/pld_top.gds: $(ECO)/final/inputs.stamp
	$(MERGE_GDS) --def $(ECO)/final/pld_top.def --lef $(TECH_LEF) $(CELL_LEFS) $(abspath $(TOP_LANE_LEF)) \
	  --gds $(KIT_GDS) $(LANE)/final/pld_lane.gds --out $@ | tee $(@D)/merge.log

$(ECO)/final/pld_top_routed.png: $(ECO)/final/pld_top.odb flow/common/routed_picture.tcl
	$(call routed_picture,$(TECH_LEF) $(CELL_LEFS) $(LANE_ABSTRACT)/pld_lane.lef,$(ECO)/final/pld_top.def,4000)

# HAND-OFF ABSTRACT OF THE ECO
# As for the top of release 1.1, from the ECO's final database, one corner a
# session, from constraints without driving cells.
ECO_ABSTRACT := $(ECO)/abstract
eco-abstract: $(ECO_ABSTRACT)/pld_top.lef $(ECO_ABSTRACT)/pld_top_fast.lib $(ECO_ABSTRACT)/pld_top_typical.lib
$(ECO_ABSTRACT)/inputs.stamp: $(ECO)/final/pld_top.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO)/final/pld_top.odb $(ECO)/final/pld_top.spef $(TOP_CONSTRAINTS) $(LAYOUT_INPUTS) \
	  flow/top/abstract.tcl $(TOP_LAYOUT_SETTINGS)
$(ECO_ABSTRACT)/pld_top_func.sdc: $(ECO_ABSTRACT)/inputs.stamp
	grep -v set_driving_cell constraints/pld_top_modes.tcl > $(@D)/pld_top_modes.tcl
	cp $(TOP_SDC) $@
define eco_abstract
	@echo "layout: pld_top ECO abstract at the $(1) corner"
	@MACRO_LEFS="$(TOP_LANE_LEF)" LIBS_$(1)="$(call cell_libs,$(2)) $(3)" \
	STAGE_DIR=$(ECO_ABSTRACT) STAGE_INPUT=$(ECO)/final/pld_top.odb CORNER=$(1) \
	SDC=$(ECO_ABSTRACT)/pld_top_func.sdc DESIGN=pld_top \
	$(PNR_RUN) -log $(ECO_ABSTRACT)/abstract_$(1).log flow/top/abstract.tcl > /dev/null \
	  || { tail -n 30 $(ECO_ABSTRACT)/abstract_$(1).log; exit 1; }
endef
$(ECO_ABSTRACT)/pld_top.lef $(ECO_ABSTRACT)/pld_top_slow.lib &: $(ECO_ABSTRACT)/pld_top_func.sdc
	$(call eco_abstract,slow,SS,$(TOP_LANE_LIB_slow))
$(ECO_ABSTRACT)/pld_top_fast.lib: $(ECO_ABSTRACT)/pld_top_func.sdc
	$(call eco_abstract,fast,FF,$(TOP_LANE_LIB_fast))
$(ECO_ABSTRACT)/pld_top_typical.lib: $(ECO_ABSTRACT)/pld_top_func.sdc $(LANE_ABSTRACT)/pld_lane_typical.lib
	$(call eco_abstract,typical,TT,$(LANE_ABSTRACT)/pld_lane_typical.lib)

# FROZEN TABLE OF THE ECO
# The sign-off configuration includes the frozen table as a committed copy,
# written from the cells that the ECO stage removed, resized or clocked, so
# that the function checks can read it before any layout exists. The check
# fails when the copy no longer matches the ECO.
ECO_FROZEN := signoff/pld_top_eco_frozen.toml
.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO)/eco/pld_top.odb
	python3 flow/top/eco_frozen.py $(ECO)/eco/changed_cells.txt --out $(ECO_FROZEN)
check-eco-frozen: $(ECO)/eco/pld_top.odb
	python3 flow/top/eco_frozen.py $(ECO)/eco/changed_cells.txt --out $(ECO_FROZEN) --check
