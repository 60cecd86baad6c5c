# Abeam-DUE synthesis settings for OpenROAD-flow-scripts

# The project's make passes PROJECT_ROOT, RTL_FILES, LANES and TECH_LEF.
export DESIGN_NAME     = abeam_due
export DESIGN_NICKNAME = abeam_due
export PLATFORM        = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(RTL_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

# SRAM views
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Map for the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Leave adders and the first pass to ABC's delay script, which the stock
# full-adder map and the early ABC pass make slower at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Flat netlist, hierarchy joined with dots
export SYNTH_HIERARCHICAL = 0

# Keep the flops of register arrays under their RTL names, so that the
# equivalence checks pair them by name
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_memories.tcl
