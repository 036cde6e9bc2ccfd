// Event counters

module dse_counters
  import dse_pkg::*;
(
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic              scan_enable,

  input  logic              ev_page_accepted,
  input  logic              ev_page_dropped,
  input  logic              ev_page_rebuilt,
  input  logic              ev_crc_error,
  input  logic              ev_status_sent,
  input  logic [SEQ_W-1:0]  ev_status_seq,
  input  logic              ev_row_sent,
  input  logic              ev_ingest_stall,

  input  logic              snapshot_req_sync,
  output logic              snapshot_ack,
  output logic [6:0][31:0]  snapshot
);

  localparam int PAGES_ACCEPTED = 0;
  localparam int PAGES_DROPPED = 1;
  localparam int PAGES_REBUILT = 2;
  localparam int CRC_ERRORS = 3;
  localparam int ROWS_MATCHED = 4;
  localparam int FIRST_CRC_ERROR = 5;
  localparam int INGEST_STALLS = 6;

  logic [6:0]        event_pulse;
  logic [SEQ_W-1:0]  status_seq;
  logic [6:0][31:0]  count;
  logic [6:0][31:0]  counter_values;
  logic              first_valid;
  logic [SEQ_W-1:0]  first_seq;
  logic [1:0]        settle_count;
  logic              settled;
  logic              armed;
  logic              capture;
  logic              snapshot_clk;

  // Register the events
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      event_pulse <= '0;
      status_seq <= '0;
    end else begin
      event_pulse[PAGES_ACCEPTED] <= ev_page_accepted;
      event_pulse[PAGES_DROPPED] <= ev_page_dropped;
      event_pulse[PAGES_REBUILT] <= ev_page_rebuilt;
      event_pulse[CRC_ERRORS] <= ev_crc_error;
      event_pulse[ROWS_MATCHED] <= ev_row_sent;
      event_pulse[FIRST_CRC_ERROR] <= ev_status_sent;
      event_pulse[INGEST_STALLS] <= ev_ingest_stall;
      status_seq <= ev_status_seq;
    end
  end

  // Count
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      count <= '0;
      first_valid <= 1'b0;
      first_seq <= '0;
    end else begin
      for (int c = 0; c < 7; c++) begin
        if (c != FIRST_CRC_ERROR) begin
          count[c] <= count[c] + 32'(event_pulse[c]);
        end
      end
      if (event_pulse[FIRST_CRC_ERROR] && !first_valid) begin
        first_valid <= 1'b1;
        first_seq <= status_seq;
      end
    end
  end

  // Keep the first failed page in place of a count
  always_comb begin
    counter_values = count;
    counter_values[FIRST_CRC_ERROR] = {first_valid, 15'd0, first_seq};
  end

  // Wait for the request synchronizer to refill after reset
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = settle_count == 2'd2;

  // Answer snapshot requests
  // After a reset the core answers only a request that it has seen low,
  // because the APB side may still be copying the snapshot that the core
  // acknowledged just before the reset.
  assign capture = armed && snapshot_req_sync;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      snapshot_ack <= 1'b0;
    end else if (capture) begin
      armed <= 1'b0;
      snapshot_ack <= 1'b1;
    end else if (snapshot_ack && !snapshot_req_sync) begin
      armed <= 1'b1;
      snapshot_ack <= 1'b0;
    end else if (!snapshot_ack && settled && !snapshot_req_sync) begin
      armed <= 1'b1;
    end
  end

  // Copy the counters
  // The snapshot has no reset, so a core reset never changes it while the
  // APB side may be copying it.
  dse_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counter_values;
  end

endmodule
