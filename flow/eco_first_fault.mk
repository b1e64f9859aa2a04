# Release 1.1: the FIRST_FAULT register as a functional ECO on the routed
# database of release 1.0
#
# Included after flow/route.mk. The 1.0 sources stay as they are. The ECO's
# RTL and bench are copies in $(ECO_BUILD)/source with the patches of
# eco/first_fault applied, and each stage reruns when the content of its
# inputs changes, or that of any stage before it.

include tools/eco_tools.mk

ECO_BUILD ?= build/mmse_eco1
ECO_SOURCE := $(ECO_BUILD)/source
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_RTL_PATCH := eco/first_fault/rtl.patch
ECO_BENCH_PATCH := eco/first_fault/bench.patch

ECO_RTL_HASH := $(call chain_hash,eco rtl,$(MMSE_RTL) $(ECO_RTL_PATCH))
ECO_BENCH_HASH := $(call chain_hash,eco bench,tb/mmse_tb.sv $(ECO_BENCH_PATCH))
ECO_SYNTH_HASH := $(call chain_hash,$(ECO_RTL_HASH) $(call tool_versions),tools/synth.tcl tools/tools.mk constraints/func.sdc)

.PHONY: eco-rtl eco-bench eco-synth
eco-rtl: $(ECO_STAMPS)/rtl-$(ECO_RTL_HASH)
eco-bench: $(ECO_STAMPS)/bench-$(ECO_BENCH_HASH)
eco-synth: $(ECO_STAMPS)/synth-$(ECO_SYNTH_HASH)

# Patched copies of the RTL and the bench
$(ECO_STAMPS)/rtl-$(ECO_RTL_HASH):
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@rm -f $(ECO_STAMPS)/rtl-*
	rm -rf $(ECO_SOURCE)/rtl
	mkdir -p $(ECO_SOURCE)
	cp --parents $(MMSE_RTL) $(ECO_SOURCE)
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_RTL_PATCH)
	@touch $@

$(ECO_STAMPS)/bench-$(ECO_BENCH_HASH):
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@rm -f $(ECO_STAMPS)/bench-*
	rm -rf $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)
	cp --parents tb/mmse_tb.sv $(ECO_SOURCE)
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_BENCH_PATCH)
	@touch $@

