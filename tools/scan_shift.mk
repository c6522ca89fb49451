# SCAN SHIFT
# Both levels shift their chains in the netlists of SCAN_SHIFT_STAGE, the top
# with the lane netlist of that stage in every lane. The order files come
# from the stitch stage, which is the only one that writes them.
SCAN_SHIFT_STAGE ?= cts
SCAN_SHIFT_LANE_NETLIST = $(BUILD)/pld_lane/$(SCAN_SHIFT_STAGE)/pld_lane.v
SCAN_SHIFT_TOP_NETLIST = $(if $(filter final,$(SCAN_SHIFT_STAGE)),$(ECO),$(BUILD)/pld_top)/$(SCAN_SHIFT_STAGE)/pld_top.v
SCAN_SHIFT_LANE_CHAINS = $(BUILD)/pld_lane/stitch/scan_chains.txt
SCAN_SHIFT_TOP_CHAINS = $(BUILD)/pld_top/stitch/scan_chains.txt
SCAN_SHIFT_RUN = SIM=$(SIM) TOOL_THREADS=$(TOOL_THREADS) python3 tools/scan_shift.py

.PHONY: scan-shift scan-shift-lane scan-shift-top
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(SCAN_SHIFT_RUN) lane --lane-netlist $(SCAN_SHIFT_LANE_NETLIST) \
	  --lane-chains $(SCAN_SHIFT_LANE_CHAINS) --out $(BUILD)/scan_shift

scan-shift-top:
	$(SCAN_SHIFT_RUN) top --top-netlist $(SCAN_SHIFT_TOP_NETLIST) --top-chains $(SCAN_SHIFT_TOP_CHAINS) \
	  --lane-netlist $(SCAN_SHIFT_LANE_NETLIST) --lane-chains $(SCAN_SHIFT_LANE_CHAINS) --out $(BUILD)/scan_shift
