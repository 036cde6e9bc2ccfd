// Page CRC checks

module dse_rebuild_check
  import dse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Copy port register
  input  logic                  copy_valid,
  input  logic [BEAT_W-1:0]     copy_beat,
  input  logic [ACC_W-1:0]      copy_acc,
  input  logic                  copy_first,
  input  logic                  copy_last,
  input  logic [CRC_W-1:0]      copy_crc,
  input  logic                  copy_page_slotted,
  input  logic [LANE_W-1:0]     copy_page_lane,
  input  logic [SLOT_W-1:0]     copy_page_slot,
  input  logic                  copy_rb_valid,
  input  logic [LANE_W-1:0]     copy_rb_lane,
  input  logic [SLOT_W-1:0]     copy_rb_slot,

  // Computed CRCs
  input  logic                  survivor_done,
  input  logic [CRC_W-1:0]      survivor_crc,
  input  logic                  rebuilt_done,
  input  logic [CRC_W-1:0]      rebuilt_crc,

  // Check results
  output logic                  check_valid,
  output logic                  check_slotted,
  output logic [LANE_W-1:0]     check_lane,
  output logic [SLOT_W-1:0]     check_slot,
  output logic                  check_fail,
  output logic                  check_rebuilt,
  output logic [CRC_W-1:0]      check_expected,
  output logic [CRC_W-1:0]      check_computed
);

  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(BEATS_PER_PAGE - 1);

  logic [CRC_W-1:0]   stored_sum [NUM_ACC];
  logic               page_start;
  logic               page_end;

  logic               survivor_slotted;
  logic [LANE_W-1:0]  survivor_lane;
  logic [SLOT_W-1:0]  survivor_slot;
  logic [CRC_W-1:0]   survivor_expected;
  logic               survivor_pending;
  logic               survivor_fail;
  logic [CRC_W-1:0]   survivor_computed;

  logic               rebuilt_slotted;
  logic [LANE_W-1:0]  rebuilt_lane;
  logic [SLOT_W-1:0]  rebuilt_slot;
  logic [CRC_W-1:0]   rebuilt_expected;
  logic               rebuilt_pending;
  logic               rebuilt_fail;
  logic [CRC_W-1:0]   rebuilt_computed;

  assign page_start = copy_valid && copy_beat == '0;
  assign page_end = copy_valid && copy_beat == LAST_BEAT;

  // Sum the stored CRCs of each stripe
  always_ff @(posedge clk) begin
    if (page_start) begin
      if (copy_first) begin
        stored_sum[copy_acc] <= copy_crc;
      end else begin
        stored_sum[copy_acc] <= stored_sum[copy_acc] ^ copy_crc;
      end
    end
  end

  // Record the pages to be checked at their last beat. The computed CRCs
  // follow a few cycles later, well before the next last beat.
  always_ff @(posedge clk) begin
    if (page_end) begin
      survivor_slotted <= copy_page_slotted;
      survivor_lane <= copy_page_lane;
      survivor_slot <= copy_page_slot;
      survivor_expected <= copy_crc;
    end
    if (page_end && copy_last) begin
      rebuilt_slotted <= copy_rb_valid;
      rebuilt_lane <= copy_rb_lane;
      rebuilt_slot <= copy_rb_slot;
      rebuilt_expected <= stored_sum[copy_acc];
    end
  end

  // Compare the computed CRCs
  always_ff @(posedge clk) begin
    if (survivor_done) begin
      survivor_fail <= survivor_crc != survivor_expected;
      survivor_computed <= survivor_crc;
    end
    if (rebuilt_done) begin
      rebuilt_fail <= rebuilt_crc != rebuilt_expected;
      rebuilt_computed <= rebuilt_crc;
    end
  end

  // Queue finished checks, survivor first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survivor_pending <= 1'b0;
      rebuilt_pending <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      if (survivor_done) begin
        survivor_pending <= 1'b1;
      end else if (survivor_pending) begin
        survivor_pending <= 1'b0;
      end
      if (rebuilt_done) begin
        rebuilt_pending <= 1'b1;
      end else if (rebuilt_pending && !survivor_pending) begin
        rebuilt_pending <= 1'b0;
      end
      check_valid <= survivor_pending || rebuilt_pending;
    end
  end

  // Reset the tags as well, so that no check output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_slotted <= 1'b0;
      check_lane <= '0;
      check_slot <= '0;
      check_fail <= 1'b0;
      check_rebuilt <= 1'b0;
    end else if (survivor_pending) begin
      check_slotted <= survivor_slotted;
      check_lane <= survivor_lane;
      check_slot <= survivor_slot;
      check_fail <= survivor_fail;
      check_rebuilt <= 1'b0;
    end else if (rebuilt_pending) begin
      check_slotted <= rebuilt_slotted;
      check_lane <= rebuilt_lane;
      check_slot <= rebuilt_slot;
      check_fail <= rebuilt_fail;
      check_rebuilt <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (survivor_pending) begin
      check_expected <= survivor_expected;
      check_computed <= survivor_computed;
    end else if (rebuilt_pending) begin
      check_expected <= rebuilt_expected;
      check_computed <= rebuilt_computed;
    end
  end

endmodule
