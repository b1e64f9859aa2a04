# Markermeer-MMSE: tests, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci
BUILD := build
SIGNOFF := signoff run signoff/mmse.toml

include flow/flow.mk
include flow/route.mk

.PHONY: ci model cases bench function xprop early equiv vt-mix

# What CI runs on every landing
ci: model function place early xprop equiv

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
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# Four-state check: no control output unknown after reset
xprop:
	tests/xprop/run.sh

# Constraints and taps of the placed design
early: place
	$(SIGNOFF) --early $(MMSE_BUILD)/place.def --out $(BUILD)/signoff/early

vt-mix:
	python3 scripts/vt_mix.py $(MMSE_BUILD)/final.def $(MMSE_BUILD)/reports/vt_mix.rpt

# Placed netlist against the RTL. A miss fails unless signoff/pending lists it
# under mmse-equiv.
equiv: place
	MMSE_STAGE=place $(call layout_step,flow/write_netlist.tcl) > $(MMSE_BUILD)/logs/write_netlist.log 2>&1
	$(call prove_netlist,$(MMSE_BUILD)/place.v,$(abspath $(BUILD))/equiv) || \
		(grep -q "^mmse-equiv " signoff/pending && echo "listed miss: mmse-equiv, see signoff/pending")
