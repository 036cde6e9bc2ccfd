// Lane bus station

module dse_station
  import dse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,

  input  logic                  hub_wr_valid,
  input  logic [SLOT_W-1:0]     hub_wr_slot,
  input  logic [BEAT_W-1:0]     hub_wr_beat,
  input  logic                  hub_wr_source,
  input  logic                  hub_wr_gen,
  input  logic [DATA_W-1:0]     hub_wr_data,
  input  logic                  hub_emit_valid,
  input  logic [SLOT_W-1:0]     hub_emit_slot,
  input  logic                  hub_cfg_valid,
  input  logic                  hub_cfg_gen,
  input  logic [CFG_ADDR_W-1:0] hub_cfg_addr,
  input  logic [31:0]           hub_cfg_data,
  output logic                  hub_match_valid,
  input  logic                  hub_match_ready,
  output logic [DATA_W-1:0]     hub_match_data,
  output logic [ROW_W-1:0]      hub_match_row,
  output logic                  hub_match_half,
  output logic                  hub_match_row_valid,
  output logic                  hub_match_end,
  output logic [SLOT_W-1:0]     hub_match_slot,
  output logic                  hub_slot_done_valid,
  output logic [SLOT_W-1:0]     hub_slot_done_slot,

  output logic                  lane_wr_valid,
  output logic [SLOT_W-1:0]     lane_wr_slot,
  output logic [BEAT_W-1:0]     lane_wr_beat,
  output logic                  lane_wr_source,
  output logic                  lane_wr_gen,
  output logic [DATA_W-1:0]     lane_wr_data,
  output logic                  lane_emit_valid,
  output logic [SLOT_W-1:0]     lane_emit_slot,
  output logic                  lane_cfg_valid,
  output logic                  lane_cfg_gen,
  output logic [CFG_ADDR_W-1:0] lane_cfg_addr,
  output logic [31:0]           lane_cfg_data,
  input  logic                  lane_match_valid,
  output logic                  lane_match_ready,
  input  logic [DATA_W-1:0]     lane_match_data,
  input  logic [ROW_W-1:0]      lane_match_row,
  input  logic                  lane_match_half,
  input  logic                  lane_match_row_valid,
  input  logic                  lane_match_end,
  input  logic [SLOT_W-1:0]     lane_match_slot,
  input  logic                  lane_slot_done_valid,
  input  logic [SLOT_W-1:0]     lane_slot_done_slot
);

  localparam int MATCH_W = DATA_W + ROW_W + 3 + SLOT_W;
  localparam int MATCH_DEPTH = 3;

  logic                    offered;
  logic                    take;
  logic [MATCH_W-1:0]      lane_beat;
  logic                    pop;
  logic                    output_load;
  logic                    output_clk;
  logic [MATCH_W-1:0]      output_beat;
  logic [MATCH_W-1:0]      output_next;
  logic [1:0][MATCH_W-1:0] spare;
  logic [1:0]              spare_count;
  logic                    spare_write;
  logic                    spare_write_index;
  logic                    spare_read_index;
  logic [1:0]              held;

  // Register the buses toward the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wr_valid <= 1'b0;
      lane_emit_valid <= 1'b0;
      hub_slot_done_valid <= 1'b0;
    end else begin
      lane_wr_valid <= hub_wr_valid;
      lane_emit_valid <= hub_emit_valid;
      hub_slot_done_valid <= lane_slot_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_wr_slot <= hub_wr_slot;
    lane_wr_beat <= hub_wr_beat;
    lane_wr_source <= hub_wr_source;
    lane_wr_gen <= hub_wr_gen;
    lane_wr_data <= hub_wr_data;
    lane_emit_slot <= hub_emit_slot;
    hub_slot_done_slot <= lane_slot_done_slot;
  end

  // Keep a settings register in every station
  // All stations load the same settings word, and synthesis would otherwise
  // merge their registers into one that drives all four lanes from the hub.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cfg_valid <= 1'b0;
    end else begin
      lane_cfg_valid <= hub_cfg_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lane_cfg_gen <= hub_cfg_gen;
    lane_cfg_addr <= hub_cfg_addr;
    lane_cfg_data <= hub_cfg_data;
  end

  // Take a match beat one cycle after ready was offered
  // The lane registers match_ready at its port and counts a beat as taken
  // when match_valid is high one cycle after match_ready was. Ready is
  // offered only while the output register and two spare entries would hold
  // every beat promised so far, which keeps one beat a cycle flowing.
  assign take = lane_match_valid && offered;
  assign pop = hub_match_valid && hub_match_ready;
  assign lane_beat = {lane_match_data, lane_match_row, lane_match_half,
                      lane_match_row_valid, lane_match_end, lane_match_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      lane_match_ready <= 1'b0;
      offered <= 1'b0;
    end else begin
      held <= held + 2'(take) - 2'(pop);
      lane_match_ready <= (3'(held + 2'(take) - 2'(pop)) + 3'(lane_match_ready)) < 3'(MATCH_DEPTH);
      offered <= lane_match_ready;
    end
  end

  // Fill the spare entries behind a stalled output register
  assign output_load = (!hub_match_valid || pop) && ((spare_count != 2'd0) || take);
  assign spare_write = take && ((spare_count != 2'd0) || (hub_match_valid && !pop));

  for (genvar index = 0; index < 2; index++) begin : g_spare
    logic               spare_clk;
    logic [MATCH_W-1:0] spare_beat;

    dse_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_write && (spare_write_index == index[0])),
      .test_enable (scan_enable),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_beat <= lane_beat;
    end

    assign spare[index] = spare_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 2'd0;
      spare_write_index <= 1'b0;
      spare_read_index <= 1'b0;
      hub_match_valid <= 1'b0;
    end else begin
      spare_count <= spare_count + 2'(spare_write) - 2'(output_load && (spare_count != 2'd0));
      if (spare_write) begin
        spare_write_index <= !spare_write_index;
      end
      if (output_load && (spare_count != 2'd0)) begin
        spare_read_index <= !spare_read_index;
      end
      hub_match_valid <= output_load || (hub_match_valid && !pop);
    end
  end

  // Load the output register, oldest beat first
  assign output_next = (spare_count != 2'd0) ? spare[spare_read_index] : lane_beat;

  dse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_beat <= output_next;
  end

  assign {hub_match_data, hub_match_row, hub_match_half,
          hub_match_row_valid, hub_match_end, hub_match_slot} = output_beat;

endmodule
