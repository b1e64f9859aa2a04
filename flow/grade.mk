# The 1351.68 MHz grade: a new layout of the same RTL
#
# The grade runs the flow and the own checks of the 1228.8 MHz layout in a
# copy of the sources, $(GRADE_SOURCE), that holds the grade's files from
# fast/: its SDC of the functional mode in place of constraints/func.sdc,
# and its settings read after flow/settings.tcl and flow/route_settings.tcl.
# Each target grade-NAME runs make NAME in that copy, with the grade's own
# build folder, so each stage reruns only when the content of its inputs in
# the copy changes.

include tools/eco_tools.mk

GRADE_BUILD := $(BUILD)/mmse_fast
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_DESIGN := fast/design.json
GRADE_SIGNOFF := signoff run signoff/mmse_fast.toml
GRADE_COPIED := Makefile design.json rtl constraints flow model scripts sim tb tests tools eco

# Hold buffer aims of the grade
# With a buffer in front of each early lane gate, the grade's lanes are
# clocked with the free-running registers, and its hold repair added 1,805
# buffers, 749 of them on input-port paths (run 48; release 1.5: 2,081 and
# 1,128). The aims keep about 5% above that, so that the planted fault's 120
# extra buffers on in_data[0] exceed both (run 50 showed the aims of 1.5 too
# loose for it).
GRADE_HOLD_BUFFER_AIMS := 1900 800

grade_make = $(MAKE) --no-print-directory -C $(GRADE_SOURCE) BUILD=$(abspath $(GRADE_BUILD))/build MMSE_BUILD=$(abspath $(GRADE_BUILD)) \
	HOLD_BUFFER_AIMS="$(GRADE_HOLD_BUFFER_AIMS)"

.PHONY: grade-source
# Targets that run side by side each make the copy, so it is made under a
# lock, and a file is written only when its content changes, so that a stage
# that is running never reads a file in the middle of its update.
grade-source:
	@mkdir -p $(GRADE_SOURCE)/rtl $(GRADE_BUILD)/overlay
	@flock $(GRADE_BUILD)/source.lock sh -c '\
		rsync -a --checksum --delete --exclude __pycache__ --exclude /flow/settings.tcl \
			--exclude /flow/route_settings.tcl --exclude /constraints/func.sdc $(GRADE_COPIED) $(GRADE_SOURCE)/ && \
		cp fast/constraints/func.sdc $(GRADE_BUILD)/overlay/func.sdc && \
		cat flow/settings.tcl fast/flow/settings.tcl > $(GRADE_BUILD)/overlay/settings.tcl && \
		cat flow/route_settings.tcl fast/flow/route_settings.tcl > $(GRADE_BUILD)/overlay/route_settings.tcl && \
		rsync -a --checksum $(GRADE_BUILD)/overlay/func.sdc $(GRADE_SOURCE)/constraints/ && \
		rsync -a --checksum $(GRADE_BUILD)/overlay/settings.tcl $(GRADE_BUILD)/overlay/route_settings.tcl $(GRADE_SOURCE)/flow/'

# Stages and own checks of the grade
GRADE_STEPS := synth floorplan place cts global_route route eco finish check-floorplan vt-mix clock-report \
	macro-slack hold-buffers check-spares scan floorplan-picture plant-extra-hold-buffers reset-paths
.PHONY: $(addprefix grade-,$(GRADE_STEPS))
$(addprefix grade-,$(GRADE_STEPS)): grade-source
	$(grade_make) $(patsubst grade-%,%,$@)

# Hand-off views of the grade, built in the copy by the same recipe as
# those of the 1228.8 MHz layout, so that the models and SDC files take the
# grade's constraints/func.sdc. No layout stage runs: the views need the
# grade's final layout of these sources. The manifest names this
# repository's commit and state.
.PHONY: grade-handoff grade-views-built grade-compare-views grade-compare-views-fault
grade-handoff: grade-source
	$(grade_make) handoff-built HANDOFF_REPOSITORY=$(CURDIR)

# The grade drops into the place of release 1.4: the LEF's outline, pins and
# pin order and the models' pins must equal those of 1.4's views.
# Obstructions and the models' arcs are recorded in the report and do not
# fail.
grade-views-built:
	@test -f $(START_HANDOFF)/manifest.json || { echo "no views of 1.4: make handoff-1.4"; exit 1; }
	@test -f $(GRADE_BUILD)/handoff/manifest.json || { echo "no views of the grade: make grade-handoff"; exit 1; }

grade-compare-views: grade-views-built
	@mkdir -p $(GRADE_BUILD)/reports
	python3 scripts/compare_views.py --interface $(START_HANDOFF) $(GRADE_BUILD)/handoff --report $(GRADE_BUILD)/reports/views.rpt

# The comparison seen to fail: copies of the grade's views with a signal
# pin's shape one track off, the outline 1 um wider, a pin's direction
# removed in the LEF and in a model must each fail, and an unchanged copy,
# one with an obstruction changed and one with an arc changed must pass
grade-compare-views-fault: grade-views-built
	python3 tests/faults/view_change.py --interface $(START_HANDOFF) $(GRADE_BUILD)/handoff $(GRADE_BUILD)/view_faults

# Checks of the RTL, which the grade shares with the 1228.8 MHz layout
.PHONY: grade-bench grade-function grade-xprop grade-rotation grade-wrap
grade-bench: bench-source
	$(GRADE_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/fast_bench

grade-function: bench-source
	$(GRADE_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/fast_function

grade-xprop: xprop
grade-rotation: rotation
grade-wrap: wrap

# Constraints and taps of the placed grade, and its routed block
.PHONY: grade-early grade-routed
grade-early: grade-place
	$(GRADE_SIGNOFF) --early $(GRADE_BUILD)/place.def --out $(BUILD)/signoff/fast_early

grade-routed: grade-finish
	$(GRADE_SIGNOFF) --only macros,grid,routing,slack,electrical --out $(BUILD)/signoff/fast_routed

# Routed netlist of the grade against the RTL, and the first of the proof's
# two steps alone
.PHONY: grade-equiv grade-equiv-routed
grade-equiv: grade-finish
	$(call prove_design,$(GRADE_DESIGN),$(GRADE_BUILD)/final.v,$(abspath $(GRADE_BUILD))/equiv)

grade-equiv-routed: grade-finish
	EQUIV_STEPS=layout $(call prove_design,$(GRADE_DESIGN),$(GRADE_BUILD)/final.v,$(abspath $(GRADE_BUILD))/equiv_routed)

# Own checks of the grade after its sign-off
.PHONY: grade-checks
grade-checks: grade-vt-mix grade-clock-report grade-macro-slack grade-hold-buffers grade-check-spares grade-xprop grade-scan \
	grade-rotation grade-wrap grade-equiv
