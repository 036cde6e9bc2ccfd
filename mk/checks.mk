# Project checks outside sign-off

PYTHON ?= python3
OPENROAD ?= openroad
CHECKS_WORK ?= build/checks

.PHONY: checks fourstate fourstate-selftest vt-mix vt-mix-selftest scan-flush scan-flush-selftest flat-timing
.PHONY: utilization utilization-selftest channels channels-selftest flat-timing-selftest flat-timing-skew-selftest

checks: fourstate scan-flush flat-timing vt-mix utilization channels

# Four-state reset simulation of the top
fourstate:
	$(PYTHON) scripts/fourstate.py --work $(CHECKS_WORK)/fourstate

# Expect exit status 1 (an unknown found), not 0 or a build failure
fourstate-selftest:
	@status=0; \
	$(PYTHON) scripts/fourstate.py --work $(CHECKS_WORK)/fourstate_selftest \
	  --replace rtl/dse_reset_sync.sv=tests/cases/dse_reset_sync_open_stage.sv || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "fourstate-selftest: pass, the reset synchronizer with an open stage was caught"; \
	else \
	  echo "fourstate-selftest: FAIL, expected exit status 1 from the open stage, got $$status"; exit 1; \
	fi

# Threshold-voltage mix of every level
vt-mix:
	$(PYTHON) scripts/vt_mix.py --work $(CHECKS_WORK)/netlists $(if $(STAGE),--stage $(STAGE))

vt-mix-selftest:
	@status=0; \
	$(PYTHON) scripts/vt_mix.py --netlist tests/cases/vt_mix_slvt_heavy.v || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "vt-mix-selftest: pass, the SLVT-heavy netlist was caught"; \
	else \
	  echo "vt-mix-selftest: FAIL, expected exit status 1, got $$status"; exit 1; \
	fi

# Scan shift through every chain of a level, or of every level
scan-flush:
	@status=0; \
	for level in $(or $(LEVEL),dse_lane dse_rebuild dse_top); do \
	  $(PYTHON) scripts/scan_flush.py --level $$level --work $(CHECKS_WORK)/scan || status=1; \
	done; \
	exit $$status

# Expect exit status 1 from a lane netlist with one scan input tied low
scan-flush-selftest:
	@status=0; \
	$(PYTHON) scripts/scan_flush.py --level dse_lane --cut 1:500 --work $(CHECKS_WORK)/scan_selftest || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "scan-flush-selftest: pass, the cut chain was caught"; \
	else \
	  echo "scan-flush-selftest: FAIL, expected exit status 1 from the cut chain, got $$status"; exit 1; \
	fi

# Setup and hold of the top with the partitions' netlists and parasitics
flat-timing:
	$(PYTHON) scripts/flat_timing.py --work $(CHECKS_WORK)/flat_timing

# Expect exit status 1 from two partition copies whose clocks are six buffers apart
flat-timing-selftest:
	@status=0; \
	$(PYTHON) scripts/flat_timing.py --case tests/cases/flat_timing_hold --work $(CHECKS_WORK)/flat_timing_selftest \
	  || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "flat-timing-selftest: pass, the hold miss between the copies was caught"; \
	else \
	  echo "flat-timing-selftest: FAIL, expected exit status 1 from the hold miss, got $$status"; exit 1; \
	fi

# Expect exit status 1 from the top's late input register, and no miss at the
# partition copies, whose late register is reached only from the reset and a
# tied pin
flat-timing-skew-selftest:
	@mkdir -p $(CHECKS_WORK); \
	log=$(CHECKS_WORK)/flat_timing_skew_selftest.log; \
	$(PYTHON) scripts/flat_timing.py --case tests/cases/flat_timing_skew \
	  --work $(CHECKS_WORK)/flat_timing_skew_selftest | tee $$log; \
	status=$${PIPESTATUS[0]}; \
	misses=$$(grep -c "FAIL: port register skew of" $$log); \
	others=$$(grep "FAIL: port register skew of" $$log | grep -vc "of skew_top clk_core "); \
	if [ $$status -eq 1 ] && [ $$misses -eq 2 ] && [ $$others -eq 0 ]; then \
	  echo "flat-timing-skew-selftest: pass, the late port register at the top was caught"; \
	else \
	  echo "flat-timing-skew-selftest: FAIL, expected exit status 1 and skew misses of skew_top clk_core" \
	    "alone at SS and FF, got status $$status, $$misses misses, $$others elsewhere"; exit 1; \
	fi

