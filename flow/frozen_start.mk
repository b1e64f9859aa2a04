# Start of the [frozen] comparison: the final layout of release 1.4
#
# The SoC keeps the abstract of release 1.4, the metal fix of release 1.3,
# whose ports, pins and outline are those that release 1.1 fixed. Both
# layouts of this release are held to it. make rebuilds the 1.3 layout and
# its fix from the last commit that built them, in a folder of its own.
# scripts/def_pins.py holds flow/frozen_pins.txt, which the placement stage
# reads, to its pins, and make handoff-1.4 builds its views there for the
# comparison of the views.

RELEASE_START_COMMIT := d08e0c2
RELEASE_START_DIR := $(BUILD)/release_1.4
RELEASE_START_DEF := $(RELEASE_START_DIR)/source/build/mmse_release/final.def
START_HANDOFF := $(RELEASE_START_DIR)/source/build/mmse_release/handoff

.PHONY: frozen-start frozen-pins frozen-pins-check handoff-1.4
frozen-start: $(RELEASE_START_DEF)

$(RELEASE_START_DEF):
	rm -rf $(RELEASE_START_DIR)
	mkdir -p $(RELEASE_START_DIR)/source
	git archive $(RELEASE_START_COMMIT) | tar -x -C $(RELEASE_START_DIR)/source
	$(MAKE) -C $(RELEASE_START_DIR)/source --no-print-directory release-layout

# The committed pin list from the rebuilt start, and against it
frozen-pins: frozen-start
	python3 scripts/def_pins.py $(RELEASE_START_DEF) flow/frozen_pins.txt

frozen-pins-check: frozen-start
	python3 scripts/def_pins.py $(RELEASE_START_DEF) flow/frozen_pins.txt --check

# The copy is no git work tree, so its manifest names this repository's
# commit, which names the start in RELEASE_START_COMMIT.
handoff-1.4: frozen-start
	$(MAKE) -C $(RELEASE_START_DIR)/source --no-print-directory handoff HANDOFF_REPOSITORY=$(CURDIR)
