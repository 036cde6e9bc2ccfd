# Implementation flow through placement

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 4
dse_top_CORES ?= 12
OPENROAD ?= openroad

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin, and the scan swap needs every flop as DFFHQN.
# SDF* stays usable so that repair can size the scan flops; synthesis maps
# no flop to them, since their function has the scan mux.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# The platform's flow runs its steps one at a time, also under make -j.
flow_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(or $($(1)_CORES),$(FLOW_CORES)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
flow_floorplan = cd $(FLOW_ROOT) && $(OPENROAD) -python -exit flow/scripts/floorplan.py \
  --level $(1) --work $(FLOW_WORK)
flow_place_report = cd $(FLOW_ROOT) && DSE_LEVEL=$(1) DSE_MODE=$(2) DSE_WORK=$(FLOW_WORK) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/scripts/report_place.tcl
flow_setup_check = cd $(FLOW_ROOT) && DSE_LEVEL=$(1) DSE_STAGE=$(2) DSE_MODE=$(3) DSE_WORK=$(FLOW_WORK) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/scripts/check_setup.tcl
flow_views = cd $(FLOW_ROOT) && DSE_LEVEL=$(1) DSE_CORNER=$(2) DSE_STAGE=6_final DSE_WORK=$(FLOW_WORK) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/scripts/write_views.tcl
flow_floorplan_check = cd $(FLOW_ROOT) && $(OPENROAD) -python -exit scripts/check_floorplan.py \
  $(1) --stage $(2) --work $(FLOW_WORK)

.PHONY: lane-synth rebuild-synth top-synth
.PHONY: lane-floorplan rebuild-floorplan top-floorplan
.PHONY: lane-place rebuild-place top-place top-grt
.PHONY: lane-final rebuild-final top-final lane-views rebuild-views top-views
.PHONY: flow-check flow-ci handoff

# Synthesis
lane-synth:
	$(call flow_orfs,dse_lane) synth
rebuild-synth:
	$(call flow_orfs,dse_rebuild) synth
top-synth: lane-views rebuild-views
	$(call flow_orfs,dse_top) synth

# Floorplan from the frozen outline and the synthesized netlist
lane-floorplan: lane-synth
	$(call flow_floorplan,dse_lane)
	$(call flow_orfs,dse_lane) floorplan
rebuild-floorplan: rebuild-synth
	$(call flow_floorplan,dse_rebuild)
	$(call flow_orfs,dse_rebuild) floorplan
top-floorplan: top-synth
	$(call flow_floorplan,dse_top)
	$(call flow_orfs,dse_top) floorplan

# Placement, then timing in both modes at the slow corner
lane-place: lane-floorplan
	$(call flow_orfs,dse_lane) place
	$(call flow_place_report,dse_lane,func)
	$(call flow_place_report,dse_lane,shift)
rebuild-place: rebuild-floorplan
	$(call flow_orfs,dse_rebuild) place
	$(call flow_place_report,dse_rebuild,func)
	$(call flow_place_report,dse_rebuild,shift)
top-place: top-floorplan
	$(call flow_orfs,dse_top) place
	$(call flow_place_report,dse_top,func)
	$(call flow_place_report,dse_top,shift)

# Clock tree, routing, fill and GDS
lane-final: lane-place
	$(call flow_orfs,dse_lane) finish
rebuild-final: rebuild-place
	$(call flow_orfs,dse_rebuild) finish
top-final: top-place
	$(call flow_orfs,dse_top) $(TOP_RESULTS)/5_1_grt.odb
	$(top_eco)
	$(call flow_orfs,dse_top) finish

# Timing ECO of the globally routed top with sign-off's constraints
# The stage keeps the flow's database as 5_1_grt_flow.odb and writes the
# repaired one as 5_1_grt.odb, which detailed routing then takes. It runs
# again only on a new global route. Repairing after detailed routing would
# cost a second detailed route of the whole level (flow/scripts/eco.tcl).
TOP_RESULTS = $(FLOW_WORK)/results/asap7/dse_top/base
TOP_ECO_REPORT = $(FLOW_WORK)/reports/asap7/dse_top/base/eco
# Routed hold came out up to 11 ps below the global route's estimate (run
# 21: +6.5 ps at this stage, -4.5 ps at sign-off on ingest_tuser[6]). The
# repair reaches its margin, and legalizing its buffers and routing them
# again takes a few ps back: run 24's repair ended at +10.0 ps, the stage at
# +7.3 ps, and the routed top at -0.045 ps on one scan link at FF.
ECO_HOLD_MARGIN ?= 15
# Routed long wires came out slower than the global route's estimate (run
# 19: 136 ps against 71 for one 170 um stage of the merge's write path into
# the result stage), so setup is repaired to 20 ps at this stage.
ECO_SETUP_MARGIN ?= 20
ECO_CLOCK_SLEW ?= 75
# The timing part buffers data nets slower than the flow's 260 ps on its own
# global route, which can put a long net on other layers than the flow's did
# (run 29: 349 ps at SS in sign-off on a net that the flow had on M6 and M5).
ECO_DATA_SLEW ?= 260
# and every signal net longer than 140 um, which the detailed router can
# still lay on M2 and M3 (run 31: 352.6 ps on a 183 um net, flow/scripts/eco.tcl)
ECO_MAX_WIRE_LENGTH ?= 140
# The top's global route assigns layers by resistance (flow/dse_top/config.mk),
# and the ECO's global route must do the same.
ECO_RESISTANCE_AWARE ?= 1
top_eco_part = DSE_WORK=$(FLOW_WORK) DSE_LEVEL=dse_top DSE_ECO_STAGE=grt DSE_ECO_PART=$(1) \
    DSE_ECO_FROM=$(2) DSE_ECO_TO=$(3) \
    DSE_ECO_THREADS=$(dse_top_CORES) DSE_ECO_REPORT=$(TOP_ECO_REPORT) \
    DSE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DSE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
    DSE_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) DSE_ECO_DATA_SLEW=$(ECO_DATA_SLEW) \
    DSE_ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH) \
    DSE_ECO_RESISTANCE_AWARE=$(ECO_RESISTANCE_AWARE) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    $(OPENROAD) -exit -no_init flow/scripts/eco.tcl > $(TOP_ECO_REPORT)/eco_$(1).log 2>&1 || \
      { echo "top-eco: the $(1) part failed, see $(TOP_ECO_REPORT)/eco_$(1).log"; \
        rm -f $(TOP_RESULTS)/5_1_grt_flow.odb; exit 1; }; \
    grep FLW-095 $(TOP_ECO_REPORT)/eco_$(1).log
