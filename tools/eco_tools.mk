# Equivalence of the ECO's netlist, with its own design file, on CPUs 4 to 7
# so that it can run beside the proof of release 1.0:
# $(call prove_design,DESIGN_FILE,NETLIST,WORK_DIR)
prove_design = EQUIV_DESIGN=$(1) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) EQUIV_THREADS=4 taskset -c 4-7 python3 tools/equiv.py $(2) $(3)
