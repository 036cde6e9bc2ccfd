// Lane slot store

module dse_lane_store
  import dse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_enable,
  input  logic                             write_valid,
  input  logic [SLOT_W-1:0]                write_slot,
  input  logic [BEAT_W-1:0]                write_beat,
  input  logic [DATA_W-1:0]                write_data,
  input  logic                             read_valid,
  input  logic [1:0]                       read_bank,
  input  logic [SRAM_ADDR_W-1:0]           read_address,
  output logic [LANE_BANKS-1:0][DATA_W-1:0] read_data
);

  logic [DATA_W-1:0] data_q;
  logic              data_clk;

  // Register the write data for every bank
  dse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  // Register each bank's access
  // The emit unit never asks for a bank that is being written in the same
  // cycle, so the write always takes the address register.
  for (genvar bank = 0; bank < LANE_BANKS; bank++) begin : g_bank
    logic                   write_here;
    logic                   read_here;
    logic                   enable_q;
    logic                   write_q;
    logic [SRAM_ADDR_W-1:0] address_q;

    assign write_here = write_valid && (write_slot[SLOT_W-1:1] == 2'(bank));
    assign read_here = read_valid && (read_bank == 2'(bank));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= write_here || read_here;
      end
    end

    always_ff @(posedge clk) begin
      write_q <= write_here;
      address_q <= write_here ? {write_slot[0], write_beat} : read_address;
    end

    dse_sram_bank u_bank (
      .clk        (clk),
      .enable     (enable_q),
      .write      (write_q),
      .address    (address_q),
      .write_data (data_q),
      .read_data  (read_data[bank])
    );
  end

endmodule