# Routed utilization of each partition
utilization:
	mkdir -p $(CHECKS_WORK)
	set -o pipefail; \
	$(OPENROAD) -python -exit scripts/utilization.py $(if $(STAGE),--stage $(STAGE)) | tee $(CHECKS_WORK)/utilization.log

# Expect exit status 1 from a lane core filled to 82%
utilization-selftest:
	@status=0; \
	$(OPENROAD) -python -exit scripts/utilization.py dse_lane --def tests/cases/utilization_crowded_lane.def || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "utilization-selftest: pass, the crowded core was caught"; \
	else \
	  echo "utilization-selftest: FAIL, expected exit status 1 from the crowded core, got $$status"; exit 1; \
	fi

# Plain channels between the top's partitions
channels:
	mkdir -p $(CHECKS_WORK)
	set -o pipefail; \
	$(OPENROAD) -python -exit scripts/channels.py $(if $(STAGE),--stage $(STAGE)) | tee $(CHECKS_WORK)/channels.log

# Expect exit status 1 once lane 1 is moved 10 um east, which widens its
# channel to lane 0 to 22 um
channels-selftest:
	@status=0; \
	$(OPENROAD) -python -exit scripts/channels.py --move u_lane1=10,0 $(if $(STAGE),--stage $(STAGE)) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "channels-selftest: pass, the widened channel was caught"; \
	else \
	  echo "channels-selftest: FAIL, expected exit status 1 from the widened channel, got $$status"; exit 1; \
	fi

# Where the top's static IR drop lies, from the voltage files of the top's
# sign-off run: at each partition's terminal, among the top's cells within
# IR_RADIUS um of it, and among the top's cells elsewhere, which it holds to
# the top's 2% share of the drop
IR_DIR ?= build/signoff/dse_top/ir
IR_RADIUS ?= 5
.PHONY: ir-breakdown ir-breakdown-selftest ir-breakdown-power-selftest
ir-breakdown:
	$(PYTHON) scripts/ir_breakdown.py $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv \
	  --radius $(IR_RADIUS) --limit 2.0 --power $(IR_DIR)/VDD.tcl

# Expect exit status 1 from a top cell at 2.21% away from every partition
ir-breakdown-selftest:
	@status=0; \
	$(PYTHON) scripts/ir_breakdown.py tests/cases/ir_top_cell_drop.csv --radius 5 --limit 2.0 || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "ir-breakdown-selftest: pass, the top cell at 2.21% was caught"; \
	else \
	  echo "ir-breakdown-selftest: FAIL, expected exit status 1 from the top cell at 2.21%, got $$status"; exit 1; \
	fi

# Expect exit status 1 and a fault at u_lane2 alone, which carries no power
ir-breakdown-power-selftest:
	@mkdir -p $(CHECKS_WORK); \
	log=$(CHECKS_WORK)/ir_breakdown_power_selftest.log; \
	$(PYTHON) scripts/ir_breakdown.py tests/cases/ir_top_cell_drop.csv --radius 5 \
	  --power tests/cases/ir_partition_power.tcl | tee $$log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && [ $$(grep -c "FAIL: .* carries" $$log) -eq 1 ] && grep -q "FAIL: u_lane2 carries" $$log; then \
	  echo "ir-breakdown-power-selftest: pass, the partition without power was caught"; \
	else \
	  echo "ir-breakdown-power-selftest: FAIL, expected exit status 1 and a fault at u_lane2 alone, got $$status"; exit 1; \
	fi
