# Checks that CI runs on every landing besides the bench and the lane flow

CI_WORK ?= $(DSE_ROOT)/build/ci
CI_CORES ?= 4
KIT_STUBS = $(CI_WORK)/kit_stubs.v
LANE_FILES = rtl/dse_pkg.sv rtl/dse_clock_gate.sv rtl/dse_sram_bank.sv $(wildcard rtl/dse_lane*.sv)
REBUILD_FILES = rtl/dse_pkg.sv rtl/dse_clock_gate.sv rtl/dse_sram_bank.sv rtl/dse_crc32c.sv $(wildcard rtl/dse_rebuild*.sv)

.PHONY: early-ci ci-rebuild-synth ci-top-synth

# Port-only views of the partitions, so that the top synthesizes without
# their placed abstracts
$(CI_WORK)/stubs/%.v: $(LANE_FILES) $(REBUILD_FILES)
	mkdir -p $(dir $@)
	printf '(* blackbox *) module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out); endmodule\n(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule\n' > $(KIT_STUBS)
	yosys -q -p "read_slang $(KIT_STUBS) $(if $(findstring lane,$*),$(LANE_FILES),$(REBUILD_FILES)) --top $*; blackbox $*; write_verilog -blackboxes $@.all"
	awk '/^module $* *\(/{keep=1} keep{print} /^endmodule/{keep=0}' $@.all > $@

ci-top-synth: $(CI_WORK)/stubs/dse_lane.v $(CI_WORK)/stubs/dse_rebuild.v
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DSE_ROOT)/flow/dse_top/config.mk \
	  WORK_HOME=$(CI_WORK) NUM_CORES=$(CI_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  DSE_PARTITION_STUBS="$^" $(CI_WORK)/results/asap7/dse_top/base/1_2_yosys.v

ci-rebuild-synth:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DSE_ROOT)/flow/dse_rebuild/config.mk \
	  WORK_HOME=$(CI_WORK) NUM_CORES=$(CI_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' synth

# Constraints and taps of every level before routing
early-ci: ci-top-synth ci-rebuild-synth
	$(SIGNOFF) run signoff/dse_lane.toml --early $(FLOW_WORK)/results/asap7/dse_lane/base/3_place.odb --out build/signoff/ci_early_lane
	$(SIGNOFF) run signoff/dse_rebuild.toml --early $(CI_WORK)/results/asap7/dse_rebuild/base/1_2_yosys.v --out build/signoff/ci_early_rebuild
	$(SIGNOFF) run signoff/dse_top_early.toml --early $(CI_WORK)/results/asap7/dse_top/base/1_2_yosys.v --out build/signoff/ci_early_top

# Top floorplan regenerated from the frozen outline and the synthesized top,
# against the record of the flow's floorplan database
FLOORPLAN_RECORD = flow/floorplan/dse_top_record.txt
CI_RECORD = $(CI_WORK)/floorplan_record/dse_top_record.txt
floorplan_regenerate = $(OPENROAD) -python -exit scripts/floorplan_record.py \
  --netlist $(CI_WORK)/results/asap7/dse_top/base/1_2_yosys.v \
  --stub $(CI_WORK)/stubs/dse_lane.v --stub $(CI_WORK)/stubs/dse_rebuild.v

.PHONY: floorplan-ci ci-floorplan-record ci-floorplan-record-selftest ci-ingest-order ci-ingest-order-selftest

floorplan-ci: ci-floorplan-record ci-floorplan-record-selftest ci-ingest-order ci-ingest-order-selftest ci-handoff-selftest ir-breakdown-selftest ir-breakdown-power-selftest

ci-floorplan-record: ci-top-synth
	$(floorplan_regenerate) --work $(CI_WORK)/floorplan_record --out $(CI_RECORD) --compare $(FLOORPLAN_RECORD)

# Expect exit status 1 and the moved notch in the report from an outline
# whose notch is raised 6 um
ci-floorplan-record-selftest: ci-top-synth
	@mkdir -p $(CI_WORK); \
	log=$(CI_WORK)/floorplan_record_selftest.log; \
	$(floorplan_regenerate) --work $(CI_WORK)/floorplan_record_selftest \
	  --outline tests/cases/outline_notch_raised.yaml --compare $(FLOORPLAN_RECORD) | tee $$log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q "regenerated: notch 332.000 215.000 554.000 418.000" $$log; then \
	  echo "ci-floorplan-record-selftest: pass, the raised notch was caught"; \
	else \
	  echo "ci-floorplan-record-selftest: FAIL, expected exit status 1 and the raised notch, got status $$status"; exit 1; \
	fi

# Ingest pins of the regenerated floorplan against the stated pin order
ci-ingest-order: ci-floorplan-record
	$(PYTHON) scripts/ingest_pin_order.py --record $(CI_RECORD) --check doc/ingest_pin_order.rst

# Expect exit status 1 and an edge fault at ingest_tdata[100] alone
ci-ingest-order-selftest:
	@mkdir -p $(CI_WORK); \
	log=$(CI_WORK)/ingest_order_selftest.log; \
	$(PYTHON) scripts/ingest_pin_order.py --record tests/cases/ingest_pin_moved_record.txt \
	  --check doc/ingest_pin_order.rst | tee $$log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q "FAIL edge: 1 off it: ingest_tdata\[100\] on notch_west" $$log; then \
	  echo "ci-ingest-order-selftest: pass, the pin on the notch's west-facing edge was caught"; \
	else \
	  echo "ci-ingest-order-selftest: FAIL, expected exit status 1 and ingest_tdata[100] off the edge," \
	    "got status $$status"; exit 1; \
	fi

# Expect exit status 2 from a hand-off whose views are missing
.PHONY: ci-handoff-selftest
ci-handoff-selftest:
	@mkdir -p $(CI_WORK); \
	log=$(CI_WORK)/handoff_selftest.log; \
	$(PYTHON) scripts/handoff_manifest.py --work $(CI_WORK)/handoff_none --out $(CI_WORK)/handoff_selftest | tee $$log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 2 ] && grep -q "HANDOFF FAIL: 30 of 40 inputs missing" $$log && [ ! -e $(CI_WORK)/handoff_selftest ]; then \
	  echo "ci-handoff-selftest: pass, the missing views were caught and no hand-off was left"; \
	else \
	  echo "ci-handoff-selftest: FAIL, expected exit status 2 and 30 missing inputs, got status $$status"; exit 1; \
	fi
