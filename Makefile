# Markermeer-MMSE: tests, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci
BUILD := build
SIGNOFF := signoff run signoff/mmse.toml

include flow/flow.mk
include flow/route.mk
include flow/handoff.mk
include flow/frozen_start.mk
include flow/grade.mk

.PHONY: ci ci-rtl ci-layout ci-routed ci-proof standard-check model cases bench-source bench function xprop rotation wrap power-use power-groups hold-buffers \
	early routed scan equiv vt-mix clock-report signoff floorplan-picture timing-excerpt check-floorplan check-spares plant-extra-hold-buffers \
	macro-slack equiv-routed checks reset-paths

# What CI runs on every landing: the model, then the RTL checks on CPUs 8 to
# 14 beside the layout of the 1351.68 MHz grade on CPUs 0 to 7. Once the
# grade is routed, its equivalence proof takes CPUs 0 to 3 and sign-off's
# routed checks CPUs 4 to 7, so that the proof has CPUs of its own. The
# proof has four attempts of 900 s each, over the 682 s of the grade's
# longest pass on record, since its search does not repeat (runs/README.rst,
# "Proof of synthesis against the RTL"); a CI run can still fail on it. The
# 1228.8 MHz layout is built and signed off by make signoff, and make
# standard-check runs its layout checks of CI.
ci: model
	$(MAKE) --no-print-directory bench-source
	$(MAKE) --no-print-directory -j2 -Orecurse ci-rtl ci-layout

ci-rtl:
	taskset -c 8-14 $(MAKE) --no-print-directory function xprop rotation wrap

ci-layout:
	taskset -c 0-7 $(MAKE) --no-print-directory grade-place
	taskset -c 0-7 $(MAKE) --no-print-directory -j2 -Orecurse grade-early grade-finish
	$(MAKE) --no-print-directory -j2 -Orecurse ci-routed ci-proof

ci-routed:
	taskset -c 4-7 $(MAKE) --no-print-directory grade-routed grade-scan grade-check-spares

ci-proof:
	$(MAKE) --no-print-directory EQUIV_CPUS=0-3 EQUIV_WALL_SECONDS=900 EQUIV_ATTEMPTS=4 grade-equiv

# The layout checks of CI for the 1228.8 MHz layout, for a change to a file
# that only its flow reads
standard-check:
	taskset -c 0-7 $(MAKE) --no-print-directory place
	taskset -c 0-7 $(MAKE) --no-print-directory -j2 -Orecurse early finish
	taskset -c 0-7 $(MAKE) --no-print-directory -j2 -Orecurse routed scan check-spares

# Reference model self-test and the bench vectors it writes
model:
	python3 -m pytest model -q
	python3 model/factor_schedule.py > $(BUILD)/factor_schedule.txt || (cat $(BUILD)/factor_schedule.txt; exit 1)
	@tail -2 $(BUILD)/factor_schedule.txt

cases:
	python3 model/make_cases.py

# The bench of this release: the locked bench with the RELEASE cases of
# release 1.4, then the release number of this one. design.json names the
# copy.
BENCH_SOURCE := $(BUILD)/bench
BENCH_PATCHES := eco/release_register/bench.patch tb/release_value.patch
BENCH_HASH := $(call chain_hash,bench,tb/mmse_tb.sv $(BENCH_PATCHES))

bench-source: $(BENCH_SOURCE)/bench-$(BENCH_HASH)

$(BENCH_SOURCE)/bench-$(BENCH_HASH): tb/mmse_tb.sv $(BENCH_PATCHES)
	@rm -rf $(BENCH_SOURCE)
	mkdir -p $(BENCH_SOURCE)
	cp --parents tb/mmse_tb.sv $(BENCH_SOURCE)
	for patch in $(BENCH_PATCHES); do patch -p1 -s -d $(BENCH_SOURCE) < $$patch || exit 1; done
	@touch $@

# Bench on the RTL, then mutants
bench: bench-source
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

