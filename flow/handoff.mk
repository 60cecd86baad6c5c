# Abeam-DUE hand-off views

# Included after flow/route.mk. The views are packed from the final database
# and the sign-off run of this checkout, which make handoff reads and never
# rebuilds. It fails unless sign-off judged exactly the database, layout,
# constraints and technology that it packs.
HANDOFF_DIR := $(PROJECT_ROOT)/build/handoff
HANDOFF_ROUTE := $(ROUTE_DIR)
HANDOFF_SIGNOFF := $(PROJECT_ROOT)/build/signoff/abeam_due
HANDOFF_WORK := $(PROJECT_ROOT)/build/handoff_work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_KEY = $(patsubst $(PROJECT_ROOT)/%,%,$(HANDOFF_ROUTE))
HANDOFF_REPORT := $(HANDOFF_SIGNOFF)/report.json
HANDOFF_THREADS := 3
IR_MAP ?= $(PROJECT_ROOT)/flow/scripts/ir_map.py

# Name of the run that made the results, as in make handoff HANDOFF_RUN=route-4
HANDOFF_RUN ?=
HANDOFF_COMMIT := $(shell git -C $(PROJECT_ROOT) describe --always --dirty --abbrev=7 2>/dev/null)
HANDOFF_ORIGIN = commit $(HANDOFF_COMMIT), run $(HANDOFF_RUN)

HANDOFF_TIMING := $(HANDOFF_DIR)/abeam_due_ss.lib $(HANDOFF_DIR)/abeam_due_ff.lib
HANDOFF_ABSTRACT := $(HANDOFF_DIR)/abeam_due.lef $(HANDOFF_DIR)/abeam_due.v $(HANDOFF_DIR)/abeam_due_pg.v
HANDOFF_SPEF := $(HANDOFF_DIR)/abeam_due_ss.spef $(HANDOFF_DIR)/abeam_due_ff.spef
HANDOFF_SDC := $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc
HANDOFF_TECH := $(HANDOFF_DIR)/asap7_tech_7m.lef
HANDOFF_GDS := $(HANDOFF_DIR)/abeam_due.gds
HANDOFF_IR := $(HANDOFF_DIR)/ir/abeam_due_ir.txt $(HANDOFF_DIR)/ir/VDD.png $(HANDOFF_DIR)/ir/VSS.png \
  $(HANDOFF_DIR)/ir/power_sources.toml
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_TECH) $(HANDOFF_ABSTRACT) $(HANDOFF_TIMING) $(HANDOFF_SPEF) \
  $(HANDOFF_SDC) $(HANDOFF_IR)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST

HANDOFF_RESULTS = $(addprefix $(HANDOFF_ROUTE)/,final.odb final.gds final_ss.spef final_ff.spef stamps/timing.md5) \
  $(HANDOFF_REPORT) $(foreach rail,VDD VSS,$(HANDOFF_SIGNOFF)/ir/$(rail).voltage.csv)
HANDOFF_SOURCES = $(addprefix $(PROJECT_ROOT)/,constraints/func.sdc constraints/shift.sdc signoff/power_sources.toml \
  flow/tech/seven_metal.py flow/scripts/handoff.tcl flow/handoff.mk checks/views.py checks/pin_list.py \
  tests/cases/pins_release_1_1.txt) \
  $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef
HANDOFF_INPUTS = $(HANDOFF_RESULTS) $(HANDOFF_SOURCES)

HANDOFF_ENV = PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_COPY) FLOW_BUILD=$(FLOW_BUILD) \
  RUN_DIR=$(HANDOFF_ROUTE) TECH_LEF=$(TECH_LEF) SET_RC_TCL=$(SET_RC) NUM_CORES=$(HANDOFF_THREADS) \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
  HANDOFF_ORIGIN="$(HANDOFF_ORIGIN)"
run_handoff = mkdir -p $(HANDOFF_WORK)/logs && env $(HANDOFF_ENV) $(1) $(OPENROAD) -no_init \
  -threads $(HANDOFF_THREADS) -exit $(PROJECT_ROOT)/flow/scripts/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/$(2).log

# Put the origin of a view in a comment above its first line
with_header = { echo "$(strip $(1) Abeam-DUE $(notdir $@), $(HANDOFF_ORIGIN) $(2))"; cat $(3); } > $@

# Fail unless sign-off's report gives the file's checksum
define judged
	@want=$$(grep -o '"$(2)": "[0-9a-f]*"' $(HANDOFF_REPORT) | cut -d'"' -f4); \
	have=$$(sha256sum < $(1) | cut -d' ' -f1); \
	test -n "$$want" || { echo "handoff: sign-off's report lists no $(2)"; exit 1; }; \
	test "$$want" = "$$have" || { echo "handoff: $(1) is not the $(2) that sign-off judged"; exit 1; }; \
	echo "handoff: $(1) is the $(2) that sign-off judged"
endef

.PHONY: handoff
handoff: $(HANDOFF_MANIFEST)
	@cat $(HANDOFF_MANIFEST)

