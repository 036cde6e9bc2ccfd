// Stripe tracker

module dse_tracker
  import dse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_enable,

  input  logic                             in_valid,
  output logic                             in_ready,
  input  logic [DATA_W-1:0]                in_data,
  input  logic [TUSER_W-1:0]               in_user,
  input  logic                             in_last,
  input  logic                             in_empty,
  input  logic                             in_stalled,

  input  logic [NUM_DIES-1:0]              failed_map,
  input  logic                             current_gen,
  input  logic                             map_change_pending,
  input  logic                             abort_request,
  output logic                             abort_done,
  output logic                             stripes_open,
  output logic [1:0]                       gen_busy,

  output logic                             mt_write,
  output logic [SEQ_W-1:0]                 mt_seq,
  output logic [LANE_W-1:0]                mt_lane,
  output logic [SLOT_W-1:0]                mt_slot,
  output logic                             mt_checked,
  output logic                             start_valid,
  output logic [SEQ_W-1:0]                 start_seq,
  input  logic [SEQ_W-1:0]                 head_seq,
  input  logic [MERGE_DEPTH-1:0]           entry_valid,
  input  logic                             slot_free_valid,
  input  logic [LANE_W-1:0]                slot_free_lane,
  input  logic [SLOT_W-1:0]                slot_free_slot,
  input  logic [NUM_LANES-1:0]             emit_busy,
  input  logic [NUM_LANES-1:0][1:0]        emit_bank,
  input  logic [NUM_LANES-1:0]             slot_done_valid,
  input  logic [NUM_LANES-1:0][SLOT_W-1:0] slot_done_slot,

  output logic                             lane_valid,
  input  logic                             lane_ready,
  output logic [LANE_W-1:0]                lane_lane,
  output logic [SLOT_W-1:0]                lane_slot,
  output logic [BEAT_W-1:0]                lane_beat,
  output logic                             lane_gen,
  output logic [DATA_W-1:0]                lane_data,

  output logic                             copy_valid,
  output logic [DATA_W-1:0]                copy_data,
  output logic [BEAT_W-1:0]                copy_beat,
  output logic [ACC_W-1:0]                 copy_acc,
  output logic                             copy_first,
  output logic                             copy_last,
  output logic [CRC_W-1:0]                 copy_crc,
  output logic                             copy_page_slotted,
  output logic [LANE_W-1:0]                copy_page_lane,
  output logic [SLOT_W-1:0]                copy_page_slot,
  output logic                             copy_rb_valid,
  output logic [LANE_W-1:0]                copy_rb_lane,
  output logic [SLOT_W-1:0]                copy_rb_slot,
  output logic                             copy_gen,
  input  logic                             copy_credit,

  input  logic                             check_valid,
  input  logic                             check_fail,
  input  logic                             check_rebuilt,

  output logic                             ev_page_accepted,
  output logic                             ev_page_dropped,
  output logic                             ev_page_rebuilt,
  output logic                             ev_crc_error,
  output logic                             ev_ingest_stall
);

  localparam int CREDIT_W = 4;

  // Beat sequencing
  logic                  expect_first;
  logic [BEAT_W-1:0]     beat_count;
  logic                  in_fire;
  logic                  first_fire;
  logic                  next_fire;
  logic                  forward;

  // Tracker register
  logic                  hold_pending;
  logic                  hold_undecided;
  logic                  hold_free;
  logic                  hold_load;
  logic                  hold_clk;
  logic [DATA_W-1:0]     hold_data;
  logic [BEAT_W-1:0]     hold_beat;
  logic [CRC_W-1:0]      hold_crc;
  logic                  hold_gen;

  // Page state, set when a page is decided
  logic                  page_discard;
  logic                  page_slotted;
  logic                  page_copy;
  logic [LANE_W-1:0]     page_lane;
  logic [SLOT_W-1:0]     page_slot;
  logic                  page_gen;
  logic [ACC_W-1:0]      page_acc;
  logic                  page_first;
  logic                  page_last;
  logic                  page_rb_valid;
  logic [LANE_W-1:0]     page_rb_lane;
  logic [SLOT_W-1:0]     page_rb_slot;

  // Classification of the page under decision
  logic                  class_active;
  logic [SEQ_W-1:0]      class_seq;
  logic [STRIPE_W-1:0]   class_stripe;
  logic [DIE_W-1:0]      class_die;
  logic                  class_parity;
  logic                  class_failed;
  logic                  class_degraded;
  logic                  class_gen;
  logic [ACC_W-1:0]      class_acc;
  logic [DIE_W-1:0]      class_fdie;
  logic                  class_fdie_valid;
  logic                  class_drop;
  logic                  class_opens;
  logic                  class_last;
  logic                  class_resent;
  logic                  class_far;
  logic                  class_slotted;
  logic                  class_missing;
  logic                  class_copy;
  logic                  class_stall;
  logic                  decide;
  logic                  below_head;
  logic                  in_window;
  logic                  behind;

  // Merge head, sampled together with the merge table
  logic [MERGE_W-1:0]      head_low;
  logic [SEQ_W-MERGE_W-1:0] head_high;
  logic [SEQ_W-MERGE_W-1:0] head_high_next;
  logic [SEQ_W-MERGE_W-1:0] head_high_last;
  logic [MERGE_DEPTH-1:0]  entry_valid_q;

  // Stripe table and slot candidates
  logic                  table_hit;
  logic [ACC_W-1:0]      table_hit_acc;
  logic                  table_failed;
  logic                  table_degraded;
  logic                  table_gen;
  logic                  table_last;
  logic                  table_miss_slot;
  logic                  table_miss_far;
  logic [DIE_W-1:0]      table_fdie;
  logic                  table_fdie_valid;
  logic                  table_free_valid;
  logic [ACC_W-1:0]      table_free_acc;
  logic [SEQ_W-1:0]      table_miss_seq;
  logic [NUM_ACC-1:0]    table_open;
  logic [NUM_ACC-1:0]    table_gen_of;
  logic                  single_ok;
  logic                  pair_ok;
  logic [LANE_W-1:0]     first_lane;
  logic [SLOT_W-1:0]     first_slot;
  logic [LANE_W-1:0]     second_lane;
  logic [SLOT_W-1:0]     second_slot;
  logic [LANE_W-1:0]     choose_page_lane;
  logic [SLOT_W-1:0]     choose_page_slot;
  logic [LANE_W-1:0]     choose_miss_lane;
  logic [SLOT_W-1:0]     choose_miss_slot;
  logic [1:0]            slot_gen_busy;

  // Decision register, which drives the table, slot and merge updates
  logic                  decision_valid;
  logic                  decision_counted;
  logic                  decision_drop;
  logic                  decision_opens;
  logic                  decision_data;
  logic                  decision_slotted;
  logic                  decision_missing;
  logic                  decision_degraded;
  logic                  decision_gen;
  logic [ACC_W-1:0]      decision_acc;
  logic [SEQ_W-1:0]      decision_seq;
  logic [STRIPE_W-1:0]   decision_stripe;
  logic [DIE_W-1:0]      decision_die;
  logic [DIE_W-1:0]      decision_fdie;
  logic                  decision_fdie_valid;
  logic [LANE_W-1:0]     decision_page_lane;
  logic [SLOT_W-1:0]     decision_page_slot;
  logic [LANE_W-1:0]     decision_miss_lane;
  logic [SLOT_W-1:0]     decision_miss_slot;

  // Merge writes, start and abort
  logic                  miss_write_pending;
  logic [SEQ_W-1:0]      miss_write_seq;
  logic [LANE_W-1:0]     miss_write_lane;
  logic [SLOT_W-1:0]     miss_write_slot;
  logic                  started;
  logic                  restart_seen;
  logic [STRIPE_W-1:0]   restart_stripe;
  logic                  start_next_stripe;
  logic                  pipeline_empty;
  logic [CREDIT_W-1:0]   credits;
  logic [CREDIT_W-1:0]   credits_kept;
  logic [CREDIT_W-1:0]   credits_used;
  logic                  credit_ok;
  logic                  copy_load;

  // Index of a die among the data dies of its stripe
  function automatic logic [DIE_W-1:0] data_index(
    input logic [DIE_W-1:0] die,
    input logic [DIE_W-1:0] parity
  );
    return die - DIE_W'(die > parity);
  endfunction

  // Accept beats from the ingest port
  // A first beat enters the tracker register even when its page must wait,
  // and is decided again there every cycle. The slot decision then loads
  // only a few control flops, and the wide enables see only the crossbar.
  assign hold_free = !hold_undecided && (!hold_pending || lane_ready);
  assign credit_ok = credits != '0;
  assign forward = !page_discard;

  always_comb begin
    if (expect_first) begin
      in_ready = hold_free;
    end else if (!forward) begin
      in_ready = !hold_undecided;
    end else begin
      in_ready = hold_free && (!page_copy || credit_ok);
    end
  end

  assign in_fire = in_valid && in_ready;
  assign first_fire = in_fire && expect_first;
  assign next_fire = in_fire && !expect_first && forward;
  assign hold_load = first_fire || next_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      beat_count <= '0;
    end else if (in_fire) begin
      expect_first <= in_last;
      beat_count <= in_last ? '0 : beat_count + BEAT_W'(1);
    end
  end

  // Classify the page from its first beat or from the waiting one
  // While a first beat waits in the tracker register, the ingest register
  // holds either that beat still or a later beat of the same page, and every
  // beat of a page carries the same tags. The classification therefore always
  // reads the ingest register, with no select on its path.
  assign class_active = hold_undecided || (in_valid && expect_first && hold_free);
  assign class_seq = in_user[TUSER_SEQ_LSB +: SEQ_W];
  assign class_stripe = in_user[TUSER_STRIPE_LSB +: STRIPE_W];
  assign class_die = in_user[TUSER_DIE_LSB +: DIE_W];

  // Sample the merge head and table together
  // Both come from one edge of the merge, so a page that the merge has just
  // sent is seen either in the table or behind the head, never as new. The
  // sample is one cycle old, which only delays a page by a cycle.
  always_ff @(posedge clk) begin
    head_low <= head_seq[MERGE_W-1:0];
    head_high <= head_seq[SEQ_W-1:MERGE_W];
    head_high_next <= head_seq[SEQ_W-1:MERGE_W] + 1'b1;
    head_high_last <= head_seq[SEQ_W-1:MERGE_W] - 1'b1;
    entry_valid_q <= entry_valid;
  end

  dse_stripe_table u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (abort_request && !abort_done && pipeline_empty),
    .look_stripe       (class_stripe),
    .look_die          (class_die),
    .hit               (table_hit),
    .hit_acc           (table_hit_acc),
    .hit_failed        (table_failed),
    .hit_degraded      (table_degraded),
    .hit_gen           (table_gen),
    .hit_last          (table_last),
    .hit_miss_slot     (table_miss_slot),
    .hit_miss_far      (table_miss_far),
    .hit_fdie          (table_fdie),
    .hit_fdie_valid    (table_fdie_valid),
    .free_valid        (table_free_valid),
    .free_acc          (table_free_acc),
    .update_valid      (decision_valid),
    .update_opens      (decision_opens),
    .update_counted    (decision_counted),
    .update_data       (decision_data),
    .update_acc        (decision_acc),
    .update_stripe     (decision_stripe),
    .update_seq        (decision_seq),
    .update_die        (decision_die),
    .update_fdie       (decision_fdie),
    .update_fdie_valid (decision_fdie_valid),
    .update_degraded   (decision_degraded),
    .update_gen        (decision_gen),
    .update_miss_seq   (table_miss_seq),
    .started           (started),
    .head_low          (head_low),
    .head_high         (head_high),
    .head_high_next    (head_high_next),
    .head_high_last    (head_high_last),
    .entry_valid       (entry_valid_q),
    .open              (table_open),
    .entry_gen         (table_gen_of)
  );

  // Take the latched failed die of an open stripe, or the map in force
  always_comb begin
    class_fdie = '0;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (failed_map[d]) begin
        class_fdie = class_fdie | DIE_W'(d);
      end
    end
    class_fdie_valid = |failed_map;
    class_parity = class_die == class_stripe[DIE_W-1:0];
    if (table_hit) begin
      class_failed = table_failed;
      class_degraded = table_degraded;
      class_gen = table_gen;
      class_acc = table_hit_acc;
      class_fdie = table_fdie;
      class_fdie_valid = table_fdie_valid;
    end else begin
      class_failed = failed_map[class_die];
      class_degraded = class_fdie_valid && !failed_map[class_stripe[DIE_W-1:0]];
      class_gen = hold_undecided ? hold_gen : current_gen;
      class_acc = table_free_acc;
    end
  end

  // Place the page against the merge window
  // The window is [head, head+63] and a resent page lies in [head-64, head-1].
  // Both are found by comparing the upper bits with the sampled head and its
  // neighbours, so no subtraction sits on the decision path. Any other
  // sequence number waits, which traffic that keeps the ordering contract
  // never meets.
  assign below_head = class_seq[MERGE_W-1:0] < head_low;
  assign in_window = below_head ? (class_seq[SEQ_W-1:MERGE_W] == head_high_next)
                                : (class_seq[SEQ_W-1:MERGE_W] == head_high);
  assign behind = below_head ? (class_seq[SEQ_W-1:MERGE_W] == head_high)
                             : (class_seq[SEQ_W-1:MERGE_W] == head_high_last);

  // Decide what the page takes
  // A data page already held in a slot, or already sent, is a resend after an
  // abort. It feeds only the rebuild partition.
  always_comb begin
    class_drop = class_failed || (class_parity && !class_degraded);
    class_opens = !class_drop && !table_hit;
    class_last = table_hit && table_last;
    class_resent = started && !class_parity && (behind || (in_window && entry_valid_q[class_seq[MERGE_W-1:0]]));
    class_far = started && !class_parity && !behind && !in_window;
    class_slotted = !class_drop && !class_parity && !class_resent;
    class_missing = !class_drop && class_degraded && class_last && table_miss_slot;
    class_copy = !class_drop && class_degraded;
    class_stall = (class_slotted && class_missing && !pair_ok)
                  || ((class_slotted || class_missing) && !single_ok)
                  || (class_opens && (!table_free_valid || map_change_pending))
                  || (class_slotted && class_far)
                  || (class_missing && table_miss_far)
                  || (class_copy && !credit_ok);
  end

  assign decide = class_active && !class_stall;

  // Give the page the first candidate, and its missing page the second
  always_comb begin
    choose_page_lane = first_lane;
    choose_page_slot = first_slot;
    choose_miss_lane = first_lane;
    choose_miss_slot = first_slot;
    if (class_slotted) begin
      choose_miss_lane = second_lane;
      choose_miss_slot = second_slot;
    end
  end

  // Tracker register control
  assign copy_load = (decide && class_copy) || (next_fire && page_copy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_pending <= 1'b0;
      hold_undecided <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      if (first_fire) begin
        hold_undecided <= !decide;
      end else if (decide) begin
        hold_undecided <= 1'b0;
      end
      if (decide) begin
        hold_pending <= class_slotted;
      end else if (next_fire) begin
        hold_pending <= page_slotted;
      end else if (lane_ready || first_fire) begin
        hold_pending <= 1'b0;
      end
      copy_valid <= copy_load;
    end
  end

  // Load the beat into the gated tracker register
  dse_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
    hold_beat <= beat_count;
  end

  // Keep the generation in force when the first beat was taken
  // A page that waits opens its stripe with this generation, not with one
  // committed during the wait.
  always_ff @(posedge clk) begin
    if (first_fire) begin
      hold_crc <= in_user[TUSER_CRC_LSB +: CRC_W];
      hold_gen <= current_gen;
    end
  end

  // Page state for the beats after the first
  // It is loaded at every classification, also one that waits, so the late
  // decision does not enable these flops. A waiting page lets no beat through
  // and is classified again before any of them is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_discard <= 1'b1;
      page_slotted <= 1'b0;
      page_copy <= 1'b0;
    end else if (class_active) begin
      page_discard <= !class_slotted && !class_copy;
      page_slotted <= class_slotted;
      page_copy <= class_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (class_active) begin
      page_lane <= choose_page_lane;
      page_slot <= choose_page_slot;
      page_gen <= class_gen;
      page_acc <= class_acc;
      page_first <= class_opens;
      page_last <= class_last;
      page_rb_valid <= class_missing;
      page_rb_lane <= choose_miss_lane;
      page_rb_slot <= choose_miss_slot;
    end
  end

  // Drive the crossbar and copy buses from the tracker register
  assign lane_valid = hold_pending;
  assign lane_lane = page_lane;
  assign lane_slot = page_slot;
  assign lane_beat = hold_beat;
  assign lane_gen = page_gen;
  assign lane_data = hold_data;

  assign copy_data = hold_data;
  assign copy_beat = hold_beat;
  assign copy_acc = page_acc;
  assign copy_first = page_first;
  assign copy_last = page_last;
  assign copy_crc = hold_crc;
  assign copy_page_slotted = page_slotted;
  assign copy_page_lane = page_lane;
  assign copy_page_slot = page_slot;
  assign copy_rb_valid = page_rb_valid;
  assign copy_rb_lane = page_rb_lane;
  assign copy_rb_slot = page_rb_slot;
  assign copy_gen = page_gen;

  // Count rebuild credits
  // Both sums are formed ahead of the late copy decision, which only selects.
  assign credits_kept = credits + CREDIT_W'(copy_credit);
  assign credits_used = credits_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(COPY_CREDITS);
    end else begin
      credits <= copy_load ? credits_used : credits_kept;
    end
  end

  // Register the decision for the table, slot and merge updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (class_active) begin
      decision_counted <= !class_drop;
      decision_drop <= class_drop;
      decision_opens <= class_opens;
      decision_data <= !class_parity;
      decision_slotted <= class_slotted;
      decision_missing <= class_missing;
      decision_degraded <= class_degraded;
      decision_gen <= class_gen;
      decision_acc <= class_acc;
      decision_seq <= class_seq;
      decision_stripe <= class_stripe;
      decision_die <= class_die;
      decision_fdie <= class_fdie;
      decision_fdie_valid <= class_fdie_valid;
      decision_page_lane <= choose_page_lane;
      decision_page_slot <= choose_page_slot;
      decision_miss_lane <= choose_miss_lane;
      decision_miss_slot <= choose_miss_slot;
    end
  end

  dse_slot_allocator u_slots (
    .clk         (clk),
    .rst_n       (rst_n),
    .page_take   (decision_valid && decision_slotted),
    .page_lane   (decision_page_lane),
    .page_slot   (decision_page_slot),
    .miss_take   (decision_valid && decision_missing),
    .miss_lane   (decision_miss_lane),
    .miss_slot   (decision_miss_slot),
    .take_gen    (decision_gen),
    .decided     (decision_valid),
    .free_valid  (slot_free_valid),
    .free_lane   (slot_free_lane),
    .free_slot   (slot_free_slot),
    .done_valid  (slot_done_valid),
    .done_slot   (slot_done_slot),
    .emit_busy   (emit_busy),
    .emit_bank   (emit_bank),
    .single_ok   (single_ok),
    .pair_ok     (pair_ok),
    .first_lane  (first_lane),
    .first_slot  (first_slot),
    .second_lane (second_lane),
    .second_slot (second_slot),
    .gen_busy    (slot_gen_busy)
  );

  // Write the merge table, the page first and its missing page after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_write <= 1'b0;
      miss_write_pending <= 1'b0;
    end else begin
      mt_write <= (decision_valid && (decision_slotted || decision_missing)) || miss_write_pending;
      miss_write_pending <= decision_valid && decision_slotted && decision_missing;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_write_pending) begin
      mt_seq <= miss_write_seq;
      mt_lane <= miss_write_lane;
      mt_slot <= miss_write_slot;
      mt_checked <= 1'b1;
    end else if (decision_slotted) begin
      mt_seq <= decision_seq;
      mt_lane <= decision_page_lane;
      mt_slot <= decision_page_slot;
      mt_checked <= decision_degraded;
    end else begin
      mt_seq <= table_miss_seq;
      mt_lane <= decision_miss_lane;
      mt_slot <= decision_miss_slot;
      mt_checked <= 1'b1;
    end
    miss_write_seq <= table_miss_seq;
    miss_write_lane <= decision_miss_lane;
    miss_write_slot <= decision_miss_slot;
  end

  // Note the stripe of the first page after reset
  // It may be a parity page or a dropped page, which carry no usable
  // sequence number, so the merge start waits for the first data page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
    end else if (decision_valid) begin
      restart_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid && !restart_seen) begin
      restart_stripe <= decision_stripe;
    end
  end

  // Start the merge at the restart stripe's base
  // A first data page from the next stripe gives its own base less one
  // stripe of data pages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      start_valid <= decision_valid && decision_counted && decision_data && !started;
      if (decision_valid && decision_counted && decision_data) begin
        started <= 1'b1;
      end
    end
  end

  assign start_next_stripe = restart_seen && decision_stripe != restart_stripe;

  always_ff @(posedge clk) begin
    start_seq <= decision_seq - SEQ_W'(data_index(decision_die, decision_stripe[DIE_W-1:0]))
                 - (start_next_stripe ? SEQ_W'(NUM_DIES - 1) : SEQ_W'(0));
  end

  // Discard the open stripes once nothing is left in the pipeline
  assign pipeline_empty = in_empty && expect_first && !hold_undecided && !hold_pending
                          && !copy_valid && !decision_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_done <= 1'b0;
    end else if (!abort_request) begin
      abort_done <= 1'b0;
    end else if (pipeline_empty) begin
      abort_done <= 1'b1;
    end
  end

  // Report open stripes and generations still in use
  assign stripes_open = |table_open || (decision_valid && decision_opens);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_busy <= '0;
    end else begin
      gen_busy[0] <= |(table_open & ~table_gen_of) || slot_gen_busy[0]
                     || (hold_undecided && !hold_gen) || (decision_valid && decision_opens && !decision_gen);
      gen_busy[1] <= |(table_open & table_gen_of) || slot_gen_busy[1]
                     || (hold_undecided && hold_gen) || (decision_valid && decision_opens && decision_gen);
    end
  end

  // Register the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_page_accepted <= 1'b0;
      ev_page_dropped <= 1'b0;
      ev_page_rebuilt <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_ingest_stall <= 1'b0;
    end else begin
      ev_page_accepted <= decision_valid;
      ev_page_dropped <= decision_valid && decision_drop;
      ev_page_rebuilt <= check_valid && check_rebuilt;
      ev_crc_error <= check_valid && check_fail;
      ev_ingest_stall <= in_stalled;
    end
  end

endmodule
