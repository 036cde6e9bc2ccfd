// Lane emit walker

module dse_lane_emit
  import dse_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         request_valid,
  input  logic [SLOT_W-1:0]                            request_slot,
  input  logic [SLOTS_PER_LANE-1:0][ROWS_PER_PAGE-1:0] bitmap,
  input  logic                                         write_valid,
  input  logic [1:0]                                   write_bank,
  input  logic                                         issue_space,
  output logic                                         issue_valid,
  output logic [1:0]                                   issue_bank,
  output logic [ROW_W-1:0]                             issue_row,
  output logic                                         issue_half,
  output logic                                         issue_row_valid,
  output logic                                         issue_end,
  output logic [SLOT_W-1:0]                            issue_slot,
  output logic                                         read_valid,
  output logic [SRAM_ADDR_W-1:0]                       read_address
);

  logic [1:0]              pending_valid;
  logic [1:0][SLOT_W-1:0]  pending_slot;
  logic                    pop;

  logic                    started;
  logic                    fetched;
  logic [ROWS_PER_PAGE-1:0] remaining;
  logic [ROWS_PER_PAGE-1:0] remaining_rest;
  logic [ROW_W-1:0]        first_row;
  logic [ROW_W-1:0]        row;
  logic                    row_any;
  logic                    half;
  logic                    bank_busy;

  // Queue the requests in order
  // Entry 0 is the request being walked. The top keeps at most two open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 2'b00;
    end else begin
      case ({request_valid, pop})
        2'b10: begin
          if (!pending_valid[0]) begin
            pending_valid[0] <= 1'b1;
          end else begin
            pending_valid[1] <= 1'b1;
          end
        end
        2'b01: begin
          pending_valid[0] <= pending_valid[1];
          pending_valid[1] <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case ({request_valid, pop})
      2'b10: begin
        if (!pending_valid[0]) begin
          pending_slot[0] <= request_slot;
        end else begin
          pending_slot[1] <= request_slot;
        end
      end
      2'b01: begin
        pending_slot[0] <= pending_slot[1];
      end
      2'b11: begin
        if (pending_valid[1]) begin
          pending_slot[0] <= pending_slot[1];
          pending_slot[1] <= request_slot;
        end else begin
          pending_slot[0] <= request_slot;
        end
      end
      default: begin
      end
    endcase
  end

  // Find the next matching row
  always_comb begin
    first_row = '0;
    for (int index = ROWS_PER_PAGE - 1; index >= 0; index--) begin
      if (remaining[index]) begin
        first_row = ROW_W'(index);
      end
    end
  end

  assign remaining_rest = remaining & (remaining - 1'b1);

  // Issue one beat per cycle
  // A page without a matching row sends one end beat that needs no read.
  assign bank_busy = write_valid && (write_bank == pending_slot[0][SLOT_W-1:1]);
  assign issue_valid = fetched && issue_space && (!row_any || !bank_busy);
  assign issue_bank = pending_slot[0][SLOT_W-1:1];
  assign issue_row = row;
  assign issue_half = half;
  assign issue_row_valid = row_any;
  assign issue_end = !row_any || (half && (remaining == '0));
  assign issue_slot = pending_slot[0];
  assign pop = issue_valid && issue_end;

  assign read_valid = issue_valid && row_any;
  assign read_address = {pending_slot[0][0], row, half};

  // Walk the bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      fetched <= 1'b0;
    end else begin
      if (pending_valid[0] && !started) begin
        started <= 1'b1;
      end
      if (started && !fetched) begin
        fetched <= 1'b1;
      end
      if (pop) begin
        started <= 1'b0;
        fetched <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid[0] && !started) begin
      remaining <= bitmap[pending_slot[0]];
    end
    if (started && !fetched) begin
      row <= first_row;
      row_any <= (remaining != '0);
      half <= 1'b0;
      remaining <= remaining_rest;
    end
    if (issue_valid && !issue_end) begin
      if (!half) begin
        half <= 1'b1;
      end else begin
        row <= first_row;
        half <= 1'b0;
        remaining <= remaining_rest;
      end
    end
  end

endmodule
