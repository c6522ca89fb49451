# OWN LAYOUT CHECKS
# Each check reads the routed databases of both levels. The variables below
# name them, so that a check can also be pointed at another stage or trial.
CHECKS ?= $(BUILD)/checks
CHECK_LANE_DB ?= $(LANE)/final/pld_lane.odb
CHECK_LANE_NETLIST ?= $(LANE)/final/pld_lane.v
CHECK_LANE_SPEF ?= $(LANE)/final/pld_lane.spef
CHECK_TOP_DB ?= $(ECO)/final/pld_top.odb
CHECK_TOP_NETLIST ?= $(ECO)/final/pld_top.v
CHECK_TOP_SPEF ?= $(ECO)/final/pld_top.spef
CHECK_TOP_DESIGN ?= pld_top_eco
CHECK_LANE_VIEW_slow ?= $(TOP_LANE_LIB_slow)
CHECK_LANE_VIEW_fast ?= $(TOP_LANE_LIB_fast)
CHECK_LANE_VIEW_typical ?= $(LANE_ABSTRACT)/pld_lane_typical.lib
CHECK_CORNERS := slow fast
LANE_MODES := func shift
TOP_MODES := func lanes_off shift

.PHONY: check-clocks check-clocks-lane check-clocks-top flat-timing check-ir check-idle-power

# The checks never build what they read, so that a check run beside the
# flow leaves its stages alone. A missing input fails the check.
check_inputs = for input in $(1); do test -f $$input || { echo "check: no $$input"; exit 1; }; done

# One layout session of a check. $(1) level, $(2) Tcl script, $(3) database,
# $(4) corner, $(5) mode, $(6) SDC, $(7) SPEF or nothing, $(8) output folder,
# $(9) Liberty of the corner
define check_session
	@mkdir -p $(strip $(8))
	@echo "check: $(strip $(1)) $(notdir $(2)) in $(strip $(5)) at $(strip $(4))"
	@CHECK_DIR=$(strip $(8)) STAGE_DIR=$(strip $(8)) STAGE_INPUT=$(strip $(3)) CORNERS=$(strip $(4)) \
	PORT_WINDOW_PS=$(PORT_WINDOW_PS) MODE=$(strip $(5)) SDC=$(strip $(6)) SPEF="$(strip $(7))" DESIGN=$(strip $(1)) \
	LIBS_$(strip $(4))="$(strip $(9))" \
	$(PNR_RUN) -log $(strip $(8))/$(basename $(notdir $(2)))_$(strip $(5))_$(strip $(4)).log $(2) > /dev/null \
	  || { tail -n 20 $(strip $(8))/$(basename $(notdir $(2)))_$(strip $(5))_$(strip $(4)).log; exit 1; }

endef

# CLOCKS
# Skew and insertion delay of each clock, the port register window of the top
# and the slew at every clock tree pin, in every mode at the slow, typical
# and fast corners. The west and east port registers must lie within 30 ps
# of their mean arrival.
CLOCK_CHECK_DIR := $(CHECKS)/clocks
CLOCK_CORNERS := slow typical fast
PORT_WINDOW_PS ?= 30
check-clocks: check-clocks-lane check-clocks-top

check-clocks-lane:
	@$(call check_inputs,$(CHECK_LANE_DB) $(CHECK_LANE_SPEF))
	@rm -rf $(CLOCK_CHECK_DIR)/pld_lane
	$(foreach mode,$(LANE_MODES),$(foreach corner,$(CLOCK_CORNERS), \
	  $(call check_session,pld_lane,flow/checks/clocks.tcl,$(CHECK_LANE_DB),$(corner),$(mode), \
	    constraints/pld_lane_$(mode).sdc,$(CHECK_LANE_SPEF),$(CLOCK_CHECK_DIR)/pld_lane,$(LIBS_$(corner)))))
	@python3 scripts/check_clocks.py --level pld_lane --dir $(CLOCK_CHECK_DIR)/pld_lane --modes $(LANE_MODES) \
	  --corners $(CLOCK_CORNERS) $(foreach corner,$(CLOCK_CORNERS),--libs $(LIBS_$(corner))) \
	  --report $(CLOCK_CHECK_DIR)/pld_lane.txt

check-clocks-top:
	@$(call check_inputs,$(CHECK_TOP_DB) $(CHECK_TOP_SPEF) $(foreach corner,$(CLOCK_CORNERS),$(CHECK_LANE_VIEW_$(corner))))
	@rm -rf $(CLOCK_CHECK_DIR)/pld_top
	$(foreach mode,$(TOP_MODES),$(foreach corner,$(CLOCK_CORNERS), \
	  $(call check_session,pld_top,flow/checks/clocks.tcl,$(CHECK_TOP_DB),$(corner),$(mode), \
	    constraints/pld_top_$(mode).sdc,$(CHECK_TOP_SPEF),$(CLOCK_CHECK_DIR)/pld_top, \
	    $(call top_check_libs,$(corner)))))
	@python3 scripts/check_clocks.py --level pld_top --dir $(CLOCK_CHECK_DIR)/pld_top --modes $(TOP_MODES) \
	  --corners $(CLOCK_CORNERS) $(foreach corner,$(CLOCK_CORNERS),--libs $(call top_check_libs,$(corner))) \
	  --report $(CLOCK_CHECK_DIR)/pld_top.txt

