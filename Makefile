# Abeam-DUE build

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/abeam_due.toml

.PHONY: all help bench mutants ci ci-signoff signoff signoff-run

all: help

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-test   reference model tests"
	@echo "make bench        signoff lock, design and bench checks on the RTL"
	@echo "make synth        synthesis (LANES=32 by default)"
	@echo "make place        floorplan, grid, scan swap and placement"
	@echo "make route        clock tree, routing, fill, GDS, routed timing and picture"
	@echo "make signoff      everything from the checkout to GDS, then signoff and the own checks"
	@echo "make power-groups power by group from sign-off's power table"
	@echo "make ci           what CI runs"

-include model/model.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk
-include flow/power.mk
-include checks/checks.mk
-include formal/formal.mk

# Run the bench through signoff
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Mutants and bench
mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# Sign-off function checks that CI runs on every landing
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci

# Everything CI runs
ci:
	bash .ci/steps

# Sign-off: every result from the checkout to GDS, then the sign-off
# command and the project's own checks on the same results. All of them
# run, and the target fails if any failed.
# SIGNOFF_FLAGS=--release holds the run to the release bars, and
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_THREADS := 8
SIGNOFF_OUT := build/signoff/abeam_due
SIGNOFF_FLAGS ?=

signoff-run:
	@mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 \
	  | tee build/signoff/abeam_due.log

signoff: route route-power-sources
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) power-groups || status=1; \
	$(MAKE) -k checks checks-selftest route-gds-check-fails || status=1; \
	grep -E '^SIGNOFF' build/signoff/abeam_due.log || status=1; \
	echo "signoff: own checks and sign-off done, status $$status"; \
	exit $$status
