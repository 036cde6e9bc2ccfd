# Lane partition flow settings

DSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = dse_lane
export DESIGN_NICKNAME = dse_lane
include $(DSE_ROOT)/flow/common.mk

# Macros
export ADDITIONAL_LEFS = $(DSE_SRAM_LEF)
export ADDITIONAL_LIBS = $(DSE_SRAM_LIB)
export ADDITIONAL_SLOW_LIBS = $(DSE_SRAM_LIB)
export ADDITIONAL_FAST_LIBS = $(DSE_SRAM_LIB)

# Power grid and routing
export PDN_TCL = $(DSE_ROOT)/flow/scripts/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
