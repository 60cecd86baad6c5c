# Project checks beyond signoff

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DIR := $(CHECKS_ROOT)/checks
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_BAD := $(CHECKS_BUILD)/bad
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_PYTHON ?= $(or $(PYTHON),python3)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Inputs, by default the flow's results
CHECK_OUTLINE_DB ?= $(or $(FLOORPLAN_DB),$(CHECKS_ROOT)/build/flow/floorplan.odb)
CHECK_NETLIST ?= $(or $(FINAL_NETLIST),$(SYNTH_NETLIST),$(CHECKS_ROOT)/build/flow/synth.v)
CHECK_GDS ?= $(or $(FINAL_GDS),$(CHECKS_ROOT)/build/flow/abeam_due.gds)
CHECK_SCAN_NETLIST ?= $(or $(FINAL_NETLIST),$(CHECKS_ROOT)/build/flow/final.v)
CHECK_SCAN_CHAINS ?= $(or $(SCAN_CHAINS),$(CHECKS_ROOT)/build/flow/scan_chains.txt)
FOUR_STATE_DESIGN ?= $(CHECKS_ROOT)/design.json

.PHONY: checks checks-bad checks-selftest
.PHONY: check-four-state check-gds-layers check-slvt-share check-outline check-scan-shift check-scan-shift-sample
.PHONY: check-four-state-bad check-gds-layers-bad check-slvt-share-bad check-outline-bad check-scan-shift-bad
.PHONY: check-views check-views-bad

checks: check-four-state check-gds-layers check-slvt-share check-outline check-scan-shift

checks-bad: check-four-state-bad check-gds-layers-bad check-slvt-share-bad check-outline-bad check-scan-shift-bad \
  check-views-bad

checks-selftest: check-scan-shift-sample checks-bad

# Run a check and keep its log
run_check = mkdir -p $(CHECKS_BUILD) && set -o pipefail && $(2) 2>&1 | tee $(CHECKS_BUILD)/$(1).log

# Run a check on a bad input: it must fail, and for the expected reason
define expect_failure
	@mkdir -p $(CHECKS_BAD)
	@set -o pipefail; if $(2) 2>&1 | tee $(CHECKS_BAD)/$(1).log; then \
	  echo "checks: $(1) passed a bad input"; exit 1; fi
	@if ! tail -n 1 $(CHECKS_BAD)/$(1).log | grep -q "^FAIL $(1): .*$(3)"; then \
	  echo "checks: $(1) failed, but not with '$(3)'"; exit 1; fi
	@echo "checks: $(1) failed on the bad input, as expected"
endef

# Four-state simulation of the RTL
check-four-state:
	$(call run_check,four_state,$(CHECKS_PYTHON) $(CHECKS_DIR)/four_state.py --design $(FOUR_STATE_DESIGN) \
	  --out $(CHECKS_BUILD)/four_state)

check-four-state-bad:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/bad_inputs.py stale-ready $(CHECKS_BAD)/four_state
	$(call expect_failure,four_state,$(CHECKS_PYTHON) $(CHECKS_DIR)/four_state.py \
	  --design $(CHECKS_BAD)/four_state/design.json --out $(CHECKS_BAD)/four_state/sim,unknown samples)

# Dropped layers in the GDS
check-gds-layers:
	$(call run_check,gds_layers,$(KLAYOUT_PYTHON) $(CHECKS_DIR)/gds_layers.py $(CHECK_GDS))

check-gds-layers-bad:
	$(KLAYOUT_PYTHON) $(CHECKS_DIR)/bad_inputs.py gds-on-m8 $(CHECKS_BAD)/gds_layers/m8.gds
	$(call expect_failure,gds_layers,$(KLAYOUT_PYTHON) $(CHECKS_DIR)/gds_layers.py $(CHECKS_BAD)/gds_layers/m8.gds,shapes on M8)

# SLVT share of the netlist
check-slvt-share:
	$(call run_check,slvt_share,$(CHECKS_PYTHON) $(CHECKS_DIR)/slvt_share.py $(CHECK_NETLIST))

check-slvt-share-bad:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/bad_inputs.py slvt-heavy $(CHECKS_BAD)/slvt_share/slvt_heavy.v
	$(call expect_failure,slvt_share,$(CHECKS_PYTHON) $(CHECKS_DIR)/slvt_share.py $(CHECKS_BAD)/slvt_share/slvt_heavy.v,above the specification)

