// Lane filter settings

module dse_lane_settings
  import dse_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        scan_enable,
  input  logic                                        cfg_valid,
  input  logic                                        cfg_gen,
  input  logic [CFG_ADDR_W-1:0]                       cfg_addr,
  input  logic [31:0]                                 cfg_data,
  output logic [1:0][NUM_PREDICATES-1:0][COLUMN_W-1:0] column,
  output logic [1:0][NUM_PREDICATES-1:0][OP_W-1:0]     operator,
  output logic [1:0][NUM_PREDICATES-1:0][31:0]         mask,
  output logic [1:0][NUM_PREDICATES-1:0][31:0]         value,
  output logic [1:0][TRUTH_WORDS*32-1:0]               truth
);

  // Every settings word sits behind its own clock gate, so the flops need no
  // hold multiplexer. Settings are not reset because the core loads a whole
  // generation before any page is stamped with it.
  for (genvar gen = 0; gen < 2; gen++) begin : g_gen
    logic gen_write;

    assign gen_write = cfg_valid && (cfg_gen == gen[0]);

    // Predicate words
    for (genvar p = 0; p < NUM_PREDICATES; p++) begin : g_predicate
      logic                select_enable;
      logic                mask_enable;
      logic                value_enable;
      logic                select_clk;
      logic                mask_clk;
      logic                value_clk;
      logic [COLUMN_W-1:0] column_q;
      logic [OP_W-1:0]     operator_q;
      logic [31:0]         mask_q;
      logic [31:0]         value_q;

      assign select_enable = gen_write && (cfg_addr == CFG_ADDR_W'(4 * p));
      assign mask_enable = gen_write && (cfg_addr == CFG_ADDR_W'(4 * p + 1));
      assign value_enable = gen_write && (cfg_addr == CFG_ADDR_W'(4 * p + 2));

      dse_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_enable),
        .test_enable (scan_enable),
        .gated_clk   (select_clk)
      );

      dse_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (mask_enable),
        .test_enable (scan_enable),
        .gated_clk   (mask_clk)
      );

      dse_clock_gate u_value_gate (
        .clk         (clk),
        .enable      (value_enable),
        .test_enable (scan_enable),
        .gated_clk   (value_clk)
      );

      always_ff @(posedge select_clk) begin
        column_q <= cfg_data[COLUMN_W-1:0];
        operator_q <= cfg_data[4 +: OP_W];
      end

      always_ff @(posedge mask_clk) begin
        mask_q <= cfg_data;
      end

      always_ff @(posedge value_clk) begin
        value_q <= cfg_data;
      end

      assign column[gen][p] = column_q;
      assign operator[gen][p] = operator_q;
      assign mask[gen][p] = mask_q;
      assign value[gen][p] = value_q;
    end

    // Truth table words
    for (genvar word = 0; word < TRUTH_WORDS; word++) begin : g_truth
      logic        truth_enable;
      logic        truth_clk;
      logic [31:0] truth_q;

      assign truth_enable = gen_write && (cfg_addr == CFG_ADDR_W'(CFG_TRUTH_BASE + word));

      dse_clock_gate u_truth_gate (
        .clk         (clk),
        .enable      (truth_enable),
        .test_enable (scan_enable),
        .gated_clk   (truth_clk)
      );

      always_ff @(posedge truth_clk) begin
        truth_q <= cfg_data;
      end

      assign truth[gen][32*word +: 32] = truth_q;
    end
  end

endmodule
