# FOUR-STATE CHECKS
# The reset check runs on the RTL and on the top netlist of XSIM_STAGE, the
# isolation check on that netlist alone. Its lanes are the lane netlist of
# XSIM_LANE_STAGE, which is the routed one for the routed top, so that the
# check then runs on both final netlists, and RTL for other stages or rtl.
XSIM_STAGE ?= place
XSIM_TOP ?= $(if $(filter final,$(XSIM_STAGE)),$(ECO),$(BUILD)/pld_top)
XSIM_NETLIST ?= $(XSIM_TOP)/$(XSIM_STAGE)/pld_top.v
XSIM_LANE_STAGE ?= $(if $(filter route final,$(XSIM_STAGE)),$(XSIM_STAGE))
XSIM_LANE_NETLIST ?= $(if $(filter-out rtl,$(XSIM_LANE_STAGE)),$(BUILD)/pld_lane/$(XSIM_LANE_STAGE)/pld_lane.v)
XSIM_DESIGN ?= $(if $(filter final,$(XSIM_STAGE)),pld_top_eco,pld_top)
XSIM_RUN = SIM=$(SIM) TOOL_THREADS=$(TOOL_THREADS) python3 tools/xsim.py --design $(XSIM_DESIGN)

.PHONY: xsim xsim-reset xsim-isolation xsim-bench xsim-bench-two-state xsim-window xsim-window-two-state
xsim: xsim-reset xsim-isolation xsim-bench

xsim-reset:
	$(XSIM_RUN) reset --level rtl --level netlist --netlist $(XSIM_NETLIST) --out $(BUILD)/xsim

xsim-isolation:
	$(XSIM_RUN) isolation --level netlist --netlist $(XSIM_NETLIST) \
	  $(if $(XSIM_LANE_NETLIST),--lane-netlist $(XSIM_LANE_NETLIST)) --out $(BUILD)/xsim

# The testbench in every run of the design file, inside the probe bench
xsim-bench:
	$(XSIM_RUN) bench --out $(BUILD)/xsim

xsim-bench-two-state:
	$(XSIM_RUN) bench --verilator --out $(BUILD)/xsim

# Activity of the power windows of XSIM_WINDOW_RUNS, one dump a run
XSIM_WINDOW_RUNS ?= test=idle test=workload

xsim-window:
	$(XSIM_RUN) bench --dump $(addprefix --run ,$(XSIM_WINDOW_RUNS)) --out $(BUILD)/xsim

xsim-window-two-state:
	$(XSIM_RUN) bench --dump --verilator $(addprefix --run ,$(XSIM_WINDOW_RUNS)) --out $(BUILD)/xsim

# The sign-off testbench, every run, on the top netlist of XSIM_STAGE with
# the lanes as RTL, in four states.
.PHONY: xsim-netbench
xsim-netbench:
	$(XSIM_RUN) netbench --netlist $(XSIM_NETLIST) --out $(BUILD)/xsim
