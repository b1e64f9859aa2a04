# Command lines of the synthesis, layout, simulation and equivalence tools

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis: $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2)

# One layout step: $(call layout_step,SCRIPT)
layout_step = $(LAYOUT_TOOL) -exit $(1)

# Simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# Equivalence: $(call prove,JOB_FILE)
prove = $(EQUIVALENCE_TOOL) --config $(1)

# Versions, for the stamps of the flow
tool_versions = $(shell $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version)

# Equivalence of a netlist with the RTL: $(call prove_netlist,NETLIST,WORK_DIR)
# The checker is held to four cores so that it can run beside a layout stage.
EQUIV_WALL_SECONDS ?= 1800
prove_netlist = EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) EQUIV_THREADS=4 taskset -c 0-3 python3 tools/equiv.py $(1) $(2)
