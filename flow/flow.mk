# Synthesis and layout of mmse through placement
#
# Each stage reruns when the content of its inputs changes, or that of any
# stage before it: its stamp carries a hash of both in its name.

MMSE_BUILD ?= build/mmse
MMSE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

include tools/tools.mk

content_hash = $(firstword $(shell cat $(1) | sha256sum))
chain_hash = $(firstword $(shell echo '$(1) $(call content_hash,$(2))' | sha256sum))

SYNTH_INPUTS := $(MMSE_RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc
FLOORPLAN_INPUTS := flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl flow/macros.tcl \
	flow/grid.tcl flow/pins.tcl flow/scan_swap.tcl constraints/flow.sdc constraints/func.sdc tools/tools.mk
PLACE_INPUTS := flow/settings.tcl flow/libraries.tcl flow/place.tcl flow/frozen_pins.txt flow/scan_stitch.tcl flow/spare_sites.tcl \
	flow/report_timing.tcl constraints/flow.sdc constraints/func.sdc constraints/shift.sdc \
	scripts/check_floorplan.py tools/tools.mk

SYNTH_HASH := $(call chain_hash,$(call tool_versions),$(SYNTH_INPUTS))
FLOORPLAN_HASH := $(call chain_hash,$(SYNTH_HASH),$(FLOORPLAN_INPUTS))
PLACE_HASH := $(call chain_hash,$(FLOORPLAN_HASH),$(PLACE_INPUTS))

STAMPS := $(MMSE_BUILD)/stamps
LOGS := $(MMSE_BUILD)/logs
export MMSE_BUILD

.PHONY: synth floorplan place
synth: $(STAMPS)/synth-$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
place: $(STAMPS)/place-$(PLACE_HASH)

# Synthesis
$(STAMPS)/synth-$(SYNTH_HASH):
	@mkdir -p $(STAMPS) $(LOGS)
	@rm -f $(STAMPS)/synth-*
	$(call synthesize,$(MMSE_BUILD),$(MMSE_RTL)) > $(LOGS)/synth.log 2>&1 || (tail -30 $(LOGS)/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(LOGS)/synth.log
	@touch $@

# Floorplan, power grid, pins and scan flops
$(STAMPS)/floorplan-$(FLOORPLAN_HASH): $(STAMPS)/synth-$(SYNTH_HASH)
	@rm -f $(STAMPS)/floorplan-*
	$(call layout_step,flow/floorplan.tcl) > $(LOGS)/floorplan.log 2>&1 || (tail -30 $(LOGS)/floorplan.log; exit 1)
	@cat $(MMSE_BUILD)/reports/floorplan.rpt | head -1
	@touch $@

# Global placement, scan chains, repair and legalization, then timing in
# both modes and the floorplan targets
$(STAMPS)/place-$(PLACE_HASH): $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	@rm -f $(STAMPS)/place-*
	$(call layout_step,flow/place.tcl) > $(LOGS)/place.log 2>&1 || (tail -30 $(LOGS)/place.log; exit 1)
	MMSE_STAGE=place MMSE_MODE=func $(call layout_step,flow/report_timing.tcl) > $(LOGS)/place_func.log 2>&1 || (tail -30 $(LOGS)/place_func.log; exit 1)
	MMSE_STAGE=place MMSE_MODE=shift $(call layout_step,flow/report_timing.tcl) > $(LOGS)/place_shift.log 2>&1 || (tail -30 $(LOGS)/place_shift.log; exit 1)
	@grep -h "^Timing" $(LOGS)/place_func.log $(LOGS)/place_shift.log
	python3 scripts/check_floorplan.py $(MMSE_BUILD)/floorplan.def $(MMSE_BUILD)/place.def > $(MMSE_BUILD)/reports/check_floorplan.rpt || (grep -v "^ok" $(MMSE_BUILD)/reports/check_floorplan.rpt; exit 1)
	@tail -1 $(MMSE_BUILD)/reports/check_floorplan.rpt
	@touch $@
