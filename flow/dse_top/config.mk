# Top level flow settings

DSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = dse_top
export DESIGN_NICKNAME = dse_top
include $(DSE_ROOT)/flow/common.mk

# Partitions enter as the views of their routed databases
DSE_PARTITIONS = dse_lane dse_rebuild
DSE_VIEW = $(WORK_HOME)/results/asap7/$(part)/base/$(part)
export ADDITIONAL_LEFS = $(foreach part,$(DSE_PARTITIONS),$(DSE_VIEW).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach part,$(DSE_PARTITIONS),$(DSE_VIEW)_slow.lib)
export ADDITIONAL_FAST_LIBS = $(foreach part,$(DSE_PARTITIONS),$(DSE_VIEW)_fast.lib)

# Synthesis takes the partitions from their slow views, not from their
# sources: slang passes a black box's local parameters on to the instance,
# and the view has none.
export VERILOG_FILES = $(filter-out $(foreach part,$(DSE_PARTITIONS),%/$(part).sv %/$(part)_%.sv),\
  $(sort $(wildcard $(DSE_ROOT)/rtl/*.sv)))
export ADDITIONAL_LIBS = $(DSE_SRAM_LIB) $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach part,$(DSE_PARTITIONS),$(WORK_HOME)/results/asap7/$(part)/base/6_final.gds)

# Power grid and routing
export PDN_TCL = $(DSE_ROOT)/flow/scripts/pdn_top.tcl
export POST_PDN_TCL = $(DSE_ROOT)/flow/scripts/post_pdn_top.tcl
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2.0
# Rows start 2.28 um above the lanes' north edges, on a VDD rail. At 2.0 the
# first row's VSS rail above lane 1 had no M2-M5 via for 59 um (pdngen
# stops the M5 straps one rail higher there), and a clock buffer on it read
# 4.31% of VSS drop (run 15).
export MACRO_ROWS_HALO_Y = 2.28
# No rows in the strips of under 6 um between a partition and the core's edge
export PRE_TAPCELL_TCL = $(DSE_ROOT)/flow/scripts/pre_tapcell.tcl
export DSE_EDGE_STRIP = 6.0

# Placement
export PLACE_DENSITY = 0.45
# The result stage's two entries are fixed in rows beside the result pins
# before global placement and released after detailed placement. Its 562
# flops fill about 60% of twelve rows under the pins.
export PRE_GLOBAL_PLACE_TCL = $(DSE_ROOT)/flow/scripts/pre_global_place.tcl
export DSE_HELD_REGISTERS = u_merge.result_*
export DSE_HELD_BAND_FROM = 1.0
export DSE_HELD_ROWS = 12
# Each scan output gets a buffer of its own beside the chain's last flop
export DSE_SCAN_PORT_TAP = 1
# A buffer beside each partition output pin
export DSE_PARTITION_OUTPUT_BUFFER = BUFx6f_ASAP7_75t_L
# Repeaters toward the far loads of the test port held by case analysis
export DSE_CONSTANT_PORTS = scan_mode

# Clock tree
# The top's registers spread over the whole L, and a BUFx8 tree put them
# between 566 and 701 ps at the slow corner. BUFx12f carries the longer
# branches with fewer levels.
# The builder's own choice of 20 sinks within 50 um gave routed leaf nets of
# up to 25 sinks and 70 um, whose far pins reached 104.9 ps of slew at TT
# against 60 (run 15). Leaves take at most 12 sinks within 35 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 12 -sink_clustering_max_diameter 35 \
  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
# The builder leaves many of its buffers on the tap's row, up to 51 um from
# the registers that they clock; each moves to the middle of its loads and
# its driver when that is at least this far (um, flow/scripts/clock_centre.tcl).
export DSE_CLOCK_CENTRE_MIN = 5
export DSE_GATE_SPLIT = 20
export DSE_GATE_SPAN = 30

# Core clock trunk
# A stock tree over the L put the registers between 417 and 555 ps at SS
# and balanced delay-buffer branches against wire-heavy ones, which the
# routed wires then pulled apart (run 19: 92 ps between the merge's ungated
# registers and the result stage's gated ones). The trunk runs repeated
# lines from the port to each partition pair and along the spine, hub
# column and strip, drives each region from a tap beside it, and pads the
# branches to one target from the partitions' recorded latency.
export DSE_CLOCK_TRUNK_SPACING = 80
export DSE_CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export DSE_CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export DSE_CLOCK_PIN_BUFFER = BUFx12f_ASAP7_75t_L
export DSE_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export DSE_CLOCK_DELAY_BUFFER = BUFx6f_ASAP7_75t_L
export DSE_CLOCK_DELAY_STEP = 16
export DSE_CLOCK_CORNER = slow
# Leaves of input registers that come early get a buffer ahead of their loads
export DSE_PORT_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
export DSE_PORT_LEAF_MARGIN = 10
export DSE_PORT_LEAF_INPUTS = ingest_* result_tready
# The APB port registers are balanced on their own, since clk_apb arrives
# about 220 ps before clk_core. The stock tree gives the ungated APB
# registers (read data and status) a branch of their own, which came 8 to
# 31 ps before the gated settings registers at SS in the tree trial on run
# 22's placement, and run 21 read 34.6 ps of APB port skew against 30.
# Registers behind the split clock gates (841 of the 878) are not padded,
# so their own spread is what remains.
export DSE_PORT_BALANCE_CLOCKS = clk_apb
export DSE_PORT_SKEW_WINDOW = 18
export DSE_PORT_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export DSE_PORT_DELAY_STEP = 15

# Global route: layers by resistance
# Without it the global router put the long nets from the merge to the
# result stage on M2 to M5, and a global route of run 25's tree database
# read -185.1 ps of setup at SS (sign-off's constraints, before repair) with
# the result stage's inputs worst. Assigned by resistance, the same route
# read +2.8 ps, with those inputs at +26.4 ps. The ECO's global route
# (mk/flow.mk, ECO_RESISTANCE_AWARE) does the same.
export ENABLE_RESISTANCE_AWARE = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(DSE_ROOT)/flow/scripts/pre_final_report.tcl

# Port-only stubs stand in for the partitions where their views are not built
# yet. CI synthesizes the top this way for its early constraint check.
ifneq ($(DSE_PARTITION_STUBS),)
export ADDITIONAL_LEFS =
export ADDITIONAL_GDS =
export ADDITIONAL_SLOW_LIBS =
export ADDITIONAL_FAST_LIBS =
export VERILOG_FILES += $(DSE_PARTITION_STUBS)
export SYNTH_BLACKBOXES = $(DSE_PARTITIONS)
endif
