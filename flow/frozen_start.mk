# Start of the [frozen] comparison: the final layout of release 1.2
#
# Release 1.3 is a new layout of the 1.2 design, and the SoC keeps the
# abstract of 1.2, whose ports, pins and outline are those that release 1.1
# fixed. make rebuilds the whole layout of 1.2 from its design commit in a
# folder of its own. scripts/def_pins.py turns its pins into
# flow/frozen_pins.txt, which the placement stage of this release reads.

RELEASE_START_COMMIT := ae03788
RELEASE_START_DIR := $(BUILD)/release_1.2
RELEASE_START_DEF := $(RELEASE_START_DIR)/source/build/mmse/final.def

.PHONY: frozen-start frozen-pins frozen-pins-check
frozen-start: $(RELEASE_START_DEF)

$(RELEASE_START_DEF):
	rm -rf $(RELEASE_START_DIR)
	mkdir -p $(RELEASE_START_DIR)/source
	git archive $(RELEASE_START_COMMIT) | tar -x -C $(RELEASE_START_DIR)/source
	$(MAKE) -C $(RELEASE_START_DIR)/source --no-print-directory finish

# The committed pin list against the rebuilt start
frozen-pins: frozen-start
	python3 scripts/def_pins.py $(RELEASE_START_DEF) flow/frozen_pins.txt

frozen-pins-check: frozen-start
	python3 scripts/def_pins.py $(RELEASE_START_DEF) flow/frozen_pins.txt --check
