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
