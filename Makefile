# ==============================================================================
# Makefile: bdec build, test and sign-off targets
# ==============================================================================

SHELL     := /bin/bash
NUM_CORES ?= 4
SIGNOFF   := signoff run signoff/bdec.toml -j $(NUM_CORES)

.PHONY: all cases unit bench function early picture routed-picture ci signoff clean

all: place

include flow/flow.mk
include scripts/dft.mk
-include scripts/grid.mk
-include scripts/handoff.mk
-include scripts/paths.mk
include scripts/power.mk
include eco/eco.mk
include scripts/antenna.mk

# ------------------------------------------------------------------------------
# Test cases and benches
# ------------------------------------------------------------------------------

cases:
	python3 tests/gen_cases.py

# Every folder's benches run, so that one failing folder hides none of the rest
unit:
	@failed=; for script in tests/unit/*/run.sh; do bash $$script || failed="$$failed $$script"; done; \
	if [ -n "$$failed" ]; then echo "unit benches failed:$$failed"; exit 1; fi

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW_BUILD)/5_place.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/5_place.odb --out build/signoff/early

# Cells at 2.5 um a pixel are just visible; the committed copy is reduced to
# 900 pixels and 32 colours (imagemagick).
picture: $(FLOW_BUILD)/5_place.odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(FLOW_BUILD)/5_place.odb PICTURE_FILE=build/flow/place_full.png \
	    openroad -no_splash scripts/layout_picture.tcl
	magick build/flow/place_full.png -resize 900x -colors 32 png8:runs/placement.png

routed-picture: $(FLOW_BUILD)/6_final.odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(FLOW_BUILD)/6_final.odb PICTURE_FILE=$(FLOW_BUILD)/routed_full.png \
	    openroad -no_splash scripts/layout_picture.tcl
	magick $(FLOW_BUILD)/routed_full.png -resize 900x -colors 32 png8:runs/routed.png

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# The flow places the SRAM input diodes itself, so the flow's own final
# database is signed off.
signoff: $(FLOW_BUILD)/6_final.gds
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh

clean:
	rm -rf build/flow build/eco build/antenna build/signoff
