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

# The views are also held to release 1.1's outline and pins
check-views:
	$(call run_check,views,$(call views_check,$(CHECK_VIEWS_DIR),$(CHECK_VIEWS_DIR)/abeam_due_ss.lib \
	  $(CHECK_VIEWS_DIR)/abeam_due_ff.lib,$(CHECK_VIEWS_DIR)/abeam_due.gds) \
	  --pin-list $(CHECKS_ROOT)/tests/cases/pins_release_1_1.txt)

# The test abstract is not release 1.1, so it is held to a list written from
# itself. Its bad ports and M8 shapes fail the check on both lists, and only
# the list with the moved pin may add a pin finding.
VIEWS_PINS := $(CHECKS_BAD)/views_pins
check-views-bad:
	$(KLAYOUT_PYTHON) $(CHECKS_DIR)/bad_inputs.py gds-on-m8 $(CHECKS_BAD)/views/abeam_due.gds
	$(CHECKS_PYTHON) $(CHECKS_DIR)/pin_list.py $(VIEWS_CASES)/abeam_due.lef $(VIEWS_PINS)/pins.txt
	$(call expect_failure,views,$(call views_check,$(VIEWS_CASES),$(VIEWS_CASES)/abeam_due.lib,$(CHECKS_BAD)/views/abeam_due.gds) \
	  --pin-list $(VIEWS_PINS)/pins.txt,ports differ.*above M7)
	@if tail -n 1 $(CHECKS_BAD)/views.log | grep -q "pins differ"; then \
	  echo "checks: views found pins that differ from the unmoved list"; exit 1; fi
	@grep -q "^views: macro abeam_due, 4 by 4.5 um, 8 pins and 8 shapes as in the list pins.txt$$" $(CHECKS_BAD)/views.log \
	  || { echo "checks: views did not match the pins of the unmoved list"; exit 1; }
	@echo "checks: views matched the unmoved list's 8 pins"
	@mv $(CHECKS_BAD)/views.log $(CHECKS_BAD)/views_ports.log
# Move core_clk 0.5 um along the south edge
	sed 's/^pin core_clk input M5 2.000 0.000 2.024 0.084$$/pin core_clk input M5 2.500 0.000 2.524 0.084/' \
	  $(VIEWS_PINS)/pins.txt > $(VIEWS_PINS)/pins_moved.txt
	@! cmp -s $(VIEWS_PINS)/pins.txt $(VIEWS_PINS)/pins_moved.txt || { echo "checks: the moved pin was not written"; exit 1; }
	$(call expect_failure,views,$(call views_check,$(VIEWS_CASES),$(VIEWS_CASES)/abeam_due.lib,$(CHECKS_BAD)/views/abeam_due.gds) \
	  --pin-list $(VIEWS_PINS)/pins_moved.txt,pins differ from the list pins_moved.txt (1);)
	@grep -q "^views:   pin core_clk has M5 2 0 2.024 0.084 in the LEF, M5 2.5 0 2.524 0.084 in" $(CHECKS_BAD)/views.log \
	  || { echo "checks: views did not name the moved pin core_clk"; exit 1; }
	@mv $(CHECKS_BAD)/views.log $(CHECKS_BAD)/views_pins.log