# Synthesis of the copy with the settings of release 1.0
$(ECO_STAMPS)/synth-$(ECO_SYNTH_HASH): $(ECO_STAMPS)/rtl-$(ECO_RTL_HASH)
	@rm -f $(ECO_STAMPS)/synth-*
	$(call synthesize,$(ECO_BUILD),$(addprefix $(ECO_SOURCE)/,$(MMSE_RTL))) > $(ECO_LOGS)/synth.log 2>&1 \
		|| (tail -30 $(ECO_LOGS)/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(ECO_LOGS)/synth.log
	@touch $@

# The cones of the new registers and of the outputs that read them go into
# the routed database of 1.0, then fill, views, timing, GDS and a picture
ECO_LAYOUT_INPUTS := $(ROUTE_COMMON) scripts/eco_cones.py flow/eco_first_fault.tcl flow/detailed_route.tcl flow/merge_gds.py flow/picture.tcl
ECO_LAYOUT_HASH := $(call chain_hash,$(ECO_SYNTH_HASH) $(FINISH_HASH),$(ECO_LAYOUT_INPUTS))

.PHONY: eco-layout
eco-layout: $(ECO_STAMPS)/layout-$(ECO_LAYOUT_HASH)

$(ECO_STAMPS)/layout-$(ECO_LAYOUT_HASH): $(ECO_STAMPS)/synth-$(ECO_SYNTH_HASH) $(STAMPS)/finish-$(FINISH_HASH)
	@rm -f $(ECO_STAMPS)/layout-*
	python3 scripts/eco_cones.py $(ECO_BUILD)/synth.v $(ECO_BUILD)/patch.tcl --registers 'u_apb_regs.first_fault*' --outputs 'apb_prdata*' apb_pslverr
	MMSE_ECO_BUILD=$(ECO_BUILD) $(call layout_step,flow/eco_first_fault.tcl) > $(ECO_LOGS)/layout.log 2>&1 \
		|| (tail -30 $(ECO_LOGS)/layout.log; exit 1)
	@grep "^ECO \|^Router violations\|^Antenna violations" $(ECO_LOGS)/layout.log $(ECO_BUILD)/reports/eco.rpt | sort -u
	@$(call require_eco_clean)
	@for mode in func shift; do \
		MMSE_BUILD=$(ECO_BUILD) MMSE_STAGE=final MMSE_MODE=$$mode MMSE_PARASITICS=extracted $(call layout_step,flow/stage_timing.tcl) \
			> $(ECO_LOGS)/final_$$mode.log 2>&1 || { tail -30 $(ECO_LOGS)/final_$$mode.log; exit 1; }; \
		grep -h "^Timing\\|^Clock" $(ECO_LOGS)/final_$$mode.log; done
	$(call merge_gds,$(ECO_BUILD)/final.def,$(ECO_BUILD)/final.gds) > $(ECO_LOGS)/merge_gds.log 2>&1 || (tail -5 $(ECO_LOGS)/merge_gds.log; exit 1)
	@tail -1 $(ECO_LOGS)/merge_gds.log
	MMSE_PICTURE_DEF=$(ECO_BUILD)/final.def MMSE_PICTURE=$(ECO_BUILD)/reports/final.png \
		$(call picture_step,flow/picture.tcl) > $(ECO_LOGS)/final_picture.log 2>&1 || (tail -5 $(ECO_LOGS)/final_picture.log; exit 1)
	@touch $@

require_eco_clean = grep "^Router violations:" $(ECO_LOGS)/layout.log | tail -1 | grep -q ": 0$$" \
	&& grep "^Antenna violations:" $(ECO_LOGS)/layout.log | tail -1 | grep -q ": 0$$" \
	|| (echo "The ECO layout is not clean: see $(ECO_BUILD)/reports/eco_first_fault_check.rpt"; exit 1)

# The [frozen] table of the ECO's sign-off lists the gates that the ECO
# removed: eco-frozen writes it from the ECO's report, and the check holds
# the committed table to it.
# Bench, mutants and coverage of the patched RTL
.PHONY: eco-function
eco-function: eco-rtl eco-bench
	$(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco_function

.PHONY: eco-frozen eco-frozen-check eco-wrap eco-macro-slack eco-equiv eco-equiv-routed eco-scan eco-vt-mix eco-clock-report eco-xprop eco-rotation eco-wrap eco-checks
eco-frozen: eco-layout
	python3 scripts/eco_frozen.py $(ECO_BUILD)/reports/eco.rpt signoff/mmse_eco1_frozen.toml

eco-frozen-check: eco-layout
	python3 scripts/eco_frozen.py $(ECO_BUILD)/reports/eco.rpt signoff/mmse_eco1_frozen.toml --check

# The own checks on the ECO: its netlist against the patched RTL, scan shift
# with chain 7's new length, the Vt mix, the clock report, the four-state
# check and the rotation on the patched RTL, and the unit check of the
# counter wrap
eco-equiv: eco-layout
	$(call prove_design,eco/first_fault/design.json,$(ECO_BUILD)/final.v,$(abspath $(ECO_BUILD))/equiv)

eco-equiv-routed: eco-layout
	EQUIV_STEPS=layout $(call prove_design,eco/first_fault/design.json,$(ECO_BUILD)/final.v,$(abspath $(ECO_BUILD))/equiv_routed)

eco-scan: eco-layout
	SCAN_WORK=$(ECO_BUILD)/scan tests/scan/run.sh $(ECO_BUILD)/final.v $(ECO_BUILD)/reports/scan_chains.rpt

eco-vt-mix: eco-layout
	python3 scripts/vt_mix.py $(ECO_BUILD)/final.def $(ECO_BUILD)/reports/vt_mix.rpt

eco-clock-report: eco-layout
	MMSE_LAYOUT=$(ECO_BUILD)/final.def MMSE_SPEF=$(ECO_BUILD)/final.spef MMSE_CLOCK_REPORT=$(ECO_BUILD)/reports/clock_final.rpt \
		$(call open_layout_step,scripts/clock_report.tcl) > $(ECO_LOGS)/clock_report_final.log 2>&1 \
		|| (tail -5 $(ECO_LOGS)/clock_report_final.log; exit 1)
	@grep "^Clock report" $(ECO_LOGS)/clock_report_final.log

eco-xprop: eco-rtl
	tests/xprop/run.sh $(ECO_SOURCE)/rtl

eco-rotation: eco-rtl
	ROTATION_WORK=$(ECO_BUILD)/rotation tests/rotation/run.sh $(ECO_SOURCE)/rtl

eco-wrap: eco-rtl
	eco/first_fault/run_wrap.sh $(ECO_SOURCE)/rtl

eco-macro-slack: eco-layout
	@$(call macro_slack,$(ECO_BUILD)/final.def,$(ECO_BUILD)/final.spef,$(ECO_LOGS)/macro_slack)

eco-checks: eco-frozen-check eco-vt-mix eco-clock-report eco-macro-slack eco-xprop eco-wrap eco-scan eco-rotation eco-equiv
