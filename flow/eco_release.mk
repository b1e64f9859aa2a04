# Release 1.4: the release register as a metal-only ECO on the routed
# database of release 1.3
#
# Included after flow/route.mk. The 1.3 sources stay as they are. The ECO's
# RTL and bench are copies in $(RELEASE_BUILD)/source with the patches of
# eco/release_register applied, and each stage reruns when the content of
# its inputs changes, or that of any stage before it.

include tools/eco_tools.mk

RELEASE_BUILD ?= build/mmse_release
RELEASE_SOURCE := $(RELEASE_BUILD)/source
RELEASE_STAMPS := $(RELEASE_BUILD)/stamps
RELEASE_LOGS := $(RELEASE_BUILD)/logs
RELEASE_REPORTS := $(RELEASE_BUILD)/reports
RELEASE_RTL_PATCH := eco/release_register/rtl.patch
RELEASE_BENCH_PATCH := eco/release_register/bench.patch
RELEASE_DESIGN := eco/release_register/design.json
RELEASE_SIGNOFF := signoff run signoff/mmse_release.toml

RELEASE_RTL_HASH := $(call chain_hash,release rtl,$(MMSE_RTL) $(RELEASE_RTL_PATCH))
RELEASE_BENCH_HASH := $(call chain_hash,release bench,tb/mmse_tb.sv $(RELEASE_BENCH_PATCH))
RELEASE_SYNTH_HASH := $(call chain_hash,$(RELEASE_RTL_HASH) $(call tool_versions),tools/synth.tcl tools/tools.mk constraints/func.sdc)

.PHONY: release-rtl release-bench release-synth
release-rtl: $(RELEASE_STAMPS)/rtl-$(RELEASE_RTL_HASH)
release-bench: $(RELEASE_STAMPS)/bench-$(RELEASE_BENCH_HASH)
release-synth: $(RELEASE_STAMPS)/synth-$(RELEASE_SYNTH_HASH)

# Patched copies of the RTL and the bench
$(RELEASE_STAMPS)/rtl-$(RELEASE_RTL_HASH):
	@mkdir -p $(RELEASE_STAMPS) $(RELEASE_LOGS) $(RELEASE_REPORTS)
	@rm -f $(RELEASE_STAMPS)/rtl-*
	rm -rf $(RELEASE_SOURCE)/rtl
	mkdir -p $(RELEASE_SOURCE)
	cp --parents $(MMSE_RTL) $(RELEASE_SOURCE)
	patch -p1 -s -d $(RELEASE_SOURCE) < $(RELEASE_RTL_PATCH)
	@touch $@

$(RELEASE_STAMPS)/bench-$(RELEASE_BENCH_HASH):
	@mkdir -p $(RELEASE_STAMPS) $(RELEASE_LOGS) $(RELEASE_REPORTS)
	@rm -f $(RELEASE_STAMPS)/bench-*
	rm -rf $(RELEASE_SOURCE)/tb
	mkdir -p $(RELEASE_SOURCE)
	cp --parents tb/mmse_tb.sv $(RELEASE_SOURCE)
	patch -p1 -s -d $(RELEASE_SOURCE) < $(RELEASE_BENCH_PATCH)
	@touch $@

