// SRAM model for four-state simulation

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];
  integer    word;

  // Write, then read the old word
  // An unknown enable or address spoils the read, and a write that may have
  // happened at an unknown place spoils every word, as the silicon would.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else begin
      rd_out <= 64'bx;
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= 64'bx;
        end
      end
    end
  end

endmodule
