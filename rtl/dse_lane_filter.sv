// Lane row filter

module dse_lane_filter
  import dse_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_enable,
  input  logic                                         write_valid,
  input  logic [SLOT_W-1:0]                            write_slot,
  input  logic [BEAT_W-1:0]                            write_beat,
  input  logic                                         write_source,
  input  logic                                         write_gen,
  input  logic [DATA_W-1:0]                            write_data,
  input  logic [1:0][NUM_PREDICATES-1:0][COLUMN_W-1:0] column,
  input  logic [1:0][NUM_PREDICATES-1:0][OP_W-1:0]     operator,
  input  logic [1:0][NUM_PREDICATES-1:0][31:0]         mask,
  input  logic [1:0][NUM_PREDICATES-1:0][31:0]         value,
  input  logic [1:0][TRUTH_WORDS*32-1:0]               truth,
  output logic [SLOTS_PER_LANE-1:0][ROWS_PER_PAGE-1:0] bitmap,
  output logic                                         done_valid,
  output logic [SLOT_W-1:0]                            done_slot
);

  localparam int P = NUM_PREDICATES;

  logic [1:0][DATA_W-1:0]  first_half;
  logic [COLUMNS-1:0][31:0] row_columns;
  logic                     second_half;

  logic                     select_valid;
  logic                     select_gen;
  logic [SLOT_W-1:0]        select_slot;
  logic [ROW_W-1:0]         select_row;
  logic [P-1:0][31:0]       selected;
  logic                     select_clk;

  logic                     compare_valid;
  logic                     compare_gen;
  logic [SLOT_W-1:0]        compare_slot;
  logic [ROW_W-1:0]         compare_row;
  logic [P-1:0]             predicate;
  logic [P-1:0]             predicate_next;

  logic                     lookup_valid;
  logic [SLOT_W-1:0]        lookup_slot;
  logic [ROW_W-1:0]         lookup_row;
  logic                     lookup_match;
  logic [TRUTH_WORDS*32-1:0] lookup_truth;

  // Hold the first beat of a row for each source
  for (genvar source = 0; source < 2; source++) begin : g_first_half
    logic              hold_enable;
    logic              hold_clk;
    logic [DATA_W-1:0] hold_q;

    assign hold_enable = write_valid && !write_beat[0] && (write_source == source[0]);

    dse_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (scan_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= write_data;
    end

    assign first_half[source] = hold_q;
  end

  // Select each predicate's column on the second beat
  assign second_half = write_valid && write_beat[0];
  assign row_columns = {write_data, first_half[write_source]};

  dse_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (second_half),
    .test_enable (scan_enable),
    .gated_clk   (select_clk)
  );

  for (genvar p = 0; p < P; p++) begin : g_select
    logic [COLUMN_W-1:0] column_index;
    logic [31:0]         selected_q;

    assign column_index = write_gen ? column[1][p] : column[0][p];

    always_ff @(posedge select_clk) begin
      selected_q <= row_columns[column_index];
    end

    assign selected[p] = selected_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= second_half;
    end
  end

  always_ff @(posedge clk) begin
    select_gen <= write_gen;
    select_slot <= write_slot;
    select_row <= write_beat[BEAT_W-1:1];
  end

  // Compare the masked columns
  for (genvar p = 0; p < P; p++) begin : g_compare
    logic [31:0]     masked;
    logic [31:0]     constant;
    logic [OP_W-1:0] test;
    logic            equal;
    logic            less;

    assign masked = selected[p] & (select_gen ? mask[1][p] : mask[0][p]);
    assign constant = select_gen ? value[1][p] : value[0][p];
    assign test = select_gen ? operator[1][p] : operator[0][p];
    assign equal = (masked == constant);
    assign less = (masked < constant);

    always_comb begin
      case (test)
        OP_EQ:   predicate_next[p] = equal;
        OP_NE:   predicate_next[p] = !equal;
        OP_LT:   predicate_next[p] = less;
        OP_LE:   predicate_next[p] = less || equal;
        OP_GT:   predicate_next[p] = !less && !equal;
        OP_GE:   predicate_next[p] = !less;
        OP_TRUE: predicate_next[p] = 1'b1;
        default: predicate_next[p] = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_gen <= select_gen;
    compare_slot <= select_slot;
    compare_row <= select_row;
    predicate <= predicate_next;
  end

  // Look up the truth table
  assign lookup_truth = compare_gen ? truth[1] : truth[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= compare_slot;
    lookup_row <= compare_row;
    lookup_match <= lookup_truth[predicate];
  end

  // Write the match bit into the slot bitmap
  // Every row of a page writes its bit, 0 or 1, so a bitmap never needs
  // clearing before its slot takes the next page.
  for (genvar slot = 0; slot < SLOTS_PER_LANE; slot++) begin : g_bitmap
    logic [ROWS_PER_PAGE-1:0] rows_q;

    always_ff @(posedge clk) begin
      if (lookup_valid && (lookup_slot == SLOT_W'(slot))) begin
        rows_q[lookup_row] <= lookup_match;
      end
    end

    assign bitmap[slot] = rows_q;
  end

  // Report the page once its last row is in the bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_slot <= '0;
    end else begin
      done_valid <= lookup_valid && (lookup_row == ROW_W'(ROWS_PER_PAGE - 1));
      done_slot <= lookup_slot;
    end
  end

endmodule