# Synthesis of the copy with the settings of release 1.3
$(RELEASE_STAMPS)/synth-$(RELEASE_SYNTH_HASH): $(RELEASE_STAMPS)/rtl-$(RELEASE_RTL_HASH)
	@rm -f $(RELEASE_STAMPS)/synth-*
	$(call synthesize,$(RELEASE_BUILD),$(addprefix $(RELEASE_SOURCE)/,$(MMSE_RTL))) > $(RELEASE_LOGS)/synth.log 2>&1 \
		|| (tail -30 $(RELEASE_LOGS)/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(RELEASE_LOGS)/synth.log
	@touch $@

# The fix on the routed database of 1.3
# The outputs that synthesis changes are found first, and the fix must drive
# exactly those. Then the fix netlist is connected to spare cells, its nets
# are routed with every other net held, and the routes are replayed into the
# 1.3 database for the checks and the final views.
RELEASE_FIX := eco/release_register/fix.v
RELEASE_LAYOUT_INPUTS := $(ROUTE_COMMON) $(RELEASE_FIX) flow/release_connect.tcl flow/release_route.tcl flow/release_finish.tcl \
	tools/changed_outputs.py tools/equiv.py tools/eco_tools.mk flow/merge_gds.py flow/picture.tcl flow/eco_release.mk
RELEASE_LAYOUT_HASH := $(call chain_hash,$(RELEASE_SYNTH_HASH) $(SYNTH_HASH) $(FINISH_HASH),$(RELEASE_LAYOUT_INPUTS))

# One step of the fix: $(call release_step,SCRIPT,LOG)
release_step = MMSE_BUILD=$(RELEASE_BUILD) MMSE_START_BUILD=$(MMSE_BUILD) MMSE_FIX_NETLIST=$(RELEASE_FIX) \
	$(call layout_step,$(1)) > $(RELEASE_LOGS)/$(2).log 2>&1 || { tail -30 $(RELEASE_LOGS)/$(2).log; exit 1; }

require_release_clean = grep "^Router violations:" $(RELEASE_LOGS)/finish.log | tail -1 | grep -q ": 0$$" \
	&& grep "^Antenna violations:" $(RELEASE_LOGS)/finish.log | tail -1 | grep -q ": 0$$" \
	|| (echo "The fixed layout is not clean: see $(RELEASE_REPORTS)/release_check.rpt"; exit 1)

.PHONY: release-layout
release-layout: $(RELEASE_STAMPS)/layout-$(RELEASE_LAYOUT_HASH)

$(RELEASE_STAMPS)/layout-$(RELEASE_LAYOUT_HASH): $(RELEASE_STAMPS)/synth-$(RELEASE_SYNTH_HASH) $(STAMPS)/finish-$(FINISH_HASH)
	@rm -f $(RELEASE_STAMPS)/layout-*
	$(call compare_outputs,$(MMSE_BUILD)/synth.v,$(RELEASE_BUILD)/synth.v,$(RELEASE_BUILD)) > $(RELEASE_LOGS)/changed_points.log 2>&1 \
		|| (tail -5 $(RELEASE_LOGS)/changed_points.log; exit 1)
	@tail -1 $(RELEASE_LOGS)/changed_points.log
	@$(call release_step,flow/release_connect.tcl,connect)
	@tail -1 $(RELEASE_REPORTS)/release_fix.rpt
	@$(call release_step,flow/release_route.tcl,route)
	@grep -h "^Fix window\|^Held nets" $(RELEASE_LOGS)/route.log
	@$(call release_step,flow/release_finish.tcl,finish)
	@# A metal fix keeps the scan chains of 1.3.
	cp $(REPORTS)/scan_chains.rpt $(RELEASE_REPORTS)/scan_chains.rpt
	@grep -h "^Routes replayed\|^Fix wires\|^Router violations\|^Antenna violations" $(RELEASE_LOGS)/finish.log
	@$(call require_release_clean)
	@for mode in func shift; do \
		MMSE_BUILD=$(RELEASE_BUILD) MMSE_STAGE=final MMSE_MODE=$$mode MMSE_PARASITICS=extracted $(call layout_step,flow/stage_timing.tcl) \
			> $(RELEASE_LOGS)/final_$$mode.log 2>&1 || { tail -30 $(RELEASE_LOGS)/final_$$mode.log; exit 1; }; \
		grep -h "^Timing" $(RELEASE_LOGS)/final_$$mode.log; done
	$(call merge_gds,$(RELEASE_BUILD)/final.def,$(RELEASE_BUILD)/final.gds) > $(RELEASE_LOGS)/merge_gds.log 2>&1 \
		|| (tail -5 $(RELEASE_LOGS)/merge_gds.log; exit 1)
	@tail -1 $(RELEASE_LOGS)/merge_gds.log
	MMSE_PICTURE_DEF=$(RELEASE_BUILD)/final.def MMSE_PICTURE=$(RELEASE_REPORTS)/final.png \
		$(call picture_step,flow/picture.tcl) > $(RELEASE_LOGS)/final_picture.log 2>&1 || (tail -5 $(RELEASE_LOGS)/final_picture.log; exit 1)
	@touch $@

# Own checks of 1.3 on the fixed layout and the patched RTL
.PHONY: release-bench-run release-function release-vt-mix release-clock-report release-macro-slack release-hold-buffers release-check-spares \
	release-xprop release-scan release-rotation release-wrap release-equiv release-equiv-routed release-masks release-plant-extra-hold-buffers \
	release-checks
release-bench-run: release-rtl release-bench
	$(RELEASE_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/release_bench

release-function: release-rtl release-bench
	$(RELEASE_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/release_function

release-vt-mix: release-layout
	python3 scripts/vt_mix.py $(RELEASE_BUILD)/final.def $(RELEASE_REPORTS)/vt_mix.rpt

release-clock-report: release-layout
	MMSE_LAYOUT=$(RELEASE_BUILD)/final.def MMSE_SPEF=$(RELEASE_BUILD)/final.spef MMSE_CLOCK_REPORT=$(RELEASE_REPORTS)/clock_final.rpt \
		$(call open_layout_step,scripts/clock_report.tcl) > $(RELEASE_LOGS)/clock_report_final.log 2>&1 \
		|| (tail -5 $(RELEASE_LOGS)/clock_report_final.log; exit 1)
	@grep "^Clock report" $(RELEASE_LOGS)/clock_report_final.log

release-macro-slack: release-layout
	@$(call macro_slack,$(RELEASE_BUILD)/final.def,$(RELEASE_BUILD)/final.spef,$(RELEASE_LOGS)/macro_slack)

release-hold-buffers: release-layout
	MMSE_BUILD=$(RELEASE_BUILD) MMSE_STAGE=final MMSE_HOLD_BUFFER_AIMS="$(HOLD_BUFFER_AIMS)" $(call layout_step,scripts/hold_buffers.tcl) \
		> $(RELEASE_LOGS)/hold_buffers.log 2>&1 \
		|| (grep "^Hold buffers" $(RELEASE_LOGS)/hold_buffers.log || tail -5 $(RELEASE_LOGS)/hold_buffers.log; exit 1)
	@grep "^Hold buffers" $(RELEASE_LOGS)/hold_buffers.log

release-plant-extra-hold-buffers:
	MMSE_BUILD=$(RELEASE_BUILD) $(call layout_step,tests/faults/extra_hold_buffers.tcl)

release-check-spares: release-layout
	python3 scripts/check_spares.py --fixed $(MMSE_BUILD)/floorplan.def $(RELEASE_BUILD)/final.def > $(RELEASE_REPORTS)/check_spares.rpt \
		|| (grep -v "^ok" $(RELEASE_REPORTS)/check_spares.rpt; exit 1)
	@grep -h "spares used in" $(RELEASE_REPORTS)/check_spares.rpt; tail -1 $(RELEASE_REPORTS)/check_spares.rpt

release-xprop: release-rtl
	tests/xprop/run.sh $(RELEASE_SOURCE)/rtl

release-scan: release-layout
	SCAN_WORK=$(RELEASE_BUILD)/scan tests/scan/run.sh $(RELEASE_BUILD)/final.v $(RELEASE_REPORTS)/scan_chains.rpt

release-rotation: release-rtl
	ROTATION_WORK=$(RELEASE_BUILD)/rotation tests/rotation/run.sh $(RELEASE_SOURCE)/rtl

release-wrap: release-rtl
	WRAP_WORK=$(RELEASE_BUILD)/wrap tests/wrap/run.sh $(RELEASE_SOURCE)/rtl

release-equiv: release-layout
	$(call prove_design,$(RELEASE_DESIGN),$(RELEASE_BUILD)/final.v,$(abspath $(RELEASE_BUILD))/equiv)

release-equiv-routed: release-layout
	EQUIV_STEPS=layout $(call prove_design,$(RELEASE_DESIGN),$(RELEASE_BUILD)/final.v,$(abspath $(RELEASE_BUILD))/equiv_routed)

# Mask layers that differ from the 1.3 layout
# The GDS merge draws the floorplan's two placement regions on 31/0, which
# the kit's layer table does not name and no mask uses.
RELEASE_MASK_LAYERS := V1 M2 V2 M3 V3 M4
release-masks: release-layout
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(MMSE_BUILD)/final.gds $(RELEASE_BUILD)/final.gds \
		--layer-name 31/0=REGIONS --allowed $(RELEASE_MASK_LAYERS) --report $(RELEASE_REPORTS)/masks.rpt

release-checks: release-vt-mix release-clock-report release-macro-slack release-hold-buffers release-check-spares release-masks \
	release-xprop release-scan release-rotation release-wrap release-equiv

# Picture of the fix: its nets and used spares over the cells of the west
# band, cut to 64 colours for the documents (doc/images/release_fix.png)
.PHONY: release-picture
release-picture: release-layout
	MMSE_BUILD=$(RELEASE_BUILD) MMSE_PICTURE_DEF=$(RELEASE_BUILD)/final.def MMSE_PICTURE=$(RELEASE_REPORTS)/release_fix_full.png \
		$(call picture_step,flow/release_picture.tcl) > $(RELEASE_LOGS)/release_picture.log 2>&1 \
		|| (tail -5 $(RELEASE_LOGS)/release_picture.log; exit 1)
	convert $(RELEASE_REPORTS)/release_fix_full.png -colors 64 PNG8:$(RELEASE_REPORTS)/release_fix.png
	@grep "^Picture" $(RELEASE_LOGS)/release_picture.log
