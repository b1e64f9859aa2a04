# Markermeer-MMSE: tests, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci
BUILD := build
SIGNOFF := signoff run signoff/mmse.toml

include flow/flow.mk
include flow/route.mk
include flow/handoff.mk

.PHONY: ci model cases bench function xprop rotation early routed scan equiv vt-mix clock-report signoff \
	floorplan-picture timing-excerpt

# What CI runs on every landing
ci: model function place early xprop rotation routed scan equiv

# Reference model self-test and the bench vectors it writes
model:
	python3 -m pytest model -q
	python3 model/factor_schedule.py > $(BUILD)/factor_schedule.txt || (cat $(BUILD)/factor_schedule.txt; exit 1)
	@tail -2 $(BUILD)/factor_schedule.txt

cases:
	python3 model/make_cases.py

# Bench on the RTL, then mutants
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# Four-state check: no control output unknown after reset
xprop:
	tests/xprop/run.sh

# Rotation, macro use and lane clock gating, watched inside the testbench
rotation:
	tests/rotation/run.sh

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

vt-mix: finish
	python3 scripts/vt_mix.py $(MMSE_BUILD)/final.def $(MMSE_BUILD)/reports/vt_mix.rpt

# Clock insertion and port-register skew on the extracted final layout
clock-report: finish
	MMSE_LAYOUT=$(MMSE_BUILD)/final.def MMSE_SPEF=$(MMSE_BUILD)/final.spef MMSE_CLOCK_REPORT=$(REPORTS)/clock_final.rpt \
		$(call open_layout_step,scripts/clock_report.tcl) > $(LOGS)/clock_report_final.log 2>&1 \
		|| (tail -5 $(LOGS)/clock_report_final.log; exit 1)
	@grep "^Clock report" $(LOGS)/clock_report_final.log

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

# The whole sign-off from a clean checkout, then the checks that it does not
# make. Each runs even when one before it fails, and make fails at the end.
signoff: finish
	@status=0; \
	$(SIGNOFF) || status=1; \
	$(MAKE) -k --no-print-directory vt-mix clock-report xprop scan || status=1; \
	exit $$status

# Routed netlist against the RTL, through the synthesized netlist
equiv: finish
	$(call prove_netlist,$(MMSE_BUILD)/final.v,$(abspath $(BUILD))/equiv)