top_eco = cd $(FLOW_ROOT) && \
  if [ ! -f $(TOP_RESULTS)/5_1_grt_flow.odb ] || \
     [ $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/5_1_grt_flow.odb ]; then \
    cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_flow.odb && \
    mkdir -p $(TOP_ECO_REPORT) && \
    $(call top_eco_part,clock,$(TOP_RESULTS)/5_1_grt_flow.odb,$(TOP_RESULTS)/5_1_grt_clock.odb) && \
    $(call top_eco_part,timing,$(TOP_RESULTS)/5_1_grt_clock.odb,$(TOP_RESULTS)/5_1_grt_eco.odb) && \
    mv $(TOP_RESULTS)/5_1_grt_eco.odb $(TOP_RESULTS)/5_1_grt.odb && touch $(TOP_RESULTS)/5_1_grt_flow.odb; \
  else \
    echo "top-eco: the globally routed top has its ECO already"; \
  fi

# Views of the routed levels, one session per corner
# With several corners loaded, the fast view would get the slow clock-to-output.
lane-views: lane-final
	$(foreach corner,slow fast typical,$(call flow_views,dse_lane,$(corner)) &&) true
rebuild-views: rebuild-final
	$(foreach corner,slow fast typical,$(call flow_views,dse_rebuild,$(corner)) &&) true
top-views: top-final
	$(foreach corner,slow fast typical,$(call flow_views,dse_top,$(corner)) &&) true

# Hand-off views of every level, with the engine's GDS assembled and a manifest
# handoff-collect takes the views of the build as they are, without the flow.
HANDOFF ?= $(FLOW_ROOT)/build/handoff
handoff_collect = cd $(FLOW_ROOT) && $(PYTHON) scripts/handoff_manifest.py --work $(FLOW_WORK) --out $(HANDOFF)
.PHONY: handoff-collect
handoff: lane-views rebuild-views top-views
	$(handoff_collect)
handoff-collect:
	$(handoff_collect)

# Global route of the placed top, with its congestion map
top-grt: top-place
	cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen DSE_WORK=$(FLOW_WORK) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/scripts/route_check.tcl

# Floorplan, scan, constraint and supply checks on every placed level
flow-check:
	$(foreach level,dse_lane dse_rebuild dse_top,\
	  $(call flow_floorplan_check,$(level),3_place) && \
	  $(call flow_setup_check,$(level),3_place,func) && \
	  $(call flow_setup_check,$(level),3_place,shift) &&) true

# CI: the lane through global placement and legalization
# The global placement alone leaves a few cells over the SRAMs, which the
# keep-out check would flag, so CI also runs the two short legalizing steps.
flow-ci:
	$(call flow_orfs,dse_lane) synth
	$(call flow_floorplan,dse_lane)
	$(call flow_orfs,dse_lane) place
	$(call flow_setup_check,dse_lane,3_place,func)
	$(call flow_setup_check,dse_lane,3_place,shift)
	$(call flow_floorplan_check,dse_lane,3_place)

# Setup triage of the top at a stage, with sign-off's constraints at SS
TRIAGE_STAGE ?= 4_cts
.PHONY: top-triage
top-triage:
	cd $(FLOW_ROOT) && DSE_WORK=$(FLOW_WORK) DSE_STAGE=$(TRIAGE_STAGE) \
	  DSE_TRIAGE_OUT=$(FLOW_WORK)/reports/asap7/dse_top/base/triage_$(TRIAGE_STAGE) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/scripts/triage_paths.tcl

# Layout pictures in runs/, placement from each level's placed database and
# routing from its final one
# Every picture is drawn again on each call. The top's routing picture needs
# the routed top, so the target fails there while the top is not routed.
PYTHON_EXE ?= python3
PICTURE_LEVELS = dse_lane dse_rebuild dse_top
picture = cd $(FLOW_ROOT) && $(PYTHON_EXE) flow/scripts/snapshot.py $(1) \
  $(FLOW_WORK)/results/asap7/$(1)/base/$(3).odb --$(2) runs/$(1)_$(2).png --openroad $(OPENROAD)
.PHONY: pictures
pictures:
	$(foreach level,$(PICTURE_LEVELS),\
	  $(call picture,$(level),place,3_place) && \
	  $(call picture,$(level),route,6_final) &&) true