# Inputs by content. A new run, commit or script empties the hand-off folder,
# so that no view of an earlier run is left beside the new ones.
$(HANDOFF_STAMPS)/inputs.md5: flow-always
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, as in make handoff HANDOFF_RUN=route-4"; exit 1; }
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: $(PROJECT_ROOT) is not a git checkout"; exit 1; }
	@for file in $(HANDOFF_RESULTS); do \
	  test -f $$file || { echo "handoff: $$file is missing; make signoff writes it"; exit 1; }; \
	done
	@for file in $(HANDOFF_SOURCES); do test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $@)
	@{ echo "$(HANDOFF_ORIGIN)"; md5sum $(HANDOFF_INPUTS) | sed 's| $(PROJECT_ROOT)/| |'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else rm -rf $(HANDOFF_DIR); mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi

# Sign-off judged this database, layout and these constraints, and the
# parasitics were extracted from this database after it was written
$(HANDOFF_STAMPS)/judged: $(HANDOFF_STAMPS)/inputs.md5
	$(call judged,$(HANDOFF_ROUTE)/final.odb,$(HANDOFF_KEY)/final.odb)
	$(call judged,$(HANDOFF_ROUTE)/final.gds,$(HANDOFF_KEY)/final.gds)
	$(call judged,$(PROJECT_ROOT)/constraints/func.sdc,constraints/func.sdc)
	$(call judged,$(PROJECT_ROOT)/constraints/shift.sdc,constraints/shift.sdc)
	@grep -q "^$$(md5sum < $(HANDOFF_ROUTE)/final.odb | cut -d' ' -f1) .*final.odb$$" $(HANDOFF_ROUTE)/stamps/timing.md5 \
	  || { echo "handoff: the parasitics were not extracted from this final.odb"; exit 1; }
	@for corner in ss ff; do \
	  test $(HANDOFF_ROUTE)/final_$$corner.spef -nt $(HANDOFF_ROUTE)/stamps/timing.md5 \
	    || { echo "handoff: final_$$corner.spef is older than its extraction stamp"; exit 1; }; \
	done
	@echo "handoff: the parasitics at SS and FF were extracted from this final.odb"
	@touch $@

# Layout, streamed by the route stage with the platform's layer map over the
# seven-metal technology, copied as sign-off judged it
$(HANDOFF_GDS): $(HANDOFF_STAMPS)/judged
	@mkdir -p $(dir $@)
	cp $(HANDOFF_ROUTE)/final.gds $@

# Technology LEF from the derivation script, which must give the LEF that
# the flow and sign-off used
$(HANDOFF_TECH): $(HANDOFF_STAMPS)/judged
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(FLOW_PYTHON) $(PROJECT_ROOT)/flow/tech/seven_metal.py $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(HANDOFF_WORK)/asap7_tech_7m.lef
	$(call judged,$(HANDOFF_WORK)/asap7_tech_7m.lef,build/flow/platform/asap7/lef/asap7_tech_7m.lef)
	$(call with_header,#,,$(HANDOFF_WORK)/asap7_tech_7m.lef)

# Parasitics and constraints, each with its origin above it
$(HANDOFF_DIR)/abeam_due_%.spef: $(HANDOFF_STAMPS)/judged
	@mkdir -p $(dir $@)
	$(call with_header,//,,$(HANDOFF_ROUTE)/final_$*.spef)

$(HANDOFF_DIR)/%.sdc: $(HANDOFF_STAMPS)/judged
	@mkdir -p $(dir $@)
	$(call with_header,#,,$(PROJECT_ROOT)/constraints/$*.sdc)

# Abstract, netlists and the slow timing model in one session, the fast
# model in another
$(HANDOFF_DIR)/abeam_due_ss.lib $(HANDOFF_ABSTRACT) &: $(HANDOFF_DIR)/abeam_due_ss.spef
	$(call run_handoff,VIEW=timing CORNER=ss,handoff_ss)

$(HANDOFF_DIR)/abeam_due_ff.lib: $(HANDOFF_DIR)/abeam_due_ff.spef
	$(call run_handoff,VIEW=timing CORNER=ff,handoff_ff)

# IR report: drop maps, feed points, and drop and power from sign-off's report
$(HANDOFF_IR) &: $(HANDOFF_STAMPS)/judged
	@mkdir -p $(HANDOFF_DIR)/ir
	@test -f $(IR_MAP) || { echo "handoff: $(IR_MAP) is missing, so the drop maps cannot be drawn"; exit 1; }
	for rail in VDD VSS; do \
	  $(FLOW_PYTHON) $(IR_MAP) $(HANDOFF_SIGNOFF)/ir/$$rail.voltage.csv $(HANDOFF_DIR)/ir/$$rail.png || exit 1; \
	done
	{ echo "# Abeam-DUE power_sources.toml, $(HANDOFF_ORIGIN)"; cat $(PROJECT_ROOT)/signoff/power_sources.toml; } \
	  > $(HANDOFF_DIR)/ir/power_sources.toml
	$(call run_handoff,VIEW=ir,handoff_ir)

# Check the views, then list them with their origin and checksum
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS)
	set -o pipefail; $(FLOW_PYTHON) $(PROJECT_ROOT)/checks/views.py --lef $(HANDOFF_DIR)/abeam_due.lef \
	  --liberty $(HANDOFF_TIMING) --netlist $(HANDOFF_DIR)/abeam_due.v --pg-netlist $(HANDOFF_DIR)/abeam_due_pg.v \
	  --gds $(HANDOFF_GDS) --pin-list $(PROJECT_ROOT)/tests/cases/pins_release_1_1.txt 2>&1 | tee $(HANDOFF_WORK)/logs/views.log
	@{ echo "# Abeam-DUE hand-off views: file, commit, run, sha256"; \
	  cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); do \
	    echo "$$file $(HANDOFF_COMMIT) $(HANDOFF_RUN) $$(sha256sum < $$file | cut -d' ' -f1)"; \
	  done; } > $@.new
	@mv $@.new $@

# Pipes in these recipes must fail when their first command fails
HANDOFF_TARGETS := $(HANDOFF_TIMING) $(HANDOFF_ABSTRACT) $(HANDOFF_IR) $(HANDOFF_MANIFEST)
$(HANDOFF_TARGETS): SHELL := /bin/bash
$(HANDOFF_TARGETS): .SHELLFLAGS := -o pipefail -c
