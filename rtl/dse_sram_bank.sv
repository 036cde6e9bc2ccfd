// SRAM bank wrapper

module dse_sram_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Four 64-bit macros side by side
  for (genvar part = 0; part < 4; part++) begin : g_macro
    fakeram_256x64 u_ram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[part*64 +: 64]),
      .rd_out  (read_data[part*64 +: 64])
    );
  end

endmodule
