// Reset synchronizer with its last stage left out of the reset

module dse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Asynchronous assertion, but stage3 keeps its power-up value through the
  // whole reset, so the output is unknown until the first edge after release.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : stage3;

endmodule
