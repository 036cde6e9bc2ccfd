// Two-entry elastic stage

module dse_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             main_valid;
  logic             spare_valid;

  // Ready and valid both come from flops
  assign in_ready = !spare_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!main_valid || out_ready) begin
        main_valid <= spare_valid || in_valid;
      end
      if (main_valid && !out_ready && in_valid && !spare_valid) begin
        spare_valid <= 1'b1;
      end else if (out_ready) begin
        spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || out_ready) begin
      if (spare_valid) begin
        main_data <= spare_data;
      end else if (in_valid) begin
        main_data <= in_data;
      end
    end
    if (main_valid && !out_ready && in_valid && !spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
