# Flow settings shared by every level

export PLATFORM = asap7
export DSE_ROOT
export WORK_HOME ?= $(DSE_ROOT)/build/flow
export DSE_FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(DESIGN_NICKNAME)

# SRAM views
DSE_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
DSE_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# The SRAM Liberty is typical only, so it stands in both corners and its
# arcs carry a 10% derate in the constraints.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# Synthesis
# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(DSE_ROOT)/rtl/*.sv))
export SDC_FILE = $(DSE_ROOT)/flow/constraints/$(DESIGN_NAME)_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Implementation constraints
# With DSE_IMPLEMENTATION set, the functional SDC leaves scan_enable free, so
# that repair also sees the shift paths' hold, and bounds the crossings that
# name scan-swapped registers by clock.
export DSE_IMPLEMENTATION = 1
export DSE_SDC_FILE = $(SDC_FILE)

# Floorplan
-include $(DSE_FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(DSE_FLOORPLAN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DSE_ROOT)/flow/scripts/scan_insert.tcl
export POST_PDN_TCL = $(DSE_ROOT)/flow/scripts/check_grid.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Placement
export POST_GLOBAL_PLACE_TCL = $(DSE_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DSE_ROOT)/flow/scripts/post_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DSE_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(DSE_ROOT)/flow/scripts/post_cts.tcl
# With the stock buffer list the builder used BUFx24 at every level, and
# the registers of the lane spread over 155 to 220 ps at the fast corner.
# A BUFx8 tree under a BUFx24 root kept them within 152 to 190 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx8_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export CTS_SNAPSHOTS = 1
export DSE_SRAM_CLOCK_LEAD = 110
export DSE_MACRO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export DSE_CLOCK_REPEATER = BUFx12f_ASAP7_75t_L
export DSE_CLOCK_REPEATER_SPACING = 80

# Detailed routing
# A few faults at the SRAM pin columns do not clear in later passes, so the
# router stops after 20 instead of spending an hour on them.
export DETAILED_ROUTE_END_ITERATION = 20

# Repair margins
# Hold inside a partition reads a few picoseconds worse in flat timing than
# alone. With 8 ps in hand the lane's sign-off run read +5.5 ps at FF, so the
# partitions keep 12.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 5
# The lane's routed nets of high fanout reached 327.8 ps at FF against the
# 320 ps limit after repair to the limit itself, so repair aims 20% under.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
