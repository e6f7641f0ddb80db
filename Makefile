# lamoni_encap build

CONFIG := signoff/lamoni_encap.toml
JOBS ?= 8

.PHONY: all bench verify coverage early fourstate fourstate-final ci signoff clean

all: place

include flow/synth.mk
include flow/pnr.mk
include flow/post.mk
include flow/handoff.mk

# Testbench, mutants and coverage on the RTL
bench: $(CELLLIST_DIR)/removed.txt
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

verify: $(CELLLIST_DIR)/removed.txt
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/verify

coverage: $(CELLLIST_DIR)/removed.txt
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# Constraints and taps on the placed database
early: build/pnr/7_global_place.odb
	signoff run $(CONFIG) --early build/pnr/7_global_place.odb -j $(JOBS) --out build/signoff/early

# Four-state reset simulation of the synthesized netlist, and its failing case
fourstate: build/synth/synth.done
	bash scripts/fourstate.sh build/synth/lamoni_encap.v
	scripts/celllist/expect_failure.sh "FOURSTATE FAIL" \
	  bash scripts/fourstate.sh tests/cases/fourstate/unreset_out_valid.v build/fourstate/unreset_out_valid

# Everything that CI runs on a landing
ci: verify fourstate ci-flow early check-floorplan check-cells

# Full rebuild to GDS, the hand-off views, the project's own checks on the final views, and sign-off.
# Every step runs even when one before it fails, and the target fails if any did.
OWN_CHECKS = scan-shift fourstate-final clock-report shift-report check-cells

signoff: final
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_NETLISTS="$(SYNTH_DIR)/lamoni_encap.v $(PNR_DIR)/8_place.v $(PNR_DIR)/final.v" \
	        || failed="$$failed $$check"; \
	done; \
	signoff run $(CONFIG) -j $(JOBS) --record || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in:$$failed"; exit 1; fi

# Four-state reset simulation of the final netlist
fourstate-final: $(PNR_DIR)/final.odb
	bash scripts/fourstate.sh $(PNR_DIR)/final.v build/fourstate/final

clean:
	rm -rf build/*

# README pictures of the placed and the routed layout
picture: build/pnr/8_place.odb
	PICTURE_ODB=build/pnr/8_place.odb PICTURE_PNG=doc/images/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl
	convert doc/images/placed.png -resize 55% -colors 128 doc/images/placed.png

# OpenROAD draws a routed layout at 0.3 um a pixel or finer, so the picture is scaled down after
picture-routed: $(PNR_DIR)/final.odb
	PICTURE_ODB=$(PNR_DIR)/final.odb PICTURE_PNG=doc/images/routed.png PICTURE_RESOLUTION=0.3 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl
	convert doc/images/routed.png -resize 55% -colors 128 doc/images/routed.png