# The top sees each lane through its timing view, as the flow does.
top_check_libs = $(call cell_libs,$(CELL_CORNER_$(1))) $(CHECK_LANE_VIEW_$(1))
CELL_CORNER_slow := SS
CELL_CORNER_fast := FF
CELL_CORNER_typical := TT

# FLAT TIMING
# The top's routed netlist with the routed lane in every lane instance, each
# with its own SPEF, in every mode of the top at both corners. Negative slack
# fails unless signoff/pending lists it (flat.setup.func.slow and so on).
FLAT_CHECK_DIR := $(CHECKS)/flat
flat-timing:
	@$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_LANE_SPEF))
	@rm -rf $(FLAT_CHECK_DIR)
	@mkdir -p $(FLAT_CHECK_DIR)
	@for mode in $(TOP_MODES); do for corner in $(CHECK_CORNERS); do \
	  echo "check: flat timing in $$mode at $$corner"; \
	  CHECK_DIR=$(FLAT_CHECK_DIR) CORNER=$$corner MODE=$$mode SDC=constraints/pld_top_$$mode.sdc \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF="$(CHECK_TOP_SPEF)" \
	  LANE_NETLIST=$(CHECK_LANE_NETLIST) LANE_SPEF=$(CHECK_LANE_SPEF) \
	  $(PNR_RUN) -log $(FLAT_CHECK_DIR)/flat_timing_$${mode}_$$corner.log flow/checks/flat_timing.tcl > /dev/null \
	    || { tail -n 20 $(FLAT_CHECK_DIR)/flat_timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@python3 scripts/check_flat_timing.py --dir $(FLAT_CHECK_DIR) --modes $(TOP_MODES) --corners $(CHECK_CORNERS) \
	  --report $(FLAT_CHECK_DIR)/flat_timing.txt

# DROP PER RAIL
# The drops of both levels add on a rail: the lanes' VDD is the top's VDD_DEC,
# and the lanes' VSS is the top's VSS, whose drop takes from every supply.
# The figures come from each level's last sign-off run, whole or with
# --only ir, and the sum at 1.25 times the peak workload's power must stay
# within 3%.
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/pld_top_eco/report.json
CHECK_LANE_SIGNOFF ?= $(BUILD)/signoff/pld_lane/report.json
IR_RAILS := VDD=pld_top:VDD VDD_DEC=pld_top:VDD_DEC+pld_lane:VDD VSS=pld_top:VSS+pld_lane:VSS
check-ir:
	@python3 scripts/check_ir.py --report pld_top=$(CHECK_TOP_SIGNOFF) --report pld_lane=$(CHECK_LANE_SIGNOFF) \
	  $(IR_RAILS:%=--rail %) --scale 1.25 --limit-pct 3.0 --out $(CHECKS)/ir/drop_per_rail.txt

# IDLE POWER
# The testbench runs on the RTL once for the peak workload and once idle,
# with every signal dumped. The registers keep their RTL names through
# synthesis, so each run's activity is set on the register, clock gate and
# macro outputs of the routed netlists, and the timer carries it through the
# logic. Standard-cell power of both levels at the typical corner, with the
# SRAM macros left out, must stay idle within 15% of peak. Each run is
# measured over the window that it prints (FIGURE workload_from_ns and
# workload_to_ns), which for the workload is the one where every lane
# decodes while the fill writes each cycle. The simulator's command for a
# run with a dump is simulate_vcd of tools/tools.mk, whose arguments are the
# file list, the top, the dump file and the plusargs.
POWER_CHECK_DIR := $(CHECKS)/power
PEAK_RUN ?= +test=workload
IDLE_RUN ?= +test=idle
PEAK_WINDOW ?= log
IDLE_WINDOW ?= log
IDLE_LIMIT_PCT := 15
RTL_CELL_MODELS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
window_options = $(if $(filter log,$(2)),--window-from-log $(POWER_CHECK_DIR)/$(1)_sim.log, \
  $(if $(2),--from-ns $(word 1,$(subst :, ,$(2))) --to-ns $(word 2,$(subst :, ,$(2)))))

# $(1) run name, $(2) plusargs, $(3) window: log for the one that the run
# prints, FROM:TO in ns, or nothing for the whole run
define power_run
	@echo "check: $(1) run on the RTL ($(2))"
	@$(call simulate_vcd,$(POWER_CHECK_DIR)/files.f,pld_tb,$(POWER_CHECK_DIR)/$(1).vcd,$(2)) \
	  > $(POWER_CHECK_DIR)/$(1)_sim.log 2>&1 || { tail -n 20 $(POWER_CHECK_DIR)/$(1)_sim.log; exit 1; }
	@grep -q "^BENCH PASS" $(POWER_CHECK_DIR)/$(1)_sim.log \
	  || { echo "check: the $(1) run did not pass"; tail -n 20 $(POWER_CHECK_DIR)/$(1)_sim.log; exit 1; }
	@python3 scripts/check_idle_power.py activity --vcd $(POWER_CHECK_DIR)/$(1).vcd --top-netlist $(CHECK_TOP_NETLIST) \
	  --lane-netlist $(CHECK_LANE_NETLIST) $(call window_options,$(1),$(3)) --out $(POWER_CHECK_DIR)/activity_$(1).tcl
	@echo "check: power of the $(1) run"
	@CHECK_DIR=$(POWER_CHECK_DIR) RUN=$(1) ACTIVITY=$(POWER_CHECK_DIR)/activity_$(1).tcl MACRO_CELLS="$(SRAMS)" \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF="$(CHECK_TOP_SPEF)" \
	LANE_NETLIST=$(CHECK_LANE_NETLIST) LANE_SPEF=$(CHECK_LANE_SPEF) \
	$(PNR_RUN) -log $(POWER_CHECK_DIR)/power_$(1).log flow/checks/power.tcl > /dev/null \
	  || { tail -n 20 $(POWER_CHECK_DIR)/power_$(1).log; exit 1; }

endef

check-idle-power:
	$(if $(value simulate_vcd),,$(error check-idle-power: tools/tools.mk defines no simulate_vcd))
	@$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_LANE_SPEF))
	@rm -rf $(POWER_CHECK_DIR)
	@mkdir -p $(POWER_CHECK_DIR)
	@python3 scripts/check_idle_power.py files --design $(CHECK_TOP_DESIGN) --cell-models $(RTL_CELL_MODELS) \
	  --out $(POWER_CHECK_DIR)/files.f
	$(call power_run,peak,$(PEAK_RUN),$(PEAK_WINDOW))
	$(call power_run,idle,$(IDLE_RUN),$(IDLE_WINDOW))
	@python3 scripts/check_idle_power.py compare --peak $(POWER_CHECK_DIR)/summary_peak.txt \
	  --idle $(POWER_CHECK_DIR)/summary_idle.txt --limit-pct $(IDLE_LIMIT_PCT) --out $(POWER_CHECK_DIR)/idle_power.txt

