# Rebuild partition flow settings

DSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = dse_rebuild
export DESIGN_NICKNAME = dse_rebuild
include $(DSE_ROOT)/flow/common.mk

# Macros
export ADDITIONAL_LEFS = $(DSE_SRAM_LEF)
export ADDITIONAL_LIBS = $(DSE_SRAM_LIB)
export ADDITIONAL_SLOW_LIBS = $(DSE_SRAM_LIB)
export ADDITIONAL_FAST_LIBS = $(DSE_SRAM_LIB)

# Synthesis
# With SLVT offered, the CRC trees took 29% of the cells in SLVT, over the
# 28% limit, so this level keeps to LVT and RVT.
export ASAP7_USE_VT = LVT RVT

# Power grid and routing
export PDN_TCL = $(DSE_ROOT)/flow/scripts/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
