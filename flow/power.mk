# Abeam-DUE power by group

# Included after flow/route.mk, whose environment the script shares. It
# reads sign-off's instance table and the database that sign-off judged.
POWER_TABLE ?= $(PROJECT_ROOT)/build/signoff/abeam_due/power/instances.tsv
POWER_DB ?= $(PROJECT_ROOT)/build/route/final.odb
POWER_REPORT ?= $(PROJECT_ROOT)/build/route/reports/power_groups.rpt
POWER_BAD := $(dir $(POWER_REPORT))power_groups_bad

run_power_groups = mkdir -p $(dir $(3)) && env $(ROUTE_ENV) FLOW_PYTHON=$(FLOW_PYTHON) \
  POWER_TABLE=$(1) POWER_DB=$(2) POWER_REPORT=$(3) \
  $(OPENROAD) -no_init -threads 1 -exit $(PROJECT_ROOT)/flow/scripts/power_groups.tcl 2>&1 | tee $(basename $(3)).log

.PHONY: power-groups power-groups-bad
power-groups:
	$(call run_power_groups,$(POWER_TABLE),$(POWER_DB),$(POWER_REPORT))

# Run on a table with a row for an instance that the database lacks, and on
# one whose row total no longer equals its parts. Both must fail.
power-groups-bad:
	@mkdir -p $(POWER_BAD)
	{ cat $(POWER_TABLE); printf 'power_groups_extra\tBUFx2_ASAP7_75t_R\t0.0005\t0.0005\t0.0\t0.001\n'; } \
	  > $(POWER_BAD)/extra_row.tsv
	awk -F'\t' -v OFS='\t' 'NR > 1 && !done && $$2 ~ /^SDFH/ { $$6 = 2 * $$6; done = 1 } 1' $(POWER_TABLE) \
	  > $(POWER_BAD)/changed_row.tsv
	if $(call run_power_groups,$(POWER_BAD)/extra_row.tsv,$(POWER_DB),$(POWER_BAD)/extra_row.rpt); then \
	  echo "power-groups-bad: a table with an unknown instance passed"; exit 1; fi
	grep -q '^FAIL power_groups: .*not in the database' $(POWER_BAD)/extra_row.log
	grep -q 'differs from the table' $(POWER_BAD)/extra_row.log
	if $(call run_power_groups,$(POWER_BAD)/changed_row.tsv,$(POWER_DB),$(POWER_BAD)/changed_row.rpt); then \
	  echo "power-groups-bad: a table with a changed row passed"; exit 1; fi
	grep -q '^FAIL power_groups: .*is not its parts' $(POWER_BAD)/changed_row.log
	@echo "power-groups-bad: both bad tables failed, as expected"

power-groups power-groups-bad: ROUTE_THREADS := 1
power-groups power-groups-bad: SHELL := /bin/bash
power-groups power-groups-bad: .SHELLFLAGS := -o pipefail -c