# Outline and starting utilization of the floorplan
check-outline:
	$(call run_check,outline,$(CHECKS_PYTHON) $(CHECKS_DIR)/outline.py $(CHECK_OUTLINE_DB))

check-outline-bad:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/bad_inputs.py square-die $(CHECKS_BAD)/outline/square_die.odb
	$(call expect_failure,outline,$(CHECKS_PYTHON) $(CHECKS_DIR)/outline.py $(CHECKS_BAD)/outline/square_die.odb,aspect is)

# Scan shift through every chain of the final netlist
check-scan-shift:
	$(call run_check,scan_shift,$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_CHAINS) \
	  --out $(CHECKS_BUILD)/scan_shift)

check-scan-shift-sample:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_sample.py $(CHECKS_BUILD)/scan_sample
	$(call run_check,scan_shift_sample,$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py \
	  $(CHECKS_BUILD)/scan_sample/sample.v $(CHECKS_BUILD)/scan_sample/chains.txt --top scan_sample \
	  --out $(CHECKS_BUILD)/scan_sample/sim)

check-scan-shift-bad:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_sample.py --skip $(CHECKS_BAD)/scan_shift
	$(call expect_failure,scan_shift,$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py \
	  $(CHECKS_BAD)/scan_shift/sample.v $(CHECKS_BAD)/scan_shift/chains.txt --top scan_sample \
	  --out $(CHECKS_BAD)/scan_shift/sim,did not shift the pattern)
	@mv $(CHECKS_BAD)/scan_shift.log $(CHECKS_BAD)/scan_shift_skip.log
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_sample.py --stale-tie $(CHECKS_BAD)/scan_shift_tie
	$(call expect_failure,scan_shift,$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py \
	  $(CHECKS_BAD)/scan_shift_tie/sample.v $(CHECKS_BAD)/scan_shift_tie/chains.txt --top scan_sample \
	  --out $(CHECKS_BAD)/scan_shift_tie/sim,more than one driver)
	@mv $(CHECKS_BAD)/scan_shift.log $(CHECKS_BAD)/scan_shift_tie.log

# Ports and layers of the hand-off views
CHECK_VIEWS_DIR ?= $(CHECKS_ROOT)/build/handoff
VIEWS_CASES := $(CHECKS_ROOT)/tests/cases/views
views_check = $(KLAYOUT_PYTHON) $(CHECKS_DIR)/views.py --lef $(1)/abeam_due.lef --liberty $(2) \
  --netlist $(1)/abeam_due.v --pg-netlist $(1)/abeam_due_pg.v --gds $(3)

# An ECO's views are also held to the frozen design's pins
CHECK_FROZEN_LEF ?=
check-views:
	$(call run_check,views,$(call views_check,$(CHECK_VIEWS_DIR),$(CHECK_VIEWS_DIR)/abeam_due_ss.lib \
	  $(CHECK_VIEWS_DIR)/abeam_due_ff.lib,$(CHECK_VIEWS_DIR)/abeam_due.gds) \
	  $(if $(CHECK_FROZEN_LEF),--frozen-lef $(CHECK_FROZEN_LEF)))

check-views-bad:
	$(KLAYOUT_PYTHON) $(CHECKS_DIR)/bad_inputs.py gds-on-m8 $(CHECKS_BAD)/views/abeam_due.gds
	$(call expect_failure,views,$(call views_check,$(VIEWS_CASES),$(VIEWS_CASES)/abeam_due.lib,$(CHECKS_BAD)/views/abeam_due.gds),ports differ.*above M7)
	@mv $(CHECKS_BAD)/views.log $(CHECKS_BAD)/views_ports.log
	@mkdir -p $(CHECKS_BAD)/views_frozen
	sed '0,/RECT  1 0.5 1.544 4/s//RECT  1 0.5 1.544 4.5/' $(VIEWS_CASES)/abeam_due.lef > $(CHECKS_BAD)/views_frozen/frozen.lef
	cmp -s $(VIEWS_CASES)/abeam_due.lef $(CHECKS_BAD)/views_frozen/frozen.lef && { echo "checks: the moved pin was not written"; exit 1; } || true
	$(call expect_failure,views,$(call views_check,$(VIEWS_CASES),$(VIEWS_CASES)/abeam_due.lib,$(CHECKS_BAD)/views/abeam_due.gds) \
	  --frozen-lef $(CHECKS_BAD)/views_frozen/frozen.lef,pins differ from the frozen)
