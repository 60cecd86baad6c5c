# Abeam-DUE build

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/abeam_due.toml

.PHONY: all help bench mutants ci ci-signoff

all: help

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-test   reference model tests"
	@echo "make bench        signoff lock, design and bench checks on the RTL"
	@echo "make synth        synthesis (LANES=32 by default)"
	@echo "make place        floorplan, grid, scan swap and placement"
	@echo "make ci           what CI runs"

-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk

# Run the bench through signoff
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Mutants and bench
mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# Sign-off function checks that CI runs on every landing
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j 6 --out build/signoff/ci

# Everything CI runs
ci:
	bash .ci/steps
