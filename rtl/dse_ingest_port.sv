// Ingest port

module dse_ingest_port
  import dse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,

  input  logic [DATA_W-1:0]  ingest_tdata,
  input  logic [TUSER_W-1:0] ingest_tuser,
  input  logic               ingest_tlast,
  input  logic               ingest_tvalid,
  output logic               ingest_tready,

  input  logic               hold,

  output logic               beat_valid,
  input  logic               beat_ready,
  output logic [DATA_W-1:0]  beat_data,
  output logic [TUSER_W-1:0] beat_user,
  output logic               beat_last,
  output logic               empty,
  output logic               stalled
);

  localparam int BEAT_ENTRY_W = DATA_W + TUSER_W + 1;

  logic                    ready_q;
  logic                    take;
  logic                    main_valid;
  logic                    spare_valid;
  logic                    main_valid_next;
  logic                    spare_valid_next;
  logic                    main_load;
  logic                    spare_load;
  logic [BEAT_ENTRY_W-1:0] pin_beat;
  logic [BEAT_ENTRY_W-1:0] main_beat;
  logic [BEAT_ENTRY_W-1:0] spare_beat;

  // Gate the port ready with the synchronized reset
  assign ingest_tready = ready_q && port_rst_n;
  assign take = ingest_tvalid && ingest_tready;
  assign pin_beat = {ingest_tlast, ingest_tuser, ingest_tdata};

  // Fill the main entry first and the spare entry only behind a stalled main entry
  assign main_load = (!main_valid || beat_ready) && (spare_valid || take);
  assign spare_load = main_valid && !beat_ready && take;

  always_comb begin
    main_valid_next = main_valid;
    spare_valid_next = spare_valid;
    if (!main_valid || beat_ready) begin
      main_valid_next = spare_valid || take;
      spare_valid_next = 1'b0;
    end
    if (spare_load) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      ready_q <= !spare_valid_next && !hold;
    end
  end

  // Capture the pins into the entries through hold multiplexers
  // Behind clock gates these port registers stood about 60 ps later than the
  // other port registers, past the 44.45 ps that port skew allows (run 14).
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_beat <= spare_valid ? spare_beat : pin_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_beat <= pin_beat;
    end
  end

  assign beat_valid = main_valid;
  assign {beat_last, beat_user, beat_data} = main_beat;
  assign empty = !main_valid && !spare_valid;
  assign stalled = ingest_tvalid && !ingest_tready;

endmodule
