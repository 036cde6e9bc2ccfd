// Stripe table

module dse_stripe_table
  import dse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  input  logic [STRIPE_W-1:0]       look_stripe,
  input  logic [DIE_W-1:0]          look_die,
  output logic                      hit,
  output logic [ACC_W-1:0]          hit_acc,
  output logic                      hit_failed,
  output logic                      hit_degraded,
  output logic                      hit_gen,
  output logic                      hit_last,
  output logic                      hit_miss_slot,
  output logic                      hit_miss_far,
  output logic [DIE_W-1:0]          hit_fdie,
  output logic                      hit_fdie_valid,
  output logic                      free_valid,
  output logic [ACC_W-1:0]          free_acc,

  input  logic                      update_valid,
  input  logic                      update_opens,
  input  logic                      update_counted,
  input  logic                      update_data,
  input  logic [ACC_W-1:0]          update_acc,
  input  logic [STRIPE_W-1:0]       update_stripe,
  input  logic [SEQ_W-1:0]          update_seq,
  input  logic [DIE_W-1:0]          update_die,
  input  logic [DIE_W-1:0]          update_fdie,
  input  logic                      update_fdie_valid,
  input  logic                      update_degraded,
  input  logic                      update_gen,
  output logic [SEQ_W-1:0]          update_miss_seq,

  input  logic                      started,
  input  logic [MERGE_W-1:0]        head_low,
  input  logic [SEQ_W-MERGE_W-1:0]  head_high,
  input  logic [SEQ_W-MERGE_W-1:0]  head_high_next,
  input  logic [SEQ_W-MERGE_W-1:0]  head_high_last,
  input  logic [MERGE_DEPTH-1:0]    entry_valid,

  output logic [NUM_ACC-1:0]        open,
  output logic [NUM_ACC-1:0]        entry_gen
);

  localparam int LAST_COUNT = NUM_DIES - 2;

  logic [NUM_ACC-1:0][STRIPE_W-1:0] stripe;
  logic [NUM_ACC-1:0][DIE_W-1:0]    fdie;
  logic [NUM_ACC-1:0]               fdie_valid;
  logic [NUM_ACC-1:0]               degraded;
  logic [NUM_ACC-1:0][DIE_W-1:0]    count;
  logic [NUM_ACC-1:0][SEQ_W-1:0]    miss_seq;
  logic [NUM_ACC-1:0]               miss_slot;
  logic [NUM_ACC-1:0]               miss_far;
  logic [NUM_ACC-1:0]               match;

  // Look up the open entry of a stripe
  always_comb begin
    hit_acc = '0;
    hit_failed = 1'b0;
    hit_degraded = 1'b0;
    hit_gen = 1'b0;
    hit_last = 1'b0;
    hit_miss_slot = 1'b0;
    hit_miss_far = 1'b0;
    hit_fdie = '0;
    hit_fdie_valid = 1'b0;
    for (int e = 0; e < NUM_ACC; e++) begin
      match[e] = open[e] && (stripe[e] == look_stripe);
      if (match[e]) begin
        hit_acc = hit_acc | ACC_W'(e);
        hit_failed = hit_failed | (fdie_valid[e] && (fdie[e] == look_die));
        hit_degraded = hit_degraded | degraded[e];
        hit_gen = hit_gen | entry_gen[e];
        hit_last = hit_last | (count[e] == DIE_W'(LAST_COUNT));
        hit_miss_slot = hit_miss_slot | miss_slot[e];
        hit_miss_far = hit_miss_far | miss_far[e];
        hit_fdie = hit_fdie | fdie[e];
        hit_fdie_valid = hit_fdie_valid | fdie_valid[e];
      end
    end
  end

  assign hit = |match;

  // Pick the lowest closed entry for a new stripe
  always_comb begin
    free_valid = 1'b0;
    free_acc = '0;
    for (int e = NUM_ACC - 1; e >= 0; e--) begin
      if (!open[e]) begin
        free_valid = 1'b1;
        free_acc = ACC_W'(e);
      end
    end
  end

  // Index of a die among the data dies of its stripe
  function automatic logic [DIE_W-1:0] data_index(
    input logic [DIE_W-1:0] die,
    input logic [DIE_W-1:0] parity
  );
    return die - DIE_W'(die > parity);
  endfunction

  // Find the missing page's distance from this page in the cycle after the update
  // The update inputs hold until the next page is decided, many cycles later,
  // so the sum can take a second cycle.
  logic                         miss_update;
  logic [DIE_W:0]               miss_shift;
  logic [DIE_W+2:0]             miss_low;
  logic [SEQ_W-DIE_W-2:0]       miss_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_update <= 1'b0;
    end else begin
      miss_update <= update_valid && update_counted && update_data;
    end
  end

  always_ff @(posedge clk) begin
    miss_shift <= {1'b0, data_index(update_fdie, update_stripe[DIE_W-1:0])}
                  - {1'b0, data_index(update_die, update_stripe[DIE_W-1:0])};
  end

  // Add the five low bits and step the upper bits by one at most
  assign miss_low = {2'b00, update_seq[DIE_W:0]} + {{2{miss_shift[DIE_W]}}, miss_shift};

  always_comb begin
    if (miss_low[DIE_W+2]) begin
      miss_high = update_seq[SEQ_W-1:DIE_W+1] - 1'b1;
    end else if (miss_low[DIE_W+1]) begin
      miss_high = update_seq[SEQ_W-1:DIE_W+1] + 1'b1;
    end else begin
      miss_high = update_seq[SEQ_W-1:DIE_W+1];
    end
  end

  // Open, count and close entries
  // The entry closes at its 15th page, so a later page of the same stripe
  // number opens a new one. The accumulator is not yet free, but its next
  // stripe's pages follow that 15th page on the copy bus in order.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      open <= '0;
    end else if (update_valid && update_counted) begin
      if (update_opens) begin
        open[update_acc] <= 1'b1;
      end else if (count[update_acc] == DIE_W'(LAST_COUNT)) begin
        open[update_acc] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && update_counted) begin
      if (update_opens) begin
        stripe[update_acc] <= update_stripe;
        fdie[update_acc] <= update_fdie;
        fdie_valid[update_acc] <= update_fdie_valid;
        degraded[update_acc] <= update_degraded;
        entry_gen[update_acc] <= update_gen;
        count[update_acc] <= DIE_W'(1);
      end else begin
        count[update_acc] <= count[update_acc] + DIE_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_update) begin
      miss_seq[update_acc] <= {miss_high, miss_low[DIE_W:0]};
    end
  end

  assign update_miss_seq = miss_seq[update_acc];

  // Place each entry's missing page against the merge window
  // Registered every cycle from the sampled head and table, so the last
  // survivor's decision only selects the result. A missing page that is
  // already held, or lies behind the head, takes no slot. One outside both
  // windows makes the last survivor wait.
  for (genvar e = 0; e < NUM_ACC; e++) begin : g_miss
    logic [MERGE_W-1:0]       miss_low_bits;
    logic [SEQ_W-MERGE_W-1:0] miss_high_bits;
    logic                     below_head;
    logic                     in_window;
    logic                     behind;

    assign miss_low_bits = miss_seq[e][MERGE_W-1:0];
    assign miss_high_bits = miss_seq[e][SEQ_W-1:MERGE_W];
    assign below_head = miss_low_bits < head_low;
    assign in_window = below_head ? (miss_high_bits == head_high_next) : (miss_high_bits == head_high);
    assign behind = below_head ? (miss_high_bits == head_high) : (miss_high_bits == head_high_last);

    always_ff @(posedge clk) begin
      miss_slot[e] <= !started || (in_window && !entry_valid[miss_low_bits]);
      miss_far[e] <= started && !behind && !in_window;
    end
  end

endmodule