function: bench-source
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# Four-state check: no control output unknown after reset
xprop:
	tests/xprop/run.sh

# Rotation, macro use and lane clock gating, watched inside the testbench
rotation:
	tests/rotation/run.sh

# FIRST_FAULT at the wrap of SUBBAND_COUNT and a clear on the counting edge
wrap:
	tests/wrap/run.sh

# Share of cycles in which each register-file port is used in the workload
power-use:
	tests/power/run.sh

# Power by group from the last whole sign-off
power-groups:
	python3 scripts/power_groups.py $(BUILD)/signoff/mmse --limits signoff/mmse.limits.toml

# Hold buffers of the final layout, in all and on the input ports' paths,
# against the aims of the release
# Release 1.6 clocks its register files from -24.7 to +81.5 ps of the
# register mean at SS (1.4: -10.7 to +14.3), since their clock buffers take
# tree nets within 30 um, and about 190 more hold buffers sit on the channel
# sets' write data: 2,226 in all against 1,802 in 1.4 (run 45).
HOLD_BUFFER_AIMS := 2300 1100

hold-buffers: finish
	MMSE_STAGE=final MMSE_HOLD_BUFFER_AIMS="$(HOLD_BUFFER_AIMS)" $(call layout_step,scripts/hold_buffers.tcl) > $(LOGS)/hold_buffers.log 2>&1 \
		|| (grep "^Hold buffers" $(LOGS)/hold_buffers.log || tail -5 $(LOGS)/hold_buffers.log; exit 1)
	@grep "^Hold buffers" $(LOGS)/hold_buffers.log

# Constraints and taps of the placed design
early: place
	$(SIGNOFF) --early $(MMSE_BUILD)/place.def --out $(BUILD)/signoff/early

# The routed block: macros, supplies, router DRC, opens and shorts, slack in
# both modes, and slew and load at every pin. The early run holds the
# constraints and endpoints.
routed: finish
	$(SIGNOFF) --only macros,grid,routing,slack,electrical --out $(BUILD)/signoff/routed

# Scan shift through every chain of the routed netlist
scan: finish
	tests/scan/run.sh $(MMSE_BUILD)/final.v $(MMSE_BUILD)/reports/scan_chains.rpt

# Floorplan and scan targets of the placed design, as the placement stage
# checks them
check-floorplan: place
	python3 scripts/check_floorplan.py $(MMSE_BUILD)/floorplan.def $(MMSE_BUILD)/place.def > $(REPORTS)/check_floorplan.rpt \
		|| (grep -v "^ok" $(REPORTS)/check_floorplan.rpt; exit 1)
	@tail -1 $(REPORTS)/check_floorplan.rpt

# Spare groups of the final layout against their plan
check-spares: finish
	python3 scripts/check_spares.py $(MMSE_BUILD)/floorplan.def $(MMSE_BUILD)/final.def > $(REPORTS)/check_spares.rpt \
		|| (grep -v "^ok" $(REPORTS)/check_spares.rpt; exit 1)
	@tail -1 $(REPORTS)/check_spares.rpt

# Planted fault of make hold-buffers, for sign-off's fault check
plant-extra-hold-buffers:
	$(call layout_step,tests/faults/extra_hold_buffers.tcl)

vt-mix: finish
	python3 scripts/vt_mix.py $(MMSE_BUILD)/final.def $(MMSE_BUILD)/reports/vt_mix.rpt

# Clock insertion and port-register skew on the extracted final layout
clock-report: finish
	MMSE_LAYOUT=$(MMSE_BUILD)/final.def MMSE_SPEF=$(MMSE_BUILD)/final.spef MMSE_CLOCK_REPORT=$(REPORTS)/clock_final.rpt \
		$(call open_layout_step,scripts/clock_report.tcl) > $(LOGS)/clock_report_final.log 2>&1 \
		|| (tail -5 $(LOGS)/clock_report_final.log; exit 1)
	@grep "^Clock report" $(LOGS)/clock_report_final.log

