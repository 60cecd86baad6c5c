# Abeam-DUE physical flow

PROJECT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_KIT      := $(FLOW_HOME)/platforms/asap7
OPENROAD      ?= openroad
FLOW_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOW_THREADS  := 8
LANES         ?= 32

# Results of the default lane count stay at the top of build/flow
FLOW_BUILD := $(PROJECT_ROOT)/build/flow
ifeq ($(LANES),32)
FLOW_RUN := $(FLOW_BUILD)
else
FLOW_RUN := $(FLOW_BUILD)/lanes$(LANES)
endif

FLOW_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
FLOW_RTL_SOURCES := $(abspath $(FLOW_RTL))
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
STAGE_SCRIPTS := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/settings.tcl

# Stages rerun when the content of their inputs changes, not their dates, so
# that a fresh checkout over a kept build folder redoes nothing. Each stage
# depends on a stamp of its inputs' checksums, rewritten only when they differ.
FLOW_STAMPS := $(FLOW_RUN)/stamps
.PHONY: flow-always
flow-always:
define content_stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out flow-always,$^) | sed 's| $(PROJECT_ROOT)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Technology and the run-time platform: a tree of links to the kit's platform,
# with the seven-metal technology LEF and without the resistances and tracks
# of the dropped layers
PLATFORM_COPY := $(FLOW_BUILD)/platform/asap7
PLATFORM_STAMP := $(PLATFORM_COPY)/.ready
TECH_LEF := $(PLATFORM_COPY)/lef/asap7_tech_7m.lef
SET_RC := $(PLATFORM_COPY)/setRC.tcl

.PHONY: flow-tech
flow-tech: $(PLATFORM_STAMP)

$(FLOW_STAMPS)/tech.md5: $(PROJECT_ROOT)/flow/tech/seven_metal.py $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef flow-always
	$(content_stamp)

$(PLATFORM_STAMP): $(FLOW_STAMPS)/tech.md5
	rm -rf $(PLATFORM_COPY)
	mkdir -p $(PLATFORM_COPY)
	cp -rs $(FLOW_KIT)/. $(PLATFORM_COPY)/
	rm $(PLATFORM_COPY)/setRC.tcl $(PLATFORM_COPY)/openRoad/make_tracks.tcl
	grep -v -E -- '-via V[78] ' $(FLOW_KIT)/setRC.tcl > $(SET_RC)
	grep -v -E '^make_tracks (M[89]|Pad) ' $(FLOW_KIT)/openRoad/make_tracks.tcl > $(PLATFORM_COPY)/openRoad/make_tracks.tcl
	$(FLOW_PYTHON) $(PROJECT_ROOT)/flow/tech/seven_metal.py $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(TECH_LEF)
	cp $< $@

# Synthesis in OpenROAD-flow-scripts
FLOW_ORFS := $(FLOW_RUN)/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS)/results/asap7/abeam_due/base
FLOW_ORFS_REPORTS := $(FLOW_ORFS)/reports/asap7/abeam_due/base
SYNTH_NETLIST := $(FLOW_RUN)/synth/1_synth.v
FLOW_CELLS := $(FLOW_RUN)/synth_cells.txt

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 is added because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: flow-synth
flow-synth: $(SYNTH_NETLIST) $(FLOW_CELLS)

$(FLOW_STAMPS)/synth.md5: $(FLOW_RTL_SOURCES) $(PROJECT_ROOT)/flow/config.mk $(FLOW_SCRIPTS)/synth_memories.tcl $(PLATFORM_STAMP) flow-always
	$(content_stamp)

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.md5
	@mkdir -p $(dir $@)
	rm -rf $(FLOW_ORFS_RESULTS) $(FLOW_ORFS_REPORTS)
	$(MAKE) -C $(FLOW_HOME) -f Makefile synth \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  WORK_HOME=$(FLOW_ORFS) \
	  PROJECT_ROOT=$(PROJECT_ROOT) \
	  RTL_FILES="$(FLOW_RTL_SOURCES)" \
	  LANES=$(LANES) \
	  PLATFORM_HOME=$(dir $(PLATFORM_COPY)) \
	  TECH_LEF=$(TECH_LEF) \
	  NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)"
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

$(FLOW_STAMPS)/cells.md5: $(SYNTH_NETLIST) $(FLOW_SCRIPTS)/cell_count.py flow-always
	$(content_stamp)

