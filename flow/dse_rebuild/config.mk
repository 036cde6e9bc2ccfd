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

# Clock tree
# The SRAM taps get a buffer of their own, so that their long wires leave
# the balanced tree alone. Branch buffers of port registers that stand
# more than DSE_BRANCH_OFFSET um from their leaves move toward them. A leaf
# whose port registers come more than DSE_PORT_SKEW_WINDOW ps before the
# latest port register at SS then gets a delay buffer of about
# DSE_PORT_DELAY_STEP ps. The window keeps 12 ps of the 30 ps port skew
# budget for routing.
export DSE_MACRO_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export DSE_BRANCH_OFFSET = 20
export DSE_PORT_SKEW_WINDOW = 18
export DSE_PORT_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export DSE_PORT_DELAY_STEP = 15
