// Lane partition

module dse_lane
  import dse_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,
  input  logic                  wr_valid,
  input  logic [SLOT_W-1:0]     wr_slot,
  input  logic [BEAT_W-1:0]     wr_beat,
  input  logic                  wr_source,
  input  logic                  wr_gen,
  input  logic [DATA_W-1:0]     wr_data,
  input  logic                  emit_valid,
  input  logic [SLOT_W-1:0]     emit_slot,
  input  logic                  cfg_valid,
  input  logic                  cfg_gen,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_data,
  output logic                  match_valid,
  input  logic                  match_ready,
  output logic [DATA_W-1:0]     match_data,
  output logic [ROW_W-1:0]      match_row,
  output logic                  match_half,
  output logic                  match_row_valid,
  output logic                  match_end,
  output logic [SLOT_W-1:0]     match_slot,
  output logic                  slot_done_valid,
  output logic [SLOT_W-1:0]     slot_done_slot
);

  logic                                         rst_n;

  logic                                         wr_valid_q;
  logic [SLOT_W-1:0]                            wr_slot_q;
  logic [BEAT_W-1:0]                            wr_beat_q;
  logic                                         wr_source_q;
  logic                                         wr_gen_q;
  logic [DATA_W-1:0]                            wr_data_q;
  logic                                         emit_valid_q;
  logic [SLOT_W-1:0]                            emit_slot_q;
  logic                                         cfg_valid_q;
  logic                                         cfg_gen_q;
  logic [CFG_ADDR_W-1:0]                        cfg_addr_q;
  logic [31:0]                                  cfg_data_q;
  logic                                         match_ready_q;

  logic [1:0][NUM_PREDICATES-1:0][COLUMN_W-1:0] column;
  logic [1:0][NUM_PREDICATES-1:0][OP_W-1:0]     operator;
  logic [1:0][NUM_PREDICATES-1:0][31:0]         mask;
  logic [1:0][NUM_PREDICATES-1:0][31:0]         value;
  logic [1:0][TRUTH_WORDS*32-1:0]               truth;
  logic [SLOTS_PER_LANE-1:0][ROWS_PER_PAGE-1:0] bitmap;

  logic                                         issue_space;
  logic                                         issue_valid;
  logic [1:0]                                   issue_bank;
  logic [ROW_W-1:0]                             issue_row;
  logic                                         issue_half;
  logic                                         issue_row_valid;
  logic                                         issue_end;
  logic [SLOT_W-1:0]                            issue_slot;
  logic                                         read_valid;
  logic [SRAM_ADDR_W-1:0]                       read_address;
  logic [LANE_BANKS-1:0][DATA_W-1:0]            read_data;

  // Register the reset
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Register the port inputs
  // The valid bits are cleared by the port reset itself, not its registered
  // copy, so a transfer in the first cycle after the release is kept.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wr_valid_q <= 1'b0;
      emit_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      match_ready_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      emit_valid_q <= emit_valid;
      cfg_valid_q <= cfg_valid;
      match_ready_q <= match_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    wr_slot_q <= wr_slot;
    wr_beat_q <= wr_beat;
    wr_source_q <= wr_source;
    wr_gen_q <= wr_gen;
    wr_data_q <= wr_data;
    emit_slot_q <= emit_slot;
    cfg_gen_q <= cfg_gen;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Settings of both generations
  dse_lane_settings u_settings (
    .clk         (clk_core),
    .scan_enable (scan_enable),
    .cfg_valid   (cfg_valid_q),
    .cfg_gen     (cfg_gen_q),
    .cfg_addr    (cfg_addr_q),
    .cfg_data    (cfg_data_q),
    .column      (column),
    .operator    (operator),
    .mask        (mask),
    .value       (value),
    .truth       (truth)
  );

  // Slot SRAMs
  dse_lane_store u_store (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .write_valid  (wr_valid_q),
    .write_slot   (wr_slot_q),
    .write_beat   (wr_beat_q),
    .write_data   (wr_data_q),
    .read_valid   (read_valid),
    .read_bank    (issue_bank),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // Row filter on the write bus
  dse_lane_filter u_filter (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .write_valid  (wr_valid_q),
    .write_slot   (wr_slot_q),
    .write_beat   (wr_beat_q),
    .write_source (wr_source_q),
    .write_gen    (wr_gen_q),
    .write_data   (wr_data_q),
    .column       (column),
    .operator     (operator),
    .mask         (mask),
    .value        (value),
    .truth        (truth),
    .bitmap       (bitmap),
    .done_valid   (slot_done_valid),
    .done_slot    (slot_done_slot)
  );

  // Matching rows out of the slots
  dse_lane_emit u_emit (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .request_valid   (emit_valid_q),
    .request_slot    (emit_slot_q),
    .bitmap          (bitmap),
    .write_valid     (wr_valid_q),
    .write_bank      (wr_slot_q[SLOT_W-1:1]),
    .issue_space     (issue_space),
    .issue_valid     (issue_valid),
    .issue_bank      (issue_bank),
    .issue_row       (issue_row),
    .issue_half      (issue_half),
    .issue_row_valid (issue_row_valid),
    .issue_end       (issue_end),
    .issue_slot      (issue_slot),
    .read_valid      (read_valid),
    .read_address    (read_address)
  );

  // Match link
  // match_ready is registered at the port like every input, so a beat counts
  // as taken when match_valid is high and match_ready was high one cycle
  // earlier.
  dse_lane_match_buffer u_match_buffer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .issue_valid     (issue_valid),
    .issue_bank      (issue_bank),
    .issue_row       (issue_row),
    .issue_half      (issue_half),
    .issue_row_valid (issue_row_valid),
    .issue_end       (issue_end),
    .issue_slot      (issue_slot),
    .issue_space     (issue_space),
    .read_data       (read_data),
    .match_ready     (match_ready_q),
    .match_valid     (match_valid),
    .match_data      (match_data),
    .match_row       (match_row),
    .match_half      (match_half),
    .match_row_valid (match_row_valid),
    .match_end       (match_end),
    .match_slot      (match_slot)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
