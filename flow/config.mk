export DESIGN_NAME = ulladulla
export PLATFORM = asap7

# SOURCES
# The package comes first because slang reads every file in one pass.
RTL_FILES ?= rtl/ulladulla_pkg.sv $(filter-out rtl/ulladulla_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# Yosys would map every flop to DFFHQx4, which has no scan twin. Scan flops
# stay free, so that repair can size them once they replace the plain ones.
# The platform sets this list after reading this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Map at the slow corner. The stock adder map and ABC's generic pass give
# slow arithmetic on this kit, so both are left out.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The period is make's CLOCK_PERIOD_PS (set in the Makefile), which also reaches
# the functional SDC and the integration tables.
ifeq ($(CLOCK_PERIOD_PS),)
$(error CLOCK_PERIOD_PS is not set)
endif
export ABC_CLOCK_PERIOD_IN_PS = $(CLOCK_PERIOD_PS)

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export MIN_CLK_ROUTING_LAYER = M4
