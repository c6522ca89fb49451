# THREADS
TOOL_THREADS ?= 4

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_RUN = $(PNR) -threads $(TOOL_THREADS) -no_splash -exit
# The lane's abstract: real shapes within 1 um of its edges, busy layers
# closed elsewhere.
export LANE_LEF_OPTIONS := -bloat_factor 0 -edge_detail 1.0

# SIMULATION
SIM := poppy
# $(1) file list, $(2) top, $(3) VCD file, $(4) plusargs
simulate_vcd = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(TOOL_THREADS) \
  --build-threads $(TOOL_THREADS) -vcd $(3) +vcd_arrays $(4)

# EQUIVALENCE
EQUIV := eqcheck

# TOOLS ON THE PATH
# Everything the flow and the checks start, found before any of them runs.
PREREQUISITE_COMMANDS := $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad sta yosys yosys-abc sby yosys-smtbmc z3 klayout verilator python3
.PHONY: check-tools
check-tools:
	@status=0; \
	for tool in $(PREREQUISITE_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing command: $$tool"; status=1; }; \
	done; \
	test -n "$(FLOW_HOME)" -a -d "$(FLOW_HOME)/platforms/asap7" || { echo "FLOW_HOME holds no asap7 platform: '$(FLOW_HOME)'"; status=1; }; \
	test -n "$(PYTHON_EXE)" && "$(PYTHON_EXE)" -c "import klayout.db" 2> /dev/null || { echo "PYTHON_EXE has no klayout module: '$(PYTHON_EXE)'"; status=1; }; \
	test -f /opt/signoff/sdc.tcl || { echo "missing /opt/signoff/sdc.tcl, which the constraints source"; status=1; }; \
	test $$status = 0 && echo "tools: every command and folder found"; \
	exit $$status
