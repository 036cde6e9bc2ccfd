// Lane match output buffer

module dse_lane_match_buffer
  import dse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_enable,
  input  logic                              issue_valid,
  input  logic [1:0]                        issue_bank,
  input  logic [ROW_W-1:0]                  issue_row,
  input  logic                              issue_half,
  input  logic                              issue_row_valid,
  input  logic                              issue_end,
  input  logic [SLOT_W-1:0]                 issue_slot,
  output logic                              issue_space,
  input  logic [LANE_BANKS-1:0][DATA_W-1:0] read_data,
  input  logic                              match_ready,
  output logic                              match_valid,
  output logic [DATA_W-1:0]                 match_data,
  output logic [ROW_W-1:0]                  match_row,
  output logic                              match_half,
  output logic                              match_row_valid,
  output logic                              match_end,
  output logic [SLOT_W-1:0]                 match_slot
);

  localparam int TAG_W = ROW_W + 3 + SLOT_W;
  localparam int ENTRY_W = DATA_W + TAG_W;
  localparam int DEPTH = 3;

  logic                    read_valid;
  logic                    data_valid;
  logic [1:0]              read_bank;
  logic [1:0]              data_bank;
  logic [TAG_W-1:0]        read_tag;
  logic [TAG_W-1:0]        data_tag;
  logic                    data_row_valid;

  logic [DATA_W-1:0]       incoming_data;
  logic [ENTRY_W-1:0]      incoming;

  logic [1:0][ENTRY_W-1:0] spare;
  logic [1:0]              spare_count;
  logic                    spare_write_index;
  logic                    spare_read_index;
  logic                    spare_write;

  logic [ENTRY_W-1:0]      output_entry;
  logic [ENTRY_W-1:0]      output_next;
  logic                    output_valid;
  logic                    output_load;
  logic                    output_clk;
  logic                    pop;
  logic [2:0]              occupied;

  // Track reads in flight
  // Read data is valid only in the cycle after the SRAM's enabled edge, two
  // cycles after the issue, so every issue must already own a buffer entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= issue_bank;
    read_tag <= {issue_row, issue_half, issue_row_valid, issue_end, issue_slot};
    data_bank <= read_bank;
    data_tag <= read_tag;
  end

  // Reserve an entry for each issue
  assign pop = output_valid && match_ready;
  assign occupied = 3'(output_valid) + 3'(spare_count) + 3'(read_valid) + 3'(data_valid);
  assign issue_space = (occupied - 3'(pop)) < 3'(DEPTH);

  // Pick the read data of the bank
  // A beat without a row selects no bank, so its data is 0.
  assign data_row_valid = data_tag[SLOT_W + 1];

  always_comb begin
    incoming_data = '0;
    for (int bank = 0; bank < LANE_BANKS; bank++) begin
      if (data_row_valid && (data_bank == 2'(bank))) begin
        incoming_data = incoming_data | read_data[bank];
      end
    end
  end

  assign incoming = {incoming_data, data_tag};

  // Fill the spare entries behind the output register
  assign output_load = (!output_valid || pop) && ((spare_count != 2'd0) || data_valid);
  assign spare_write = data_valid && ((spare_count != 2'd0) || (output_valid && !pop));

  for (genvar index = 0; index < 2; index++) begin : g_spare
    logic               spare_enable;
    logic               spare_clk;
    logic [ENTRY_W-1:0] entry_q;

    assign spare_enable = spare_write && (spare_write_index == index[0]);

    dse_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_enable),
      .test_enable (scan_enable),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      entry_q <= incoming;
    end

    assign spare[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 2'd0;
      spare_write_index <= 1'b0;
      spare_read_index <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      spare_count <= spare_count + 2'(spare_write) - 2'(output_load && (spare_count != 2'd0));
      if (spare_write) begin
        spare_write_index <= !spare_write_index;
      end
      if (output_load && (spare_count != 2'd0)) begin
        spare_read_index <= !spare_read_index;
      end
      output_valid <= output_load || (output_valid && !pop);
    end
  end

  // Load the output register
  // The tag bits are cleared in reset so that the link's control outputs are
  // never unknown. The data bits need no reset.
  dse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  assign output_next = (spare_count != 2'd0) ? spare[spare_read_index] : incoming;

  always_ff @(posedge output_clk) begin
    output_entry[ENTRY_W-1:TAG_W] <= output_next[ENTRY_W-1:TAG_W];
    if (!rst_n) begin
      output_entry[TAG_W-1:0] <= '0;
    end else begin
      output_entry[TAG_W-1:0] <= output_next[TAG_W-1:0];
    end
  end

  assign match_valid = output_valid;
  assign {match_data, match_row, match_half, match_row_valid, match_end, match_slot} = output_entry;

endmodule
