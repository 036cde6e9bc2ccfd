// Reset synchronizer

module dse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Synchronize assertion and release alike, so that ports driven from
  // stage3 change only after a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Bypass in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : stage3;

endmodule
