# Hand-off views of mmse for the SoC top
#
# Included after flow/route.mk. Every view is built afresh from a final
# layout, read back once by the tool a top would use, and listed in a
# manifest only when every read-back passes.

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
export HANDOFF_DIR

# One tool run on a script of the layout in $(HANDOFF_SOURCE):
# $(call handoff_run,STEP,LOG,SCRIPT)
handoff_run = MMSE_BUILD=$(HANDOFF_SOURCE) $(call $(1),$(3)) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }

define handoff_views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)

	@# Layout, netlist and parasitics as sign-off reads them
	cp $(HANDOFF_SOURCE)/final.gds $(HANDOFF_DIR)/mmse.gds
	cp $(HANDOFF_SOURCE)/final.v $(HANDOFF_DIR)/mmse.v
	cp $(HANDOFF_SOURCE)/final.spef $(HANDOFF_DIR)/mmse.spef

	@# Abstract
	$(call handoff_run,layout_step,abstract,flow/handoff/abstract.tcl)
	python3 scripts/handoff_readback.py lef $(HANDOFF_DIR)/mmse.lef $(HANDOFF_DIR)/mmse.v

	@# Liberty models, one run for each corner and mode
	@# The models are written from the mode's SDC less set_driving_cell,
	@# which would put the clock port's driver into every arc.
	for mode in $(HANDOFF_MODES); do \
		grep -q '^set_driving_cell' constraints/$$mode.sdc || { echo "constraints/$$mode.sdc has no set_driving_cell to take out"; exit 1; }; \
		grep -v '^set_driving_cell' constraints/$$mode.sdc > $(HANDOFF_WORK)/$${mode}_model.sdc; \
		for corner in $(HANDOFF_CORNERS); do \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(call handoff_run,layout_step,timing_model_$${mode}_$$corner,flow/handoff/timing_model.tcl); \
		done; \
	done

	@# Stand-alone SDC, one run for each corner and mode
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(call handoff_run,layout_step,sdc_$${mode}_$$corner,flow/handoff/sdc.tcl); \
		grep -h "^Stand-alone SDC" $(HANDOFF_LOGS)/sdc_$${mode}_$$corner.log; \
	done; done

	python3 scripts/vt_mix.py $(HANDOFF_SOURCE)/final.def $(HANDOFF_DIR)/vt_mix.rpt

	@# Read-backs
	$(call handoff_run,open_layout_step,read_abstract,flow/handoff/read_abstract.tcl)
	$(KLAYOUT_PYTHON) scripts/handoff_readback.py gds $(HANDOFF_DIR)/mmse.gds $(HANDOFF_DIR)/mmse.lef > $(HANDOFF_LOGS)/read_gds.log 2>&1 || true
	$(call handoff_run,open_layout_step,read_liberty,flow/handoff/read_liberty.tcl)
	$(call handoff_run,open_layout_step,read_netlist,flow/handoff/read_netlist.tcl)
	python3 scripts/handoff_readback.py wrapper $(HANDOFF_DIR)/mmse.v $(HANDOFF_WORK)/mmse_wrapper.v
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(call handoff_run,open_layout_step,read_sdc_$${mode}_$$corner,flow/handoff/read_sdc.tcl); \
	done; done
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner $(call handoff_run,open_layout_step,model_arcs_$$corner,flow/handoff/model_arcs.tcl); \
	done

	@# Record and manifest
	python3 scripts/handoff_readback.py summary $(HANDOFF_DIR) --def $(HANDOFF_SOURCE)/final.def \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) > $(HANDOFF_DIR)/readback.rpt; \
		status=$$?; cat $(HANDOFF_DIR)/readback.rpt; exit $$status
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --source $(HANDOFF_SOURCE) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)$(if $(HANDOFF_REPOSITORY), --repository $(HANDOFF_REPOSITORY))
endef

# The views of the 1228.8 MHz layout
.PHONY: handoff views-built compare-views compare-views-fault
handoff: HANDOFF_SOURCE = $(MMSE_BUILD)
handoff: HANDOFF_DIR = $(MMSE_BUILD)/handoff
handoff: finish
	$(handoff_views)

# The views of a final layout that is built already, in $(MMSE_BUILD), for a
# copy of the sources whose layout is closed by its own runs (the grade,
# flow/grade.mk): no layout stage runs here, and the views are built only if
# the final layout of these very sources exists. A copy is no git work tree,
# so HANDOFF_REPOSITORY names the one whose commit the manifest gives. A
# layout that its own runs rewrite while the views are built leaves no
# manifest.
.PHONY: handoff-built
handoff-built: HANDOFF_SOURCE = $(MMSE_BUILD)
handoff-built: HANDOFF_DIR = $(MMSE_BUILD)/handoff
handoff-built:
	@test -f $(STAMPS)/finish-$(FINISH_HASH) || { echo "no final layout of these sources in $(MMSE_BUILD):" \
		"stamp finish-$(FINISH_HASH) is missing, found: $$(cd $(STAMPS) 2>/dev/null && ls finish-* 2>/dev/null || echo none)"; exit 1; }
	$(handoff_views)
	@test -f $(STAMPS)/finish-$(FINISH_HASH) && test -z "$$(find $(MMSE_BUILD) -maxdepth 1 -name 'final.*' -newer $(HANDOFF_DIR)/mmse.gds)" \
		|| { rm -f $(HANDOFF_DIR)/manifest.json; echo "the final layout in $(MMSE_BUILD) changed while its views were built: manifest removed"; exit 1; }
	@echo "Views of the final layout of stamp finish-$(FINISH_HASH)"

# Both views must exist before they are compared
views-built:
	@test -f $(START_HANDOFF)/manifest.json || { echo "no views of 1.4: make handoff-1.4"; exit 1; }
	@test -f $(MMSE_BUILD)/handoff/manifest.json || { echo "no views of this layout: make handoff"; exit 1; }

# The layout drops into the place of release 1.4: the LEF's outline, pins and
# pin order and the models' pins must equal those of 1.4's views.
# Obstructions and the models' arcs are recorded in the report and do not
# fail.
compare-views: views-built
	python3 scripts/compare_views.py --interface $(START_HANDOFF) $(MMSE_BUILD)/handoff --report $(REPORTS)/views.rpt

# The comparison seen to fail, on damaged copies of this layout's views as
# for the grade (flow/grade.mk)
compare-views-fault: views-built
	python3 tests/faults/view_change.py --interface $(START_HANDOFF) $(MMSE_BUILD)/handoff $(BUILD)/view_faults
