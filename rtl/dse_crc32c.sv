// CRC-32C over page beats

module dse_crc32c
  import dse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_valid,
  input  logic              beat_start,
  input  logic              beat_end,
  input  logic [DATA_W-1:0] beat_data,
  output logic              done,
  output logic [CRC_W-1:0]  crc
);

  localparam logic [CRC_W-1:0] POLYNOMIAL = 32'h82F63B78;
  localparam logic [CRC_W-1:0] INITIAL = 32'hFFFFFFFF;
  localparam int INPUT_W = CRC_W + DATA_W;

  // Build one row of the update matrix by running the bit-serial reflected
  // CRC on symbolic inputs. The row lists the register bits (0 to 31) and
  // data bits (32 and up) whose XOR gives register bit k after one beat.
  // Data bit i is shifted in i-th, so byte 0 goes first, LSB first.
  function automatic logic [INPUT_W-1:0] matrix_row(int k);
    logic [CRC_W*INPUT_W-1:0] rows;
    logic [INPUT_W-1:0] feedback;
    for (int j = 0; j < CRC_W; j++) begin
      rows[j*INPUT_W +: INPUT_W] = '0;
      rows[j*INPUT_W + j] = 1'b1;
    end
    for (int i = 0; i < DATA_W; i++) begin
      feedback = rows[0 +: INPUT_W];
      feedback[CRC_W + i] = ~feedback[CRC_W + i];
      for (int j = 0; j < CRC_W - 1; j++) begin
        rows[j*INPUT_W +: INPUT_W] = rows[(j+1)*INPUT_W +: INPUT_W] ^ (POLYNOMIAL[j] ? feedback : '0);
      end
      rows[(CRC_W-1)*INPUT_W +: INPUT_W] = POLYNOMIAL[CRC_W - 1] ? feedback : '0;
    end
    return rows[k*INPUT_W +: INPUT_W];
  endfunction

  logic [CRC_W-1:0] data_term;
  logic [CRC_W-1:0] term;
  logic             term_valid;
  logic             term_start;
  logic             term_end;
  logic [CRC_W-1:0] folded;
  logic [CRC_W-1:0] start;
  logic [CRC_W-1:0] state;

  // Compute the data term and the register fold
  for (genvar k = 0; k < CRC_W; k++) begin : g_row
    localparam logic [INPUT_W-1:0] ROW = matrix_row(k);

    assign data_term[k] = ^(beat_data & ROW[INPUT_W-1:CRC_W]);
    assign folded[k] = ^(state & ROW[CRC_W-1:0]);
    assign start[k] = ^(INITIAL & ROW[CRC_W-1:0]);
  end

  always_ff @(posedge clk) begin
    term <= data_term;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_start <= 1'b0;
      term_end <= 1'b0;
    end else begin
      term_valid <= beat_valid;
      term_start <= beat_start;
      term_end <= beat_end;
    end
  end

  // Add the data term to the folded register. The register is reset too,
  // so that a page cut off by a reset leaves no unknown value behind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      done <= 1'b0;
    end else begin
      if (term_valid) begin
        state <= (term_start ? start : folded) ^ term;
      end
      done <= term_valid && term_end;
    end
  end

  assign crc = ~state;

endmodule
