// In-order merge

module dse_merge
  import dse_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_enable,

  input  logic                                    mt_write,
  input  logic [SEQ_W-1:0]                        mt_seq,
  input  logic [LANE_W-1:0]                       mt_lane,
  input  logic [SLOT_W-1:0]                       mt_slot,
  input  logic                                    mt_checked,
  input  logic                                    start_valid,
  input  logic [SEQ_W-1:0]                        start_seq,
  output logic [SEQ_W-1:0]                        head_seq,
  output logic [MERGE_DEPTH-1:0]                  entry_valid,

  input  logic [NUM_LANES-1:0]                    slot_done_valid,
  input  logic [NUM_LANES-1:0][SLOT_W-1:0]        slot_done_slot,

  input  logic                                    check_valid,
  input  logic                                    check_slotted,
  input  logic [LANE_W-1:0]                       check_lane,
  input  logic [SLOT_W-1:0]                       check_slot,
  input  logic                                    check_fail,
  input  logic                                    check_rebuilt,
  input  logic [CRC_W-1:0]                        check_expected,
  input  logic [CRC_W-1:0]                        check_computed,

  output logic [NUM_LANES-1:0]                    emit_valid,
  output logic [NUM_LANES-1:0][SLOT_W-1:0]        emit_slot,

  input  logic [NUM_LANES-1:0]                    match_valid,
  output logic [NUM_LANES-1:0]                    match_ready,
  input  logic [NUM_LANES-1:0][DATA_W-1:0]        match_data,
  input  logic [NUM_LANES-1:0][ROW_W-1:0]         match_row,
  input  logic [NUM_LANES-1:0]                    match_half,
  input  logic [NUM_LANES-1:0]                    match_row_valid,
  input  logic [NUM_LANES-1:0]                    match_end,
  input  logic [NUM_LANES-1:0][SLOT_W-1:0]        match_slot,

  output logic                                    result_valid,
  input  logic                                    result_ready,
  output logic [DATA_W-1:0]                       result_data,
  output logic [RESULT_USER_W-1:0]                result_user,
  output logic                                    result_last,

  output logic                                    slot_free_valid,
  output logic [LANE_W-1:0]                       slot_free_lane,
  output logic [SLOT_W-1:0]                       slot_free_slot,

  output logic [NUM_LANES-1:0]                    emit_busy,
  output logic [NUM_LANES-1:0][1:0]               emit_bank,

  output logic                                    ev_row_sent,
  output logic                                    ev_status_sent,
  output logic [SEQ_W-1:0]                        ev_status_seq
);

  // Sizes
  localparam int SLOTS = NUM_LANES * SLOTS_PER_LANE;
  localparam int LANE_OPEN_MAX = 2;
  localparam int OPEN_DEPTH = LANE_OPEN_MAX * NUM_LANES;
  localparam int OUT_W = DATA_W + RESULT_USER_W + 1;
  localparam int ENTRY_W = SLOT_W + LANE_W + 1;
  localparam int RECORDS = 4;
  localparam int RECORD_W = 2 * CRC_W + 1;
  localparam int STATUS_W = RECORD_W + 1;
  localparam int USER_HALF = 22;
  localparam int USER_STATUS = 23;

  function automatic logic [SLOTS-1:0] slot_onehot(
    input logic [LANE_W-1:0] lane,
    input logic [SLOT_W-1:0] slot
  );
    logic [SLOTS-1:0] onehot;
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int s = 0; s < SLOTS_PER_LANE; s++) begin
        onehot[l*SLOTS_PER_LANE+s] = (lane == LANE_W'(l)) && (slot == SLOT_W'(s));
      end
    end
    return onehot;
  endfunction

  function automatic logic [NUM_LANES-1:0] lane_onehot(
    input logic [LANE_W-1:0] lane
  );
    logic [NUM_LANES-1:0] onehot;
    for (int l = 0; l < NUM_LANES; l++) begin
      onehot[l] = lane == LANE_W'(l);
    end
    return onehot;
  endfunction

  logic                          started;
  logic                          start_take;
  logic                          issue;
  logic                          take;
  logic                          end_take;
  logic                          status_wait;
  logic                          status_load;
  logic                          page_done;

  assign start_take = start_valid && !started;

  // Write and clear the merge table
  logic [ENTRY_W-1:0]            entry_word [MERGE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      if (page_done) begin
        entry_valid[head_seq[MERGE_W-1:0]] <= 1'b0;
      end
      if (mt_write) begin
        entry_valid[mt_seq[MERGE_W-1:0]] <= 1'b1;
      end
    end
  end

  // Gate the clock of each entry, so that its flops need no hold multiplexer
  for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_entry
    logic               entry_write;
    logic               entry_clk;
    logic [ENTRY_W-1:0] word_q;

    assign entry_write = mt_write && (mt_seq[MERGE_W-1:0] == MERGE_W'(e));

    dse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {mt_checked, mt_lane, mt_slot};
    end

    assign entry_word[e] = word_q;
  end

  // Slot state
  logic [SLOTS-1:0]              slot_complete;
  logic [SLOTS-1:0]              slot_arrived;
  logic [SLOTS-1:0]              slot_fail;
  logic [SLOTS-1:0]              check_onehot;
  logic [SLOTS-1:0]              done_onehot;
  logic [SLOTS-1:0]              head_onehot;

  assign check_onehot = (check_valid && check_slotted) ? slot_onehot(check_lane, check_slot) : '0;

  always_comb begin
    done_onehot = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (slot_done_valid[l]) begin
        done_onehot = done_onehot | slot_onehot(LANE_W'(l), slot_done_slot[l]);
      end
    end
  end

  // Set slot state on events and clear it when the slot is freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_complete <= '0;
      slot_arrived <= '0;
      slot_fail <= '0;
    end else begin
      slot_complete <= (slot_complete & ~(page_done ? head_onehot : '0)) | done_onehot;
      slot_arrived <= (slot_arrived & ~(page_done ? head_onehot : '0)) | check_onehot;
      slot_fail <= (slot_fail & ~(page_done ? head_onehot : '0)) | (check_fail ? check_onehot : '0);
    end
  end

  // Advance the request pointer
  logic [MERGE_W-1:0]            request_index;
  logic [MERGE_W-1:0]            request_next_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_index <= '0;
      request_next_index <= MERGE_W'(1);
    end else if (start_take) begin
      request_index <= start_seq[MERGE_W-1:0];
      request_next_index <= start_seq[MERGE_W-1:0] + MERGE_W'(1);
    end else if (issue) begin
      request_index <= request_next_index;
      request_next_index <= request_next_index + MERGE_W'(1);
    end
  end

  // Look up both the request entry and the one after it
  // The two indices differ only by one, so one of them is even and the other
  // odd, and each reads a 32-entry half of the table.
  logic [ENTRY_W-1:0]            even_word [MERGE_DEPTH/2];
  logic [ENTRY_W-1:0]            odd_word [MERGE_DEPTH/2];
  logic [MERGE_W-2:0]            even_index;
  logic [MERGE_W-2:0]            odd_index;
  logic                          pick_even;
  logic                          pick_valid;
  logic [ENTRY_W-1:0]            pick_word;
  logic [LANE_W-1:0]             pick_lane;
  logic [SLOT_W-1:0]             pick_slot;

  for (genvar k = 0; k < MERGE_DEPTH / 2; k++) begin : g_half
    assign even_word[k] = entry_word[2*k];
    assign odd_word[k] = entry_word[2*k+1];
  end

  assign even_index = request_index[0] ? request_next_index[MERGE_W-1:1] : request_index[MERGE_W-1:1];
  assign odd_index = request_index[0] ? request_index[MERGE_W-1:1] : request_next_index[MERGE_W-1:1];

  // Pick the entry after the request when it is issued
  assign pick_even = issue == request_index[0];
  assign pick_valid = issue ? entry_valid[request_next_index] : entry_valid[request_index];
  assign pick_word = pick_even ? even_word[even_index] : odd_word[odd_index];
  assign pick_lane = pick_word[SLOT_W +: LANE_W];
  assign pick_slot = pick_word[SLOT_W-1:0];

  // Request candidate
  logic [SLOTS-1:0]              cand_onehot;
  logic [NUM_LANES-1:0]          cand_lane_onehot;
  logic [LANE_W-1:0]             cand_lane;
  logic [SLOT_W-1:0]             cand_slot;
  logic                          cand_checked;

  // Refresh the candidate every cycle, because its entry can be written after it was read
  always_ff @(posedge clk) begin
    if (!rst_n || !started || !pick_valid) begin
      cand_onehot <= '0;
      cand_lane_onehot <= '0;
    end else begin
      cand_onehot <= slot_onehot(pick_lane, pick_slot);
      cand_lane_onehot <= lane_onehot(pick_lane);
    end
  end

  always_ff @(posedge clk) begin
    cand_lane <= pick_lane;
    cand_slot <= pick_slot;
    cand_checked <= pick_word[ENTRY_W-1];
  end

  // Open requests per lane
  logic [NUM_LANES-1:0][1:0]     lane_count;
  logic [NUM_LANES-1:0][SLOT_W-1:0] lane_first_slot;
  logic [NUM_LANES-1:0][SLOT_W-1:0] lane_second_slot;
  logic [NUM_LANES-1:0]          lane_room;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_room[l] = lane_count[l] < 2'(LANE_OPEN_MAX);
    end
  end

  // Open pages in sequence order, oldest first
  logic [OPEN_DEPTH-1:0]         open_valid;
  logic [LANE_W-1:0]             open_lane [OPEN_DEPTH];
  logic [SLOT_W-1:0]             open_slot [OPEN_DEPTH];
  logic [OPEN_DEPTH-1:0]         open_fail;

  // Decide whether the candidate can be requested
  logic                          cand_complete;
  logic                          cand_arrived;
  logic                          cand_fail;

  assign cand_complete = |(cand_onehot & slot_complete);
  assign cand_arrived = |(cand_onehot & slot_arrived);
  assign cand_fail = |(cand_onehot & slot_fail);
  assign issue = cand_complete && (!cand_checked || cand_arrived)
               && |(cand_lane_onehot & lane_room) && !open_valid[OPEN_DEPTH-1];

  // Send the emit request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= '0;
      emit_slot <= '0;
    end else begin
      emit_valid <= issue ? cand_lane_onehot : '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (issue && cand_lane_onehot[l]) begin
          emit_slot[l] <= cand_slot;
        end
      end
    end
  end

  // Shift the open queue on page end and append on request
  logic [OPEN_DEPTH-1:0]         shift_valid;
  logic [LANE_W-1:0]             shift_lane [OPEN_DEPTH];
  logic [SLOT_W-1:0]             shift_slot [OPEN_DEPTH];
  logic [OPEN_DEPTH-1:0]         shift_fail;

  always_comb begin
    for (int i = 0; i < OPEN_DEPTH; i++) begin
      if (page_done && i < OPEN_DEPTH - 1) begin
        shift_valid[i] = open_valid[i+1];
        shift_lane[i] = open_lane[i+1];
        shift_slot[i] = open_slot[i+1];
        shift_fail[i] = open_fail[i+1];
      end else if (page_done) begin
        shift_valid[i] = 1'b0;
        shift_lane[i] = open_lane[i];
        shift_slot[i] = open_slot[i];
        shift_fail[i] = open_fail[i];
      end else begin
        shift_valid[i] = open_valid[i];
        shift_lane[i] = open_lane[i];
        shift_slot[i] = open_slot[i];
        shift_fail[i] = open_fail[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OPEN_DEPTH; i++) begin
      if (issue && !shift_valid[i] && (i == 0 || shift_valid[i-1])) begin
        open_lane[i] <= cand_lane;
        open_slot[i] <= cand_slot;
        open_fail[i] <= cand_fail;
      end else begin
        open_lane[i] <= shift_lane[i];
        open_slot[i] <= shift_slot[i];
        open_fail[i] <= shift_fail[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
    end else begin
      for (int i = 0; i < OPEN_DEPTH; i++) begin
        open_valid[i] <= shift_valid[i] || (issue && (i == 0 || shift_valid[i-1]));
      end
    end
  end

  // Forward from the head page's lane only
  logic [NUM_LANES-1:0]          head_lane_onehot;
  logic [NUM_LANES-1:0]          forward_select;
  logic [STATUS_W-1:0]           head_status;
  logic                          output_ready;

  assign head_lane_onehot = open_valid[0] ? lane_onehot(open_lane[0]) : '0;
  assign head_onehot = open_valid[0] ? slot_onehot(open_lane[0], open_slot[0]) : '0;

  // Register the head lane's select, in copies, a cycle ahead
  // The select, status_wait ? 0 : head_lane_onehot, reaches the four lanes'
  // AND-OR terms of each of the 256 data bits and the status multiplexer.
  // Decoded from open_lane[0] and status_wait it took 205 ps of buffer tree
  // at SS, and the beat's paths into the result stage missed setup by
  // 19.5 ps (run 23's sign-off report). Each copy is loaded with the select
  // that the head registers will give at the next edge, and drives one
  // group of SELECT_BITS data bits; copies of status_wait serve the groups
  // that hold status bits. An assertion below checks that every copy
  // equals the decoded select. The keep attribute on the procedure stops
  // synthesis from merging the copies' flops, which share their inputs; on
  // the variables alone it kept only the names, and the trial netlist of
  // run 25 had one flop per select bit with buffers for the copies.
  localparam int SELECT_COPIES = 8;
  localparam int SELECT_BITS = DATA_W / SELECT_COPIES;
  localparam int STATUS_COPIES = (STATUS_W + SELECT_BITS - 1) / SELECT_BITS;

  logic                          head_valid_next;
  logic [LANE_W-1:0]             head_lane_next;
  logic                          status_wait_next;
  logic [NUM_LANES-1:0]          select_next;
  (* keep *) logic [SELECT_COPIES-1:0][NUM_LANES-1:0] select_copy;
  (* keep *) logic [STATUS_COPIES-1:0] status_copy;

  assign head_valid_next = shift_valid[0] || issue;
  assign head_lane_next = (issue && !shift_valid[0]) ? cand_lane : shift_lane[0];
  assign select_next = (status_wait_next || !head_valid_next) ? '0 : lane_onehot(head_lane_next);

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_copy <= '0;
      status_copy <= '0;
    end else begin
      for (int k = 0; k < SELECT_COPIES; k++) begin
        select_copy[k] <= select_next;
      end
      for (int k = 0; k < STATUS_COPIES; k++) begin
        status_copy[k] <= status_wait_next;
      end
    end
  end

  assign forward_select = select_copy[0];
  assign match_ready = output_ready ? forward_select : '0;

  // Keep the check values of failed pages in a small pool of records
  // A failed page that finds every record in use keeps only its slot_fail bit,
  // and its status beat then reports the values as lost.
  logic                          record_write;
  logic [RECORDS-1:0]            record_valid;
  logic [RECORDS-1:0]            record_take;
  logic [RECORDS-1:0]            record_hit;
  logic [RECORD_W-1:0]           record_status [RECORDS];

  assign record_write = check_valid && check_slotted && check_fail;
  assign record_take = record_write ? (~record_valid & (record_valid + RECORDS'(1))) : '0;

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic                record_clk;
    logic [LANE_W-1:0]   lane_q;
    logic [SLOT_W-1:0]   slot_q;
    logic [RECORD_W-1:0] values_q;

    dse_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_take[r]),
      .test_enable (scan_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      lane_q <= check_lane;
      slot_q <= check_slot;
      values_q <= {check_rebuilt, check_computed, check_expected};
    end

    assign record_hit[r] = record_valid[r] && open_valid[0] && (lane_q == open_lane[0]) && (slot_q == open_slot[0]);
    assign record_status[r] = record_hit[r] ? values_q : '0;
  end

  // Free a record with its page's status beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= (record_valid & ~(status_load ? record_hit : '0)) | record_take;
    end
  end

  // Register the head page's check values one cycle ahead of its status beat
  logic [RECORD_W-1:0]           head_values;
  logic [STATUS_W-1:0]           head_status_next;

  always_comb begin
    head_values = '0;
    for (int r = 0; r < RECORDS; r++) begin
      head_values = head_values | record_status[r];
    end
  end

  assign head_status_next = {!(|record_hit), head_values};

  always_ff @(posedge clk) begin
    head_status <= head_status_next;
  end

  // Select the head lane's link beat
  logic                          beat_valid;
  logic [DATA_W-1:0]             beat_data;
  logic [ROW_W-1:0]              beat_row;
  logic                          beat_half;
  logic                          beat_row_valid;
  logic                          beat_end;

  // Each data bit takes its group's copy of the select; the indices are
  // constants of the generate loops, which every simulator of the project's
  // checks elaborates (Icarus rejects a loop variable here).
  logic [DATA_W-1:0][NUM_LANES-1:0] beat_lane_data;

  for (genvar b = 0; b < DATA_W; b++) begin : g_beat_bit
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_beat_lane
      assign beat_lane_data[b][l] = select_copy[b / SELECT_BITS][l] && match_data[l][b];
    end
    assign beat_data[b] = |beat_lane_data[b];
  end

  always_comb begin
    beat_row = '0;
    beat_half = 1'b0;
    beat_row_valid = 1'b0;
    beat_end = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      beat_row = beat_row | (forward_select[l] ? match_row[l] : '0);
      beat_half = beat_half | (forward_select[l] && match_half[l]);
      beat_row_valid = beat_row_valid | (forward_select[l] && match_row_valid[l]);
      beat_end = beat_end | (forward_select[l] && match_end[l]);
    end
  end

  assign beat_valid = |(match_valid & forward_select);
  assign take = beat_valid && output_ready;
  assign end_take = take && beat_end;
  assign status_load = status_wait && output_ready;
  assign page_done = (end_take && !open_fail[0]) || status_load;

  // Hold the page open for its status beat after a failed check
  always_comb begin
    if (!rst_n) begin
      status_wait_next = 1'b0;
    end else if (end_take && open_fail[0]) begin
      status_wait_next = 1'b1;
    end else if (status_load) begin
      status_wait_next = 1'b0;
    end else begin
      status_wait_next = status_wait;
    end
  end

  always_ff @(posedge clk) begin
    status_wait <= status_wait_next;
  end

  // Track open requests per lane, closed by the end beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count <= '0;
      lane_first_slot <= '0;
      lane_second_slot <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (issue && cand_lane_onehot[l] && !(end_take && head_lane_onehot[l])) begin
          lane_count[l] <= lane_count[l] + 2'd1;
          if (lane_count[l] == 2'd0) begin
            lane_first_slot[l] <= cand_slot;
          end else begin
            lane_second_slot[l] <= cand_slot;
          end
        end else if (end_take && head_lane_onehot[l] && !(issue && cand_lane_onehot[l])) begin
          lane_count[l] <= lane_count[l] - 2'd1;
          lane_first_slot[l] <= lane_second_slot[l];
        end else if (issue && cand_lane_onehot[l]) begin
          if (lane_count[l] == 2'd1) begin
            lane_first_slot[l] <= cand_slot;
          end else begin
            lane_first_slot[l] <= lane_second_slot[l];
            lane_second_slot[l] <= cand_slot;
          end
        end
      end
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_bank
    assign emit_busy[l] = lane_count[l] != 2'd0;
    assign emit_bank[l] = emit_busy[l] ? lane_first_slot[l][SLOT_W-1:1] : 2'd0;
  end

  // Start and advance the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      head_seq <= '0;
    end else if (start_take) begin
      started <= 1'b1;
      head_seq <= start_seq;
    end else if (page_done) begin
      head_seq <= head_seq + SEQ_W'(1);
    end
  end

  // Free the slot at the page's end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_valid <= 1'b0;
      slot_free_lane <= '0;
      slot_free_slot <= '0;
    end else begin
      slot_free_valid <= page_done;
      if (page_done) begin
        slot_free_lane <= open_lane[0];
        slot_free_slot <= open_slot[0];
      end
    end
  end

  // Build the output beat
  logic                          output_valid;
  logic [OUT_W-1:0]              output_beat;
  logic [RESULT_USER_W-1:0]      output_user;
  logic                          output_last;

  assign output_valid = (take && beat_row_valid) || status_load;
  assign output_last = status_wait || (take && beat_end && !open_fail[0]);
  assign output_user = status_wait ? {1'b1, 1'b0, {ROW_W{1'b0}}, head_seq}
                                   : {1'b0, take && beat_half, take ? beat_row : {ROW_W{1'b0}}, head_seq};
  // While the status beat waits, every select copy is low and beat_data is
  // zero, so the status values need only an OR into the low data bits.
  logic [DATA_W-1:0]             output_data;

  always_comb begin
    output_data = beat_data;
    for (int b = 0; b < STATUS_W; b++) begin
      output_data[b] = beat_data[b] | (status_copy[b / SELECT_BITS] && head_status[b]);
    end
  end

  assign output_beat = {output_last, output_user, output_data};

  // Result stage of two entries, read and written in turn
  // result_ready reaches only the read pointer and the two valid flags,
  // which sit beside its pin, so the 445 ps that the port leaves it no
  // longer has to reach the 281 flops of a beat (run 16: -57.2 ps at SS).
  // The outputs come from the entry under the read pointer through one
  // multiplexer, and a beat is offered until it is taken, as AXI4-Stream
  // requires.
  logic [1:0]                    result_entry_valid;
  logic                          result_read;
  logic                          result_write;
  logic [1:0][OUT_W-1:0]         result_beat;
  logic                          result_sent;

  assign result_sent = result_entry_valid[result_read] && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_entry_valid <= 2'b00;
      result_read <= 1'b0;
      result_write <= 1'b0;
    end else begin
      if (output_valid && output_ready) begin
        result_entry_valid[result_write] <= 1'b1;
        result_write <= !result_write;
      end
      if (result_sent) begin
        result_entry_valid[result_read] <= 1'b0;
        result_read <= !result_read;
      end
    end
  end

  // Keep a copy of the stage's pointers and flags beside the merge
  // The stage sits at the south-edge pins, 200 um from the merge, and its
  // flags feed the match links' ready and the stations' clock gates. Read
  // from the stage, they missed setup by 64.7 ps at SS (run 18 at global
  // route). The copy takes the same inputs, so it always equals the stage,
  // and the keep attribute stops synthesis from merging the two.
  (* keep *) logic [1:0]         ready_entry_valid;
  (* keep *) logic               ready_read;
  (* keep *) logic               ready_write;
  logic                          ready_sent;

  assign ready_sent = ready_entry_valid[ready_read] && result_ready;
  assign output_ready = !ready_entry_valid[ready_write];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_entry_valid <= 2'b00;
      ready_read <= 1'b0;
      ready_write <= 1'b0;
    end else begin
      if (output_valid && output_ready) begin
        ready_entry_valid[ready_write] <= 1'b1;
        ready_write <= !ready_write;
      end
      if (ready_sent) begin
        ready_entry_valid[ready_read] <= 1'b0;
        ready_read <= !ready_read;
      end
    end
  end

  // Load an empty entry without looking at output_valid, to keep the far link's valid off its enable
  // The data bits sit on a gated clock, so they need no hold multiplexer.
  // The user and last bits are reset, so the outputs are never unknown.
  logic [1:0]                    result_load;
  logic [1:0]                    result_clk;

  for (genvar e = 0; e < 2; e++) begin : g_result_entry
    assign result_load[e] = !result_entry_valid[e] && result_write == e;

    dse_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_load[e]),
      .test_enable (scan_enable),
      .gated_clk   (result_clk[e])
    );

    always_ff @(posedge result_clk[e]) begin
      result_beat[e][DATA_W-1:0] <= output_beat[DATA_W-1:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_beat[e][OUT_W-1:DATA_W] <= '0;
      end else if (result_load[e]) begin
        result_beat[e][OUT_W-1:DATA_W] <= output_beat[OUT_W-1:DATA_W];
      end
    end
  end

  // Each entry is chosen by a plain two-way multiplexer on its constant
  // index, which every simulator of the project's checks elaborates; a
  // variable index followed by a part select does not compile in Icarus.
  logic [OUT_W-1:0]              read_beat;

  assign read_beat = result_read ? result_beat[1] : result_beat[0];
  assign result_valid = result_entry_valid[result_read];
  assign result_data = read_beat[DATA_W-1:0];
  assign result_user = read_beat[DATA_W+:RESULT_USER_W];
  assign result_last = read_beat[OUT_W-1];

  // Count sent rows and status beats a cycle after the transfer
  // The sent entry keeps its beat for that cycle, since an emptied entry is
  // loaded at the next edge at the earliest.
  logic                          sent_last_cycle;
  logic                          sent_entry;
  logic [RESULT_USER_W-1:0]      sent_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_last_cycle <= 1'b0;
    end else begin
      sent_last_cycle <= result_sent;
    end
  end

  always_ff @(posedge clk) begin
    sent_entry <= result_read;
  end

  logic [OUT_W-1:0]              sent_beat;

  assign sent_beat = sent_entry ? result_beat[1] : result_beat[0];
  assign sent_user = sent_beat[DATA_W+:RESULT_USER_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_row_sent <= 1'b0;
      ev_status_sent <= 1'b0;
      ev_status_seq <= '0;
    end else begin
      ev_row_sent <= sent_last_cycle && sent_user[USER_HALF] && !sent_user[USER_STATUS];
      ev_status_sent <= sent_last_cycle && sent_user[USER_STATUS];
      if (sent_last_cycle && sent_user[USER_STATUS]) begin
        ev_status_seq <= sent_user[SEQ_W-1:0];
      end
    end
  end

  // Check link beats and table writes once a reset has been seen
  // From a random start state the reset copy can read high for the first
  // cycles, before the synchronized reset arrives. The flag feeds only the
  // assertions, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (ready_entry_valid == result_entry_valid && ready_read == result_read && ready_write == result_write);
      for (int k = 0; k < SELECT_COPIES; k++) begin
        assert (select_copy[k] == (status_wait ? '0 : head_lane_onehot));
      end
      for (int k = 0; k < STATUS_COPIES; k++) begin
        assert (status_copy[k] == status_wait);
      end
    end
    if (reset_seen && rst_n && take) begin
      assert (open_slot[0] == match_slot[open_lane[0]]);
    end
    if (reset_seen && rst_n && mt_write) begin
      assert (!entry_valid[mt_seq[MERGE_W-1:0]]);
    end
    if (reset_seen && rst_n && mt_write && started) begin
      assert (SEQ_W'(mt_seq - head_seq) < SEQ_W'(MERGE_DEPTH));
    end
  end

endmodule
