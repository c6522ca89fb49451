# EQUIVALENCE
# The last netlist of the flow at each level against its RTL reference.
EQUIV_STAGE ?= place

.PHONY: equiv equiv-lane equiv-top
equiv: equiv-lane equiv-top

equiv-lane:
	python3 tools/equiv.py pld_lane $(BUILD)/pld_lane/$(EQUIV_STAGE)/pld_lane.v \
	  --synth $(BUILD)/pld_lane/synth --out $(BUILD)/equiv/pld_lane --libs "$(LIBS_slow)" --threads $(TOOL_THREADS)

# EQUIV_TOP names the top's build folder. The final netlist is the ECO's,
# proved against its own synthesis of the patched RTL.
EQUIV_TOP ?= $(if $(filter final,$(EQUIV_STAGE)),$(ECO),$(BUILD)/pld_top)

equiv-top:
	python3 tools/equiv.py pld_top $(EQUIV_TOP)/$(EQUIV_STAGE)/pld_top.v \
	  --synth $(EQUIV_TOP)/synth --out $(BUILD)/equiv/$(notdir $(EQUIV_TOP)) --libs "$(LIBS_slow)" --threads $(TOOL_THREADS)