# Worst slack into and out of the register files, whose timing view is
# typical only, and into their clock gates' enables, at SS (setup) and FF
# (hold): $(call macro_slack,DEF,SPEF,LOG)
macro_slack = for corner in SS FF; do \
	MMSE_CORNER=$$corner MMSE_LAYOUT=$(1) MMSE_SPEF=$(2) $(call open_layout_step,scripts/macro_slack.tcl) > $(3)_$$corner.log 2>&1 \
		|| { tail -5 $(3)_$$corner.log; exit 1; }; \
	grep -h "^Register file slack" $(3)_$$corner.log || exit 1; \
	grep -h "^Register file gate slack" $(3)_$$corner.log || exit 1; done

macro-slack: finish
	@$(call macro_slack,$(MMSE_BUILD)/final.def,$(MMSE_BUILD)/final.spef,$(LOGS)/macro_slack)

# Worst slack of the reset assertion paths through the synchronizer's clear
# arcs, and the path from rst_n to in_ready, at SS and FF on the final
# layout; $(call reset_paths,DEF,SPEF,LOG)
reset_paths = for corner in SS FF; do \
	MMSE_CORNER=$$corner MMSE_LAYOUT=$(1) MMSE_SPEF=$(2) $(call open_layout_step,scripts/reset_paths.tcl) > $(3)_$$corner.log 2>&1 \
		|| { grep "^Reset paths" $(3)_$$corner.log || tail -5 $(3)_$$corner.log; exit 1; }; \
	grep -h "^Reset paths" $(3)_$$corner.log; done

reset-paths: finish
	@$(call reset_paths,$(MMSE_BUILD)/final.def,$(MMSE_BUILD)/final.spef,$(LOGS)/reset_paths)

# Picture of the routed block with its cells coloured by floorplan column,
# cut to 64 colours for the README (doc/images/floorplan.png)
floorplan-picture: finish
	MMSE_PICTURE_DEF=$(MMSE_BUILD)/final.def MMSE_PICTURE=$(REPORTS)/floorplan_full.png \
		$(call picture_step,flow/floorplan_picture.tcl) > $(LOGS)/floorplan_picture.log 2>&1 \
		|| (tail -5 $(LOGS)/floorplan_picture.log; exit 1)
	convert $(REPORTS)/floorplan_full.png -colors 64 PNG8:$(REPORTS)/floorplan.png
	@grep "^Picture" $(LOGS)/floorplan_picture.log

# Worst setup paths at SS and hold paths at FF of the last whole sign-off
timing-excerpt:
	python3 scripts/timing_excerpt.py $(BUILD)/signoff/mmse $(BUILD)/signoff/timing_excerpt.rst

# Own checks of the 1228.8 MHz layout after its sign-off
checks: vt-mix clock-report macro-slack hold-buffers check-spares xprop scan rotation wrap equiv

# The whole sign-off from a clean checkout at the release bars: the
# 1228.8 MHz layout and its own checks, then the 1351.68 MHz grade and its
# own checks. Both are held to the abstract of release 1.4, rebuilt from its
# last commit (flow/frozen_start.mk). Each check runs even when one before
# it fails, and make fails at the end.
signoff: frozen-start finish grade-finish bench-source
	@status=0; \
	$(SIGNOFF) --release --out $(BUILD)/signoff/mmse || status=1; \
	$(MAKE) -k --no-print-directory checks || status=1; \
	$(GRADE_SIGNOFF) --release --out $(BUILD)/signoff/mmse_fast || status=1; \
	$(MAKE) -k --no-print-directory grade-checks || status=1; \
	exit $$status

# Routed netlist against the RTL, through the synthesized netlist, and the
# first of the two steps alone
equiv: finish
	$(call prove_netlist,$(MMSE_BUILD)/final.v,$(abspath $(BUILD))/equiv)

equiv-routed: finish
	EQUIV_STEPS=layout $(call prove_netlist,$(MMSE_BUILD)/final.v,$(abspath $(BUILD))/equiv_routed)