# POWER INTENT
# Each level's UPF against its final netlist. Every object that a UPF names
# must be there, and at the top every output pin of every lane must reach
# the spine through the clamp cell that the UPF names for it and nothing
# else, with the clamp opened by its strategy's isolation signal through
# buffers or pairs of inverters only. Each isolation signal must depend on the sequencer's clamp
# enable and on scan_mode.
UPF_CHECK_DIR := $(CHECKS)/upf
CHECK_LANE_UPF ?= upf/pld_lane.upf
CHECK_TOP_UPF ?= upf/pld_top.upf
CHECK_UPF_LANE_LEF ?= $(TOP_LANE_LEF)
UPF_ISOLATION_SOURCES := scan_mode u_power_seq.clamp_enable_q
.PHONY: check-upf check-upf-lane check-upf-top

# $(1) level, $(2) UPF, $(3) netlist, $(4) macro LEFs, $(5) sources of the
# isolation signals
define upf_check
	@mkdir -p $(UPF_CHECK_DIR)
	@echo "check: $(2) on $(3)"
	@UPF_FILE=$(2) UPF_DESIGN=$(1) UPF_NETLIST=$(3) UPF_MACRO_LEFS="$(4)" UPF_LIBS="$(LIBS_slow)" \
	UPF_ISOLATION_SOURCES="$(5)" UPF_OUT=$(UPF_CHECK_DIR) \
	$(PNR_RUN) -log $(UPF_CHECK_DIR)/$(1).log upf/check_upf.tcl > /dev/null; status=$$?; \
	if [ -f $(UPF_CHECK_DIR)/$(1).txt ]; then \
	  grep '^FAIL' $(UPF_CHECK_DIR)/$(1).txt | head -n 20; tail -n 1 $(UPF_CHECK_DIR)/$(1).txt; \
	else \
	  tail -n 20 $(UPF_CHECK_DIR)/$(1).log; echo "check: the $(1) power intent check wrote no report"; status=1; \
	fi; \
	exit $$status
endef

check-upf: check-upf-lane check-upf-top

check-upf-lane:
	@$(call check_inputs,$(CHECK_LANE_UPF) $(CHECK_LANE_NETLIST))
	@rm -f $(UPF_CHECK_DIR)/pld_lane.txt
	$(call upf_check,pld_lane,$(CHECK_LANE_UPF),$(CHECK_LANE_NETLIST),$(MACRO_LEFS),)

check-upf-top:
	@$(call check_inputs,$(CHECK_TOP_UPF) $(CHECK_TOP_NETLIST) $(CHECK_UPF_LANE_LEF))
	@rm -f $(UPF_CHECK_DIR)/pld_top.txt
	$(call upf_check,pld_top,$(CHECK_TOP_UPF),$(CHECK_TOP_NETLIST),$(CHECK_UPF_LANE_LEF),$(UPF_ISOLATION_SOURCES))
