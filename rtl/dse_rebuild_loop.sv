// Accumulator read-XOR-write loop

module dse_rebuild_loop
  import dse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,

  // Buffer head
  input  logic                  head_valid,
  input  logic [DATA_W-1:0]     head_data,
  input  logic [BEAT_W-1:0]     head_beat,
  input  logic [ACC_W-1:0]      head_acc,
  input  logic                  head_first,
  input  logic                  head_last,
  input  logic                  head_rb_valid,
  input  logic [LANE_W-1:0]     head_rb_lane,
  input  logic [SLOT_W-1:0]     head_rb_slot,
  input  logic                  head_gen,
  output logic                  pop,

  // Rebuilt page
  output logic                  rebuilt_valid,
  output logic [DATA_W-1:0]     rebuilt_data,
  output logic [BEAT_W-1:0]     rebuilt_beat,
  output logic [LANE_W-1:0]     rebuilt_lane,
  output logic [SLOT_W-1:0]     rebuilt_slot,
  output logic                  rebuilt_gen,
  output logic                  result_valid
);

  localparam int BANKS = 2;

  typedef struct packed {
    logic [DATA_W-1:0]     data;
    logic [BEAT_W-1:0]     beat;
    logic [ACC_W-1:0]      acc;
    logic                  first;
    logic                  last;
    logic                  rb_valid;
    logic [LANE_W-1:0]     rb_lane;
    logic [SLOT_W-1:0]     rb_slot;
    logic                  gen;
  } beat_t;

  logic                     phase;
  beat_t                    head;
  beat_t                    issued;
  beat_t                    reading;
  beat_t                    merging;
  logic                     issued_valid;
  logic                     reading_valid;
  logic                     merging_valid;
  logic                     issued_clk;
  logic                     reading_clk;
  logic                     merging_clk;
  logic                     read_clk;
  logic                     write_clk;
  logic                     result_clk;
  logic [DATA_W-1:0]        read_word;
  logic [DATA_W-1:0]        merged;
  logic [DATA_W-1:0]        write_data;
  logic [BANKS-1:0]         bank_enable;
  logic [BANKS-1:0]         bank_write;
  logic [SRAM_ADDR_W-1:0]   bank_address [BANKS];
  logic [DATA_W-1:0]        bank_read_data [BANKS];
  logic [BANKS-1:0]         bank_select;

  assign head = {
    head_data,
    head_beat,
    head_acc,
    head_first,
    head_last,
    head_rb_valid,
    head_rb_lane,
    head_rb_slot,
    head_gen
  };

  // Toggle the parity phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Let a beat in only on its own parity
  assign pop = head_valid && head_beat[0] == phase;

  // Move beats down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      reading_valid <= 1'b0;
      merging_valid <= 1'b0;
    end else begin
      issued_valid <= pop;
      reading_valid <= issued_valid;
      merging_valid <= reading_valid;
    end
  end

  dse_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_enable),
    .gated_clk   (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued <= head;
  end

  dse_clock_gate u_reading_gate (
    .clk         (clk),
    .enable      (issued_valid),
    .test_enable (scan_enable),
    .gated_clk   (reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    reading <= issued;
  end

  dse_clock_gate u_merging_gate (
    .clk         (clk),
    .enable      (reading_valid),
    .test_enable (scan_enable),
    .gated_clk   (merging_clk)
  );

  always_ff @(posedge merging_clk) begin
    merging <= reading;
  end

  // Drive each bank from flops. Bank b reads only while phase is b and
  // writes only while phase is not b, because a beat reaches the merge
  // stage three cycles after it leaves the buffer.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else if (phase == 1'(b)) begin
        bank_enable[b] <= pop && !head_first;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= merging_valid && !merging.last;
        bank_write[b] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (phase == 1'(b)) begin
        bank_address[b] <= {head_acc, head_beat[BEAT_W-1:1]};
      end else begin
        bank_address[b] <= {merging.acc, merging.beat[BEAT_W-1:1]};
      end
    end

    dse_sram_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (write_data),
      .read_data  (bank_read_data[b])
    );

    // Take the word from the bank that read it, or zero for a first page
    assign bank_select[b] = reading.beat[0] == 1'(b) && !reading.first;
  end

  // Register the word read
  dse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading_valid),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= ({DATA_W{bank_select[0]}} & bank_read_data[0]) | ({DATA_W{bank_select[1]}} & bank_read_data[1]);
  end

  // Add the beat
  assign merged = read_word ^ merging.data;

  // Write back every page but the last
  dse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (merging_valid && !merging.last),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= merged;
  end

  // Send the last page's result as the rebuilt beat
  dse_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (merging_valid && merging.last),
    .test_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rebuilt_data <= merged;
  end

  // Keep the tags on the free clock, so that reset clears them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuilt_valid <= 1'b0;
      result_valid <= 1'b0;
      rebuilt_beat <= '0;
      rebuilt_lane <= '0;
      rebuilt_slot <= '0;
      rebuilt_gen <= 1'b0;
    end else begin
      rebuilt_valid <= merging_valid && merging.last && merging.rb_valid;
      result_valid <= merging_valid && merging.last;
      if (merging_valid && merging.last) begin
        rebuilt_beat <= merging.beat;
        rebuilt_lane <= merging.rb_lane;
        rebuilt_slot <= merging.rb_slot;
        rebuilt_gen <= merging.gen;
      end
    end
  end

endmodule
