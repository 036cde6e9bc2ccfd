// Rebuild partition

module dse_rebuild
  import dse_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_enable,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  // Survivor beats
  input  logic                        copy_valid,
  input  logic [DATA_W-1:0]           copy_data,
  input  logic [BEAT_W-1:0]           copy_beat,
  input  logic [ACC_W-1:0]            copy_acc,
  input  logic                        copy_first,
  input  logic                        copy_last,
  input  logic [CRC_W-1:0]            copy_crc,
  input  logic                        copy_page_slotted,
  input  logic [LANE_W-1:0]           copy_page_lane,
  input  logic [SLOT_W-1:0]           copy_page_slot,
  input  logic                        copy_rb_valid,
  input  logic [LANE_W-1:0]           copy_rb_lane,
  input  logic [SLOT_W-1:0]           copy_rb_slot,
  input  logic                        copy_gen,
  output logic                        copy_credit,

  // Rebuilt page
  output logic                        rebuilt_valid,
  output logic [DATA_W-1:0]           rebuilt_data,
  output logic [BEAT_W-1:0]           rebuilt_beat,
  output logic [LANE_W-1:0]           rebuilt_lane,
  output logic [SLOT_W-1:0]           rebuilt_slot,
  output logic                        rebuilt_gen,

  // CRC checks
  output logic                        check_valid,
  output logic                        check_slotted,
  output logic [LANE_W-1:0]           check_lane,
  output logic [SLOT_W-1:0]           check_slot,
  output logic                        check_rebuilt,
  output logic                        check_fail,
  output logic [CRC_W-1:0]            check_expected,
  output logic [CRC_W-1:0]            check_computed
);

  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(BEATS_PER_PAGE - 1);
  localparam int ENTRY_W = DATA_W + BEAT_W + ACC_W + 3 + LANE_W + SLOT_W + 1;

  logic                 rst_n;
  logic                 port_valid;
  logic [DATA_W-1:0]    port_data;
  logic [BEAT_W-1:0]    port_beat;
  logic [ACC_W-1:0]     port_acc;
  logic                 port_first;
  logic                 port_last;
  logic [CRC_W-1:0]     port_crc;
  logic                 port_page_slotted;
  logic [LANE_W-1:0]    port_page_lane;
  logic [SLOT_W-1:0]    port_page_slot;
  logic                 port_rb_valid;
  logic [LANE_W-1:0]    port_rb_lane;
  logic [SLOT_W-1:0]    port_rb_slot;
  logic                 port_gen;

  logic [ENTRY_W-1:0]   push_entry;
  logic                 head_valid;
  logic [ENTRY_W-1:0]   head_entry;
  logic [DATA_W-1:0]    head_data;
  logic [BEAT_W-1:0]    head_beat;
  logic [ACC_W-1:0]     head_acc;
  logic                 head_first;
  logic                 head_last;
  logic                 head_rb_valid;
  logic [LANE_W-1:0]    head_rb_lane;
  logic [SLOT_W-1:0]    head_rb_slot;
  logic                 head_gen;
  logic                 pop;

  logic                 result_valid;
  logic                 survivor_done;
  logic [CRC_W-1:0]     survivor_crc;
  logic                 rebuilt_done;
  logic [CRC_W-1:0]     rebuilt_crc;

  // Register the reset
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Register the copy port. The fields load on every cycle, so that the
  // port paths carry no enable.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= copy_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    port_data <= copy_data;
    port_beat <= copy_beat;
    port_acc <= copy_acc;
    port_first <= copy_first;
    port_last <= copy_last;
    port_crc <= copy_crc;
    port_page_slotted <= copy_page_slotted;
    port_page_lane <= copy_page_lane;
    port_page_slot <= copy_page_slot;
    port_rb_valid <= copy_rb_valid;
    port_rb_lane <= copy_rb_lane;
    port_rb_slot <= copy_rb_slot;
    port_gen <= copy_gen;
  end

  // Buffer the beats for the loop
  assign push_entry = {
    port_data,
    port_beat,
    port_acc,
    port_first,
    port_last,
    port_rb_valid,
    port_rb_lane,
    port_rb_slot,
    port_gen
  };

  dse_rebuild_buffer #(
    .WIDTH (ENTRY_W)
  ) u_buffer (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push        (port_valid),
    .push_entry  (push_entry),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .pop         (pop),
    .credit      (copy_credit)
  );

  assign {
    head_data,
    head_beat,
    head_acc,
    head_first,
    head_last,
    head_rb_valid,
    head_rb_lane,
    head_rb_slot,
    head_gen
  } = head_entry;

  // Accumulate and rebuild
  dse_rebuild_loop u_loop (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_beat     (head_beat),
    .head_acc      (head_acc),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_rb_valid (head_rb_valid),
    .head_rb_lane  (head_rb_lane),
    .head_rb_slot  (head_rb_slot),
    .head_gen      (head_gen),
    .pop           (pop),
    .rebuilt_valid (rebuilt_valid),
    .rebuilt_data  (rebuilt_data),
    .rebuilt_beat  (rebuilt_beat),
    .rebuilt_lane  (rebuilt_lane),
    .rebuilt_slot  (rebuilt_slot),
    .rebuilt_gen   (rebuilt_gen),
    .result_valid  (result_valid)
  );

  // Compute the survivor CRC straight from the port register, where its
  // beats are already in order
  dse_crc32c u_survivor_crc (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .beat_valid (port_valid),
    .beat_start (port_beat == '0),
    .beat_end   (port_beat == LAST_BEAT),
    .beat_data  (port_data),
    .done       (survivor_done),
    .crc        (survivor_crc)
  );

  // Compute the rebuilt CRC from the rebuilt beat register
  dse_crc32c u_rebuilt_crc (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .beat_valid (result_valid),
    .beat_start (rebuilt_beat == '0),
    .beat_end   (rebuilt_beat == LAST_BEAT),
    .beat_data  (rebuilt_data),
    .done       (rebuilt_done),
    .crc        (rebuilt_crc)
  );

  // Check the pages
  dse_rebuild_check u_check (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .copy_valid        (port_valid),
    .copy_beat         (port_beat),
    .copy_acc          (port_acc),
    .copy_first        (port_first),
    .copy_last         (port_last),
    .copy_crc          (port_crc),
    .copy_page_slotted (port_page_slotted),
    .copy_page_lane    (port_page_lane),
    .copy_page_slot    (port_page_slot),
    .copy_rb_valid     (port_rb_valid),
    .copy_rb_lane      (port_rb_lane),
    .copy_rb_slot      (port_rb_slot),
    .survivor_done     (survivor_done),
    .survivor_crc      (survivor_crc),
    .rebuilt_done      (rebuilt_done),
    .rebuilt_crc       (rebuilt_crc),
    .check_valid       (check_valid),
    .check_slotted     (check_slotted),
    .check_lane        (check_lane),
    .check_slot        (check_slot),
    .check_fail        (check_fail),
    .check_rebuilt     (check_rebuilt),
    .check_expected    (check_expected),
    .check_computed    (check_computed)
  );

  // Stitched by the flow
  assign scan_out = '0;

endmodule
