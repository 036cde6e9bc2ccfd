// Copy beat buffer

module dse_rebuild_buffer
  import dse_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  input  logic             pop,
  output logic             credit
);

  localparam int DEPTH = COPY_CREDITS;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W:0]   write_pointer;
  logic [POINTER_W:0]   read_pointer;
  logic [DEPTH-1:0]     entry_clk;
  logic [WIDTH-1:0]     entry [DEPTH];

  // Store entries behind one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    dse_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[POINTER_W-1:0] == POINTER_W'(i)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_entry;
    end

    assign entry[i] = stored;
  end

  // Advance the pointers
  // The top sends only while it holds a credit, so push never finds the
  // buffer full and no full flag is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      credit <= pop;
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_entry = entry[read_pointer[POINTER_W-1:0]];

endmodule
