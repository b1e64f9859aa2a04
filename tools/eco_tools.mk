# Command lines of the proof against a design file of its own (the grade's)
# and of the release register ECO, which runs at commit d08e0c2

# Equivalence of a netlist with its own design file, on CPUs 4 to 7 unless
# EQUIV_CPUS moves it:
# $(call prove_design,DESIGN_FILE,NETLIST,WORK_DIR)
EQUIV_CPUS ?= 4-7
prove_design = EQUIV_DESIGN=$(1) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) EQUIV_THREADS=4 taskset -c $(EQUIV_CPUS) python3 tools/equiv.py $(2) $(3)

# The changed outputs: the synthesized netlists of release 1.3 and of the
# patched RTL, output by output, with the same checker
# $(call compare_outputs,OLD_NETLIST,NEW_NETLIST,WORK_DIR)
compare_outputs = EQUIV_THREADS=4 python3 tools/changed_outputs.py $(1) $(2) $(3)
