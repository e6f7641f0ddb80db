# lamoni_encap build

CONFIG := signoff/lamoni_encap.toml
ECO_CONFIG := signoff/lamoni_encap_eco1.toml
JOBS ?= 8
# The two sign-off runs of make signoff share JOBS
SIGNOFF_JOBS ?= $(shell echo $$(( ($(JOBS) + 1) / 2 )))

.PHONY: all bench verify coverage early fourstate fourstate-final ci signoff sram-derate clean

all: place

include flow/synth.mk
include flow/pnr.mk
include flow/post.mk
include flow/eco.mk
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

# Full rebuild to GDS, the ECO on its routed database, the hand-off views of the ECO, the
# project's own checks on both final views, and sign-off of both, side by side.
# Every step runs even when one before it fails, and the target fails if any did.
OWN_CHECKS = scan-shift fourstate-final clock-report shift-report check-cells

signoff: final eco
	@mkdir -p build/logs
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_NETLISTS="$(SYNTH_DIR)/lamoni_encap.v $(PNR_DIR)/8_place.v $(PNR_DIR)/final.v" \
	        || failed="$$failed $$check"; \
	done; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "signoff: $(CONFIG) and $(ECO_CONFIG), $(SIGNOFF_JOBS) jobs each"; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record > build/logs/signoff_main.log 2>&1 & main=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record > build/logs/signoff_eco1.log 2>&1 & eco=$$!; \
	wait $$main || failed="$$failed signoff:lamoni_encap"; \
	wait $$eco || failed="$$failed signoff:lamoni_encap_eco1"; \
	cat build/logs/signoff_main.log build/logs/signoff_eco1.log; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in:$$failed"; exit 1; fi

# Four-state reset simulation of the final netlist
fourstate-final: $(PNR_DIR)/final.odb
	bash scripts/fourstate.sh $(PNR_DIR)/final.v build/fourstate/final

# Corner ratios of the kit's sequential cells, the basis of the SRAM derates in the constraints
sram-derate:
	$(PYTHON) scripts/sram_derate.py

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

# The same picture of the ECO's database, the hand-off's layout
picture-eco: $(ECO_DIR)/final.odb
	PICTURE_ODB=$(ECO_DIR)/final.odb PICTURE_PNG=doc/images/routed_eco1.png PICTURE_RESOLUTION=0.3 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl
	convert doc/images/routed_eco1.png -resize 55% -colors 128 doc/images/routed_eco1.png