$(FLOW_CELLS): $(FLOW_STAMPS)/cells.md5
	$(FLOW_PYTHON) $(FLOW_SCRIPTS)/cell_count.py $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_KIT)/lef $(LANES) | tee $@

# Own stages in OpenROAD, each from the previous stage's database
FLOW_ENV = PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_COPY) FLOW_BUILD=$(FLOW_BUILD) \
  RUN_DIR=$(FLOW_RUN) TECH_LEF=$(TECH_LEF) SET_RC_TCL=$(SET_RC) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) LANES=$(LANES)
flow_openroad = cd $(FLOW_RUN) && env $(FLOW_ENV) $(2) \
  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/$(1).tcl
flow_stage = @mkdir -p $(FLOW_RUN)/logs $(FLOW_RUN)/reports; \
  $(call flow_openroad,$(1),STAGE_DB=$@ $(2)) 2>&1 | tee $(FLOW_RUN)/logs/$(1).log

FLOW_FLOORPLAN := $(FLOW_RUN)/floorplan.odb
FLOW_PDN := $(FLOW_RUN)/pdn.odb
FLOW_SCAN := $(FLOW_RUN)/scan.odb
PLACED_DB := $(FLOW_RUN)/placed.odb

.PHONY: flow-floorplan flow-pdn flow-scan flow-place
flow-floorplan: $(FLOW_FLOORPLAN)
flow-pdn: $(FLOW_PDN)
flow-scan: $(FLOW_SCAN)
flow-place: $(PLACED_DB)

$(FLOW_STAMPS)/floorplan.md5: $(SYNTH_NETLIST) $(FLOW_CELLS) $(FLOW_SCRIPTS)/floorplan.tcl $(STAGE_SCRIPTS) \
  $(PROJECT_ROOT)/constraints/func.sdc flow-always
	$(content_stamp)

$(FLOW_FLOORPLAN): $(FLOW_STAMPS)/floorplan.md5
	$(call flow_stage,floorplan)

$(FLOW_STAMPS)/pdn.md5: $(FLOW_FLOORPLAN) $(FLOW_SCRIPTS)/pdn.tcl $(STAGE_SCRIPTS) flow-always
	$(content_stamp)

$(FLOW_PDN): $(FLOW_STAMPS)/pdn.md5
	$(call flow_stage,pdn)

$(FLOW_STAMPS)/scan.md5: $(FLOW_PDN) $(FLOW_SCRIPTS)/scan.tcl $(STAGE_SCRIPTS) flow-always
	$(content_stamp)

$(FLOW_SCAN): $(FLOW_STAMPS)/scan.md5
	$(call flow_stage,scan)

# CI places by wirelength alone (PLACE_TIMING_DRIVEN=0), since its checks do
# not read the placement's timing and the timing-driven passes take most of
# the stage. The mode is part of the stage's inputs, so that make route never
# takes such a placement.
PLACE_TIMING_DRIVEN ?= 1
PLACE_MODE := $(FLOW_STAMPS)/place_mode.txt

$(PLACE_MODE): flow-always
	@mkdir -p $(dir $@)
	@echo "timing_driven $(PLACE_TIMING_DRIVEN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/place.md5: $(FLOW_SCAN) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(STAGE_SCRIPTS) \
  $(PROJECT_ROOT)/constraints/func.sdc $(PLACE_MODE) flow-always
	$(content_stamp)

$(PLACED_DB): $(FLOW_STAMPS)/place.md5
	$(call flow_stage,place,PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN))

# Layout picture and congestion map
FLOW_IMAGES := $(FLOW_RUN)/images/placed.png $(FLOW_RUN)/images/congestion.png

.PHONY: flow-images
flow-images: $(FLOW_IMAGES)

$(FLOW_STAMPS)/images.md5: $(PLACED_DB) $(FLOW_SCRIPTS)/images.tcl $(FLOW_SCRIPTS)/layout_dump.tcl $(FLOW_SCRIPTS)/render.py flow-always
	$(content_stamp)

$(FLOW_IMAGES) &: $(FLOW_STAMPS)/images.md5
	$(call flow_stage,images)
	$(FLOW_PYTHON) $(FLOW_SCRIPTS)/render.py $(FLOW_RUN)/images/layout.txt $(FLOW_RUN)/images/placed.png \
	  --guides $(FLOW_RUN)/images/route.guide --congestion $(FLOW_RUN)/images/congestion.png

