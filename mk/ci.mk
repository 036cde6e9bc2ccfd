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
