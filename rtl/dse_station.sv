// Lane bus station

module dse_station
  import dse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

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

  logic               offered;
  logic               take;
  logic               overflow_valid;
  logic [MATCH_W-1:0] overflow_beat;
  logic [MATCH_W-1:0] lane_beat;
  logic               skid_in_valid;
  logic               skid_in_ready;
  logic [MATCH_W-1:0] skid_in_beat;
  logic [MATCH_W-1:0] skid_out_beat;
  logic [1:0]         held;
  logic [1:0]         held_next;

  // Register the buses toward the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wr_valid <= 1'b0;
      lane_emit_valid <= 1'b0;
      lane_cfg_valid <= 1'b0;
      hub_slot_done_valid <= 1'b0;
    end else begin
      lane_wr_valid <= hub_wr_valid;
      lane_emit_valid <= hub_emit_valid;
      lane_cfg_valid <= hub_cfg_valid;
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
    lane_cfg_gen <= hub_cfg_gen;
    lane_cfg_addr <= hub_cfg_addr;
    lane_cfg_data <= hub_cfg_data;
    hub_slot_done_slot <= lane_slot_done_slot;
  end

  // Take a match beat one cycle after ready was offered
  // The lane registers match_ready at its port and counts a beat as taken
  // when match_valid is high one cycle after match_ready was. Ready is
  // offered only while three entries would hold every beat promised so far,
  // which keeps one beat a cycle flowing through a single register.
  assign take = lane_match_valid && offered;
  assign lane_beat = {lane_match_data, lane_match_row, lane_match_half,
                      lane_match_row_valid, lane_match_end, lane_match_slot};

  assign held_next = held + 2'(take) - 2'(hub_match_valid && hub_match_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      lane_match_ready <= 1'b0;
      offered <= 1'b0;
    end else begin
      held <= held_next;
      lane_match_ready <= (3'(held_next) + 3'(lane_match_ready)) < 3'(MATCH_DEPTH);
      offered <= lane_match_ready;
    end
  end

  // Park a beat beside a full elastic stage, and drain it first
  assign skid_in_valid = overflow_valid || take;
  assign skid_in_beat = overflow_valid ? overflow_beat : lane_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_valid <= 1'b0;
    end else begin
      if (overflow_valid) begin
        overflow_valid <= !skid_in_ready || take;
      end else begin
        overflow_valid <= take && !skid_in_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && (overflow_valid || !skid_in_ready)) begin
      overflow_beat <= lane_beat;
    end
  end

  dse_skid #(
    .WIDTH (MATCH_W)
  ) u_match_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   (skid_in_beat),
    .out_valid (hub_match_valid),
    .out_ready (hub_match_ready),
    .out_data  (skid_out_beat)
  );

  assign {hub_match_data, hub_match_row, hub_match_half,
          hub_match_row_valid, hub_match_end, hub_match_slot} = skid_out_beat;

endmodule
