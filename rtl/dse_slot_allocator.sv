// Slot allocator

module dse_slot_allocator
  import dse_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               page_take,
  input  logic [LANE_W-1:0]                  page_lane,
  input  logic [SLOT_W-1:0]                  page_slot,
  input  logic                               miss_take,
  input  logic [LANE_W-1:0]                  miss_lane,
  input  logic [SLOT_W-1:0]                  miss_slot,
  input  logic                               take_gen,
  input  logic                               decided,

  input  logic                               free_valid,
  input  logic [LANE_W-1:0]                  free_lane,
  input  logic [SLOT_W-1:0]                  free_slot,
  input  logic [NUM_LANES-1:0]               done_valid,
  input  logic [NUM_LANES-1:0][SLOT_W-1:0]   done_slot,
  input  logic [NUM_LANES-1:0]               emit_busy,
  input  logic [NUM_LANES-1:0][1:0]          emit_bank,

  output logic                               single_ok,
  output logic                               pair_ok,
  output logic [LANE_W-1:0]                  first_lane,
  output logic [SLOT_W-1:0]                  first_slot,
  output logic [LANE_W-1:0]                  second_lane,
  output logic [SLOT_W-1:0]                  second_slot,

  output logic [1:0]                         gen_busy
);

  localparam int KEY_W = 6;

  logic [NUM_LANES-1:0][SLOTS_PER_LANE-1:0] used;
  logic [NUM_LANES-1:0][SLOTS_PER_LANE-1:0] filling;
  logic [NUM_LANES-1:0][SLOTS_PER_LANE-1:0] fill_gen;
  logic                                     avoid_valid;
  logic [LANE_W-1:0]                        avoid_lane;

  logic [NUM_LANES-1:0][SLOT_W-1:0]         lane_first;
  logic [NUM_LANES-1:0][SLOT_W-1:0]         lane_second;
  logic [NUM_LANES-1:0]                     has_one;
  logic [NUM_LANES-1:0]                     has_two;
  logic [NUM_LANES-1:0][KEY_W-1:0]          key;
  logic [NUM_LANES-1:0][1:0]                rank;
  logic [LANE_W-1:0]                        best;
  logic [LANE_W-1:0]                        runner;

  function automatic logic [SLOT_W-1:0] lowest(input logic [SLOTS_PER_LANE-1:0] slots);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int s = SLOTS_PER_LANE - 1; s >= 0; s--) begin
      if (slots[s]) begin
        index = SLOT_W'(s);
      end
    end
    return index;
  endfunction

  // Track slots in use and pages still to be filtered
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_state
    for (genvar s = 0; s < SLOTS_PER_LANE; s++) begin : g_slot
      logic take;

      assign take = (page_take && (page_lane == LANE_W'(l)) && (page_slot == SLOT_W'(s)))
                    || (miss_take && (miss_lane == LANE_W'(l)) && (miss_slot == SLOT_W'(s)));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          used[l][s] <= 1'b0;
          filling[l][s] <= 1'b0;
        end else begin
          if (take) begin
            used[l][s] <= 1'b1;
          end else if (free_valid && (free_lane == LANE_W'(l)) && (free_slot == SLOT_W'(s))) begin
            used[l][s] <= 1'b0;
          end
          if (take) begin
            filling[l][s] <= 1'b1;
          end else if (done_valid[l] && (done_slot[l] == SLOT_W'(s))) begin
            filling[l][s] <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (take) begin
          fill_gen[l][s] <= take_gen;
        end
      end
    end
  end

  // Report generations straight from the slot state
  // The tracker registers this together with its open stripes, which change
  // on the same edge, so a generation never looks idle between the two.
  assign gen_busy[0] = |(filling & ~fill_gen);
  assign gen_busy[1] = |(filling & fill_gen);

  // Keep the page after a rebuilt page out of the rebuilt page's lane
  // The rebuilt page streams a few cycles behind its last survivor, and on a
  // shared lane its beats would win the crossbar over the next page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avoid_valid <= 1'b0;
      avoid_lane <= '0;
    end else if (decided) begin
      avoid_valid <= miss_take;
      avoid_lane <= miss_lane;
    end
  end

  // Rate each lane by its free slots
  // The ratings are registered and ranked in the next cycle, so the
  // candidates lag the slot state by two cycles. A slot taken by a page is
  // therefore not offered again before the third cycle, and the next first
  // beat comes at least 128 cycles later.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_rate
    logic [SLOTS_PER_LANE-1:0] lane_free;
    logic [SLOTS_PER_LANE-1:0] emit_clear;
    logic [SLOTS_PER_LANE-1:0] lane_preferred;
    logic [2:0]                lane_count;

    assign lane_free = ~used[l];
    assign emit_clear = emit_busy[l] ? (lane_free & ~(SLOTS_PER_LANE'(2'b11) << (2 * emit_bank[l]))) : lane_free;
    assign lane_preferred = (emit_clear != '0) ? emit_clear : lane_free;

    always_comb begin
      lane_count = '0;
      for (int s = 0; s < SLOTS_PER_LANE; s++) begin
        lane_count = lane_count + 3'(lane_free[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_one[l] <= 1'b0;
        has_two[l] <= 1'b0;
      end else begin
        has_one[l] <= lane_free != '0;
        has_two[l] <= lane_count > 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      lane_first[l] <= lowest(lane_preferred);
      lane_second[l] <= lowest(lane_free & ~(SLOTS_PER_LANE'(1) << lowest(lane_preferred)));
      key[l] <= {lane_free != '0,
                 !(avoid_valid && (avoid_lane == LANE_W'(l))),
                 lane_count,
                 emit_clear != '0};
    end
  end

  // Rank the lanes, ties to the lower index
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      rank[l] = '0;
      for (int other = 0; other < NUM_LANES; other++) begin
        if (other < l && key[other] >= key[l]) begin
          rank[l] = rank[l] + 2'd1;
        end else if (other > l && key[other] > key[l]) begin
          rank[l] = rank[l] + 2'd1;
        end
      end
    end
    best = '0;
    runner = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (rank[l] == 2'd0) begin
        best = LANE_W'(l);
      end
      if (rank[l] == 2'd1) begin
        runner = LANE_W'(l);
      end
    end
  end

  // Register the candidates for the next first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_ok <= 1'b0;
      pair_ok <= 1'b0;
    end else begin
      single_ok <= has_one[best];
      pair_ok <= has_one[runner] || has_two[best];
    end
  end

  // The second slot is for a missing page, in another lane if one has room
  always_ff @(posedge clk) begin
    first_lane <= best;
    first_slot <= lane_first[best];
    if (has_one[runner]) begin
      second_lane <= runner;
      second_slot <= lane_first[runner];
    end else begin
      second_lane <= best;
      second_slot <= lane_second[best];
    end
  end

endmodule
