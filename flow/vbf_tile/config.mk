# ============================================================================
# config.mk  Flow settings of the tile vbf_tile
# ============================================================================

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME     = vbf_tile
export DESIGN_NICKNAME = vbf_tile
export PLATFORM        = asap7

export VERILOG_FILES := $(wildcard $(addprefix $(PROJECT)/,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(PROJECT)/designs/vbf_tile.json"))["files"]))')))

# Hooks that run after SDC_FILE is unset read the constraints from here
export SDC_FILE     = $(TILE_FLOW)/vbf_tile.sdc
export VBF_TILE_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# Flat, so that the constant rows of the carry-save trees are simplified.
# With the hierarchy kept they were not: 3,572 um2 of cells and 3,300 tie
# cells after placement, against 2,975 um2 and one tie cell flat.
export SYNTH_HIERARCHICAL = 0

# The flow's constraints only source the functional ones, where ORFS would
# not find the period
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^create_clock .*-period \([0-9.]*\).*/\1/p' \
    $(PROJECT)/constraints/vbf_tile_func.sdc)

# The kit's adder map (FAx1, HAxp5) gives slow arithmetic at this clock
export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

include $(TILE_FLOW)/floorplan.mk
include $(TILE_FLOW)/place.mk
include $(TILE_FLOW)/clock.mk
include $(TILE_FLOW)/route.mk