# Floorplan and scan check of the placed database
.PHONY: flow-check
flow-check: $(PLACED_DB) $(FLOW_SCRIPTS)/check_floorplan.tcl
	$(call flow_openroad,check_floorplan,CHECK_DB=$(PLACED_DB) CHECK_SCAN=1) 2>&1 \
	  | tee $(FLOW_RUN)/logs/check_floorplan.log

# The floorplan check must fail on a copy of the database with one pyramid
# bank flipped, and the constraint check on an SDC with a misnamed port. The
# constraint check on the bad SDC writes its report under bad/, because it
# runs beside the check of the real SDC, which reads its own report back.
FLOW_FLIPPED := $(FLOW_RUN)/bad/flipped.odb

.PHONY: flow-check-fails
flow-check-fails: $(PLACED_DB) $(FLOW_SCRIPTS)/check_floorplan.tcl $(FLOW_SCRIPTS)/flip_macro.tcl
	@mkdir -p $(dir $(FLOW_FLIPPED))
	$(call flow_openroad,flip_macro,CHECK_DB=$(PLACED_DB) STAGE_DB=$(FLOW_FLIPPED))
	! ( $(call flow_openroad,check_floorplan,CHECK_DB=$(FLOW_FLIPPED) CHECK_SCAN=1) ) \
	  > $(FLOW_RUN)/logs/check_flipped.log 2>&1
	grep 'FAIL macros/orientation/u_pyramid_0' $(FLOW_RUN)/logs/check_flipped.log
	@echo "flow-check-fails: the check rejected the flipped bank, as it must"
	sed 's/get_ports feat_ready/get_ports feat_ready_n/' $(PROJECT_ROOT)/constraints/func.sdc > $(dir $(FLOW_FLIPPED))/func.sdc
	@mkdir -p $(dir $(FLOW_FLIPPED))/reports
	$(call flow_openroad,ci_checks,CHECK_DB=$(PLACED_DB) MODE=func CHECK_SDC=$(dir $(FLOW_FLIPPED))/func.sdc \
	  RUN_DIR=$(dir $(FLOW_FLIPPED))) \
	  > $(FLOW_RUN)/logs/ci_checks_misnamed.log 2>&1 || true
	grep -E 'WARNING STA.*feat_ready_n' $(FLOW_RUN)/logs/ci_checks_misnamed.log
	@echo "flow-check-fails: the constraint check caught the misnamed port, as it must"

# Constraint, placement and supply checks in both modes. A warning from the
# timer while the SDC is read (a name that matches nothing) fails them too.
.PHONY: flow-ci-checks
flow-ci-checks: $(PLACED_DB) $(FLOW_SCRIPTS)/ci_checks.tcl $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/shift.sdc
	for mode in func shift; do \
	  $(call flow_openroad,ci_checks,CHECK_DB=$(PLACED_DB) MODE=$$mode) 2>&1 \
	    | tee $(FLOW_RUN)/logs/ci_checks_$$mode.log || exit 1; \
	  if grep -E 'WARNING STA|Error' $(FLOW_RUN)/logs/ci_checks_$$mode.log; then exit 1; fi; \
	done

# Sign-off's early checks of the placed database
.PHONY: flow-early
flow-early: $(PLACED_DB)
	signoff run $(PROJECT_ROOT)/signoff/abeam_due.toml --early $(PLACED_DB) -j $(FLOW_THREADS) --out $(FLOW_BUILD)/early

# Continuous integration: synthesis through placement, then the checks of the
# placed database side by side. They only read it, so the inner make takes
# it as done (-o) and leaves the stages' stamps alone, which other makes in
# CI read at the same time.
CI_CHECK_JOBS := 3

.PHONY: ci-flow synth place
ci-flow: $(PLACED_DB)
	$(MAKE) -j $(CI_CHECK_JOBS) -O -o $(PLACED_DB) flow-ci-checks flow-check flow-check-fails
synth: flow-synth
place: flow-place

# Pipes in these recipes must fail when their first command fails
FLOW_TARGETS := $(PLATFORM_STAMP) $(SYNTH_NETLIST) $(FLOW_CELLS) $(FLOW_FLOORPLAN) $(FLOW_PDN) \
  $(FLOW_SCAN) $(PLACED_DB) $(FLOW_IMAGES) flow-check flow-check-fails flow-ci-checks flow-early
$(FLOW_TARGETS): SHELL := /bin/bash
$(FLOW_TARGETS): .SHELLFLAGS := -o pipefail -c
