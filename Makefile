# Abeam-DUE build

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/abeam_due.toml

.PHONY: all help bench mutants ci ci-signoff signoff signoff-run signoff-build eco-signoff-run

all: help

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-test   reference model tests"
	@echo "make bench        signoff lock, design and bench checks on the RTL"
	@echo "make synth        synthesis (LANES=32 by default)"
	@echo "make place        floorplan, grid, scan swap and placement"
	@echo "make route        clock tree, routing, fill, GDS, routed timing and picture"
	@echo "make eco          ECO 1 on the frozen design's routed database, to GDS"
	@echo "make signoff      everything from the checkout to GDS, ECO 1 included, then signoff and the own checks"
	@echo "make ci           what CI runs"

-include model/model.mk
-include flow/flow.mk
-include flow/route.mk
-include eco/eco1.mk
-include flow/handoff.mk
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

# Sign-off of both designs: every result from the checkout to GDS, the
# frozen design and ECO 1 on its routed database, then the sign-off command
# on each and the project's own checks on the same results. All of them
# run, and the target fails if any failed.
SIGNOFF_THREADS := 8
SIGNOFF_OUT := build/signoff/abeam_due
ECO_CONFIG := signoff/abeam_due_eco1.toml
ECO_SIGNOFF_OUT := build/signoff/abeam_due_eco1

signoff-run:
	@mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff/abeam_due.log

eco-signoff-run:
	@mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) 2>&1 \
	  | tee build/signoff/abeam_due_eco1.log

# The ECO's synthesis needs only its sources and the platform, so it runs
# beside the frozen flow, in a make of its own that takes the platform as
# made. One make with -j 2 stopped at once, because the flow's scan chain
# list is written by the placement stage and has no rule of its own.
signoff-build:
	$(MAKE) flow-tech
	$(MAKE) route & route=$$!; \
	$(MAKE) -o $(PLATFORM_STAMP) eco-synth; synth=$$?; \
	wait $$route && test $$synth -eq 0

signoff: signoff-build
	@status=0; \
	$(MAKE) route-power-sources eco || status=1; \
	$(MAKE) -k -j 2 signoff-run eco-signoff-run || status=1; \
	$(MAKE) -k checks checks-selftest route-gds-check-fails || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	grep -E '^SIGNOFF' build/signoff/abeam_due.log build/signoff/abeam_due_eco1.log || status=1; \
	echo "signoff: own checks and sign-off of both designs done, status $$status"; \
	exit $$status
