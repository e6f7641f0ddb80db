# lamoni_encap build

CONFIG := signoff/lamoni_encap.toml
JOBS ?= 8

.PHONY: all bench mutants coverage early ci signoff clean

all: place

include flow/synth.mk
include flow/pnr.mk

# Testbench, mutants and coverage on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# Constraints and taps on the placed database
early: build/pnr/3_place.odb
	signoff run $(CONFIG) --early build/pnr/3_place.odb -j $(JOBS) --out build/signoff/early

# Everything that CI runs on a landing
ci: mutants ci-flow early check-floorplan check-cells

# Full rebuild to GDS and sign-off
signoff: final
	signoff run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/*
