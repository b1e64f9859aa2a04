# Command lines of the release register ECO

# Equivalence of the ECO's netlist with its own design file, on CPUs 4 to 7
# so that it can run beside the proof of release 1.3 (EQUIV_CPUS moves it):
# $(call prove_design,DESIGN_FILE,NETLIST,WORK_DIR)
EQUIV_CPUS ?= 4-7
prove_design = EQUIV_DESIGN=$(1) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) EQUIV_THREADS=4 taskset -c $(EQUIV_CPUS) python3 tools/equiv.py $(2) $(3)

# The changed outputs: the synthesized netlists of release 1.3 and of the
# patched RTL, output by output, with the same checker
# $(call compare_outputs,OLD_NETLIST,NEW_NETLIST,WORK_DIR)
compare_outputs = EQUIV_THREADS=4 python3 tools/changed_outputs.py $(1) $(2) $(3)
