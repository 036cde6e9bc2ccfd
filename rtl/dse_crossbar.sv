// Lane write crossbar

module dse_crossbar
  import dse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_enable,

  input  logic                                ingest_valid,
  output logic                                ingest_ready,
  input  logic [LANE_W-1:0]                   ingest_lane,
  input  logic [SLOT_W-1:0]                   ingest_slot,
  input  logic [BEAT_W-1:0]                   ingest_beat,
  input  logic                                ingest_gen,
  input  logic [DATA_W-1:0]                   ingest_data,

  input  logic                                rebuilt_valid,
  input  logic [LANE_W-1:0]                   rebuilt_lane,
  input  logic [SLOT_W-1:0]                   rebuilt_slot,
  input  logic [BEAT_W-1:0]                   rebuilt_beat,
  input  logic                                rebuilt_gen,
  input  logic [DATA_W-1:0]                   rebuilt_data,

  output logic [NUM_LANES-1:0]                wr_valid,
  output logic [NUM_LANES-1:0][SLOT_W-1:0]    wr_slot,
  output logic [NUM_LANES-1:0][BEAT_W-1:0]    wr_beat,
  output logic [NUM_LANES-1:0]                wr_source,
  output logic [NUM_LANES-1:0]                wr_gen,
  output logic [NUM_LANES-1:0][DATA_W-1:0]    wr_data
);

  logic [NUM_LANES-1:0] rebuilt_hit;
  logic [NUM_LANES-1:0] ingest_hit;

  // Give the rebuilt beat its lane, and the ingest beat any other
  // A rebuilt beat leaves the accumulator loop without a buffer, so it always
  // wins and the ingest beat waits in the tracker register.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic lane_clk;

    assign rebuilt_hit[lane] = rebuilt_valid && (rebuilt_lane == LANE_W'(lane));
    assign ingest_hit[lane] = ingest_valid && (ingest_lane == LANE_W'(lane)) && !rebuilt_hit[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid[lane] <= 1'b0;
      end else begin
        wr_valid[lane] <= rebuilt_hit[lane] || ingest_hit[lane];
      end
    end

    // Open every lane's gate on a rebuilt beat, whichever lane it goes to
    // The gate's clones sit by the lane's pins, 350 um from the rebuild
    // partition, and the lane decode with its select tree left that enable
    // 69.5 ps short at SS (run 18 at global route). A lane that the beat
    // does not go to loads the ingest side with wr_valid low, which the lane
    // ignores.
    dse_clock_gate u_gate (
      .clk         (clk),
      .enable      (rebuilt_valid || (ingest_valid && ingest_lane == LANE_W'(lane))),
      .test_enable (scan_enable),
      .gated_clk   (lane_clk)
    );

    logic [SLOT_W-1:0] slot_q;
    logic [BEAT_W-1:0] beat_q;
    logic              source_q;
    logic              gen_q;
    logic [DATA_W-1:0] data_q;

    always_ff @(posedge lane_clk) begin
      if (rebuilt_hit[lane]) begin
        slot_q <= rebuilt_slot;
        beat_q <= rebuilt_beat;
        source_q <= 1'b1;
        gen_q <= rebuilt_gen;
        data_q <= rebuilt_data;
      end else begin
        slot_q <= ingest_slot;
        beat_q <= ingest_beat;
        source_q <= 1'b0;
        gen_q <= ingest_gen;
        data_q <= ingest_data;
      end
    end

    assign wr_slot[lane] = slot_q;
    assign wr_beat[lane] = beat_q;
    assign wr_source[lane] = source_q;
    assign wr_gen[lane] = gen_q;
    assign wr_data[lane] = data_q;
  end

  assign ingest_ready = !(rebuilt_valid && (rebuilt_lane == ingest_lane));

endmodule
