# Start of the [frozen] comparison: the placed database of release 1.1
#
# The ports, pins and outline that the SoC has were fixed by the placement
# stage of release 1.1, so make rebuilds that stage from the release's design
# commit in a folder of its own. scripts/def_pins.py turns its pins into
# flow/frozen_pins.txt, which the placement stage of this release reads.

RELEASE_START_COMMIT := afd232a
RELEASE_START_DIR := $(BUILD)/release_1.1
RELEASE_START_DEF := $(RELEASE_START_DIR)/source/build/mmse/place.def

.PHONY: frozen-start frozen-pins frozen-pins-check
frozen-start: $(RELEASE_START_DEF)

$(RELEASE_START_DEF):
	rm -rf $(RELEASE_START_DIR)
	mkdir -p $(RELEASE_START_DIR)/source
	git archive $(RELEASE_START_COMMIT) | tar -x -C $(RELEASE_START_DIR)/source
	$(MAKE) -C $(RELEASE_START_DIR)/source --no-print-directory place

# The committed pin list against the rebuilt start
frozen-pins: frozen-start
	python3 scripts/def_pins.py $(RELEASE_START_DEF) flow/frozen_pins.txt

frozen-pins-check: frozen-start
	python3 scripts/def_pins.py $(RELEASE_START_DEF) flow/frozen_pins.txt --check
