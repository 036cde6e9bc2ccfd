// APB register file

module dse_apb_regs
  import dse_pkg::*;
#(
  parameter int COUNTERS = 7
) (
  input  logic                                         clk_apb,
  input  logic                                         rst_apb_n,
  input  logic                                         scan_enable,

  input  logic                                         apb_psel,
  input  logic                                         apb_penable,
  input  logic                                         apb_pwrite,
  input  logic [11:0]                                  apb_paddr,
  input  logic [31:0]                                  apb_pwdata,
  output logic [31:0]                                  apb_prdata,
  output logic                                         apb_pready,
  output logic                                         apb_pslverr,

  output logic                                         load_req,
  input  logic                                         load_ack_sync,
  input  logic                                         reload_sync,
  output logic [NUM_PREDICATES-1:0][OP_W+COLUMN_W-1:0] held_select,
  output logic [NUM_PREDICATES-1:0][31:0]              held_mask,
  output logic [NUM_PREDICATES-1:0][31:0]              held_value,
  output logic [TRUTH_WORDS-1:0][31:0]                 held_truth,
  output logic [NUM_DIES-1:0]                          held_map,
  output logic                                         held_abort,

  output logic                                         snapshot_req,
  input  logic                                         snapshot_ack_sync,
  input  logic [COUNTERS-1:0][31:0]                    snapshot,

  input  logic                                         ready_sync,
  input  logic                                         generation_sync
);

  localparam int SELECT_W = OP_W + COLUMN_W;
  localparam logic [31:0] ID_VALUE = 32'h4453_4531;
  localparam logic [31:0] GEOMETRY_VALUE = {8'd0, 8'(SLOTS_PER_LANE), 8'(NUM_LANES), 8'(NUM_PREDICATES)};

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_GEOMETRY = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_FAILED_DIE_MAP = 12'h018;

  logic [NUM_PREDICATES-1:0][SELECT_W-1:0] pred_select;
  logic [NUM_PREDICATES-1:0][31:0]         pred_mask;
  logic [NUM_PREDICATES-1:0][31:0]         pred_value;
  logic [TRUTH_WORDS-1:0][31:0]            truth;
  logic [NUM_DIES-1:0]                     map;
  logic [COUNTERS-1:0][31:0]               counter_view;

  logic       hit_id;
  logic       hit_geometry;
  logic       hit_control;
  logic       hit_status;
  logic       hit_map;
  logic       hit_counter;
  logic       hit_pred;
  logic       hit_truth;
  logic [2:0] counter_index;
  logic [3:0] pred_index;
  logic [1:0] pred_field;
  logic [7:0] truth_index;
  logic       read_only;
  logic       mapped;
  logic       map_refused;
  logic       commit_requested;
  logic       commit_refused;
  logic       access_error;
  logic [31:0] read_word;

  logic       commit_pending;
  logic       commit_busy;
  logic       commit_setup;
  logic       write_strobe;
  logic       commit_write;
  logic [1:0] settle_count;
  logic [1:0] withdraw_count;
  logic       settled;
  logic       snapshot_copy;
  logic       held_enable;
  logic       held_clk;
  logic       view_enable;
  logic       view_clk;
  logic       view_valid;
  logic [31:0] write_data;

  // Decode the address
  // A byte address that is not word aligned is unmapped. CONTROL is
  // write-only and reads as 0 without an error.
  assign counter_index = apb_paddr[4:2];
  assign pred_index = apb_paddr[7:4];
  assign pred_field = apb_paddr[3:2];
  assign truth_index = apb_paddr[9:2];

  assign hit_id = apb_paddr == ADDR_ID;
  assign hit_geometry = apb_paddr == ADDR_GEOMETRY;
  assign hit_control = apb_paddr == ADDR_CONTROL;
  assign hit_status = apb_paddr == ADDR_STATUS;
  assign hit_map = apb_paddr == ADDR_FAILED_DIE_MAP;
  assign hit_counter = apb_paddr[11:5] == 7'h01 && 32'(counter_index) < COUNTERS && apb_paddr[1:0] == 2'b00;
  assign hit_pred = apb_paddr[11:8] == 4'h1 && 32'(pred_index) < NUM_PREDICATES && pred_field != 2'd3 && apb_paddr[1:0] == 2'b00;
  assign hit_truth = apb_paddr[11:10] == 2'b01 && 32'(truth_index) < TRUTH_WORDS && apb_paddr[1:0] == 2'b00;

  assign read_only = hit_id || hit_geometry || hit_status || hit_counter;
  assign mapped = read_only || hit_control || hit_map || hit_pred || hit_truth;

  // Refuse a map with more than one die and a plain commit while one is open
  // A commit with ABORT is taken at any time, because a load that waits for
  // an open stripe can only be freed by the abort.
  assign map_refused = hit_map && (apb_pwdata[NUM_DIES-1:0] & (apb_pwdata[NUM_DIES-1:0] - 1'b1)) != '0;
  assign commit_requested = hit_control && apb_pwdata[0];
  assign commit_refused = commit_requested && !apb_pwdata[1] && commit_busy;
  assign access_error = !mapped || (apb_pwrite && (read_only || map_refused || commit_refused));

  // Select read data
  always_comb begin
    read_word = '0;
    read_word |= {32{hit_id}} & ID_VALUE;
    read_word |= {32{hit_geometry}} & GEOMETRY_VALUE;
    read_word |= {32{hit_status}} & {29'd0, generation_sync, ready_sync, commit_busy};
    read_word |= {32{hit_map}} & 32'(map);
    for (int c = 0; c < COUNTERS; c++) begin
      read_word |= {32{hit_counter && view_valid && counter_index == 3'(c)}} & counter_view[c];
    end
    for (int p = 0; p < NUM_PREDICATES; p++) begin
      read_word |= {32{hit_pred && pred_index == 4'(p) && pred_field == 2'd0}} & 32'(pred_select[p]);
      read_word |= {32{hit_pred && pred_index == 4'(p) && pred_field == 2'd1}} & pred_mask[p];
      read_word |= {32{hit_pred && pred_index == 4'(p) && pred_field == 2'd2}} & pred_value[p];
    end
    for (int w = 0; w < TRUTH_WORDS; w++) begin
      read_word |= {32{hit_truth && truth_index == 8'(w)}} & truth[w];
    end
  end

  // Register the response in every selected cycle
  // The setup phase loads it for a normal transfer. Loading it again in the
  // access phase gives a transfer that waited out a reset the response of the
  // registers as they leave reset.
  always_ff @(posedge clk_apb) begin
    apb_prdata <= (apb_psel && !apb_pwrite) ? read_word : '0;
    apb_pslverr <= apb_psel && access_error;
  end

  assign apb_pready = rst_apb_n;

  // Write in the access phase
  assign write_strobe = apb_psel && apb_penable && apb_pwrite && !apb_pslverr;
  assign commit_write = write_strobe && commit_requested;

  // Every working word sits behind its own clock gate, so its flops need no
  // hold multiplexer. The gates are also open in reset, when the write data
  // is forced to zero.
  assign write_data = rst_apb_n ? apb_pwdata : '0;

  for (genvar p = 0; p < NUM_PREDICATES; p++) begin : g_pred
    logic                select_enable;
    logic                mask_enable;
    logic                value_enable;
    logic                select_clk;
    logic                mask_clk;
    logic                value_clk;
    logic [SELECT_W-1:0] select_q;
    logic [31:0]         mask_q;
    logic [31:0]         value_q;

    assign select_enable = !rst_apb_n || (write_strobe && hit_pred && pred_index == 4'(p) && pred_field == 2'd0);
    assign mask_enable = !rst_apb_n || (write_strobe && hit_pred && pred_index == 4'(p) && pred_field == 2'd1);
    assign value_enable = !rst_apb_n || (write_strobe && hit_pred && pred_index == 4'(p) && pred_field == 2'd2);

    dse_clock_gate u_select_gate (
      .clk         (clk_apb),
      .enable      (select_enable),
      .test_enable (scan_enable),
      .gated_clk   (select_clk)
    );

    dse_clock_gate u_mask_gate (
      .clk         (clk_apb),
      .enable      (mask_enable),
      .test_enable (scan_enable),
      .gated_clk   (mask_clk)
    );

    dse_clock_gate u_value_gate (
      .clk         (clk_apb),
      .enable      (value_enable),
      .test_enable (scan_enable),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge select_clk) begin
      select_q <= write_data[SELECT_W-1:0];
    end

    always_ff @(posedge mask_clk) begin
      mask_q <= write_data;
    end

    always_ff @(posedge value_clk) begin
      value_q <= write_data;
    end

    assign pred_select[p] = select_q;
    assign pred_mask[p] = mask_q;
    assign pred_value[p] = value_q;
  end

  for (genvar w = 0; w < TRUTH_WORDS; w++) begin : g_truth
    logic        truth_enable;
    logic        truth_clk;
    logic [31:0] truth_q;

    assign truth_enable = !rst_apb_n || (write_strobe && hit_truth && truth_index == 8'(w));

    dse_clock_gate u_truth_gate (
      .clk         (clk_apb),
      .enable      (truth_enable),
      .test_enable (scan_enable),
      .gated_clk   (truth_clk)
    );

    always_ff @(posedge truth_clk) begin
      truth_q <= write_data;
    end

    assign truth[w] = truth_q;
  end

  // Write the failed-die map
  logic map_enable;
  logic map_clk;

  assign map_enable = !rst_apb_n || (write_strobe && hit_map);

  dse_clock_gate u_map_gate (
    .clk         (clk_apb),
    .enable      (map_enable),
    .test_enable (scan_enable),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map <= write_data[NUM_DIES-1:0];
  end

  // Wait for the synchronizers to refill after reset
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = settle_count == 2'd2;

  // Copy the working set at a commit
  // The held set is cleared by copying the working set in reset, which is zero
  // from the first reset cycle on. A reset must therefore last two cycles at
  // these flops, which its minimum length covers.
  assign held_enable = commit_write || !rst_apb_n;

  dse_clock_gate u_held_gate (
    .clk         (clk_apb),
    .enable      (held_enable),
    .test_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_select <= pred_select;
    held_mask <= pred_mask;
    held_value <= pred_value;
    held_truth <= truth;
    held_map <= map;
  end

  // Request a load after a commit or a core reset
  // The request is not raised in the setup phase of a commit write, because
  // the commit would then overwrite the held set under an open request. The
  // held ABORT is cleared once its load is acknowledged, so a reload after a
  // core reset does not abort again.
  // A commit with ABORT under an open request withdraws that request in the
  // cycle that it changes the held set, as an APB reset does. The core then
  // drops the load, or puts in force the set that it had finished before
  // the change, and answers the new request after that.
  // After a commit write the request stays low for four cycles. An
  // acknowledgement of the withdrawn request that was on its way has then
  // passed the synchronizer and fallen, since the core drops it within four
  // clk_core cycles of the fall, so it is never taken for the new request's.
  assign commit_busy = commit_pending || load_req || load_ack_sync;
  assign commit_setup = apb_psel && !apb_penable && apb_pwrite && commit_requested;

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      commit_pending <= 1'b0;
      load_req <= 1'b0;
      held_abort <= 1'b0;
      withdraw_count <= '0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
      load_req <= 1'b0;
      held_abort <= apb_pwdata[1];
      withdraw_count <= 2'd3;
    end else if (withdraw_count != 2'd0) begin
      withdraw_count <= withdraw_count - 1'b1;
    end else if (load_req && load_ack_sync) begin
      load_req <= 1'b0;
      held_abort <= 1'b0;
    end else if (!load_req && !load_ack_sync && settled && !commit_setup && (commit_pending || reload_sync)) begin
      load_req <= 1'b1;
      commit_pending <= 1'b0;
    end
  end

  // Request counter snapshots continuously
  // A request left open by a core reset is withdrawn while the core asks for
  // its settings, because the core answers only a request that it has seen
  // fall since its reset.
  assign snapshot_copy = snapshot_req && snapshot_ack_sync;

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_copy || (snapshot_req && reload_sync)) begin
      snapshot_req <= 1'b0;
    end else if (!snapshot_req && !snapshot_ack_sync && settled && !reload_sync) begin
      snapshot_req <= 1'b1;
    end
  end

  // Copy the snapshot when the core acknowledges
  // The copy has no reset. Counter reads return 0 instead until the first
  // copy after reset, so the flops need no clear multiplexer.
  assign view_enable = snapshot_copy;

  dse_clock_gate u_view_gate (
    .clk         (clk_apb),
    .enable      (view_enable),
    .test_enable (scan_enable),
    .gated_clk   (view_clk)
  );

  always_ff @(posedge view_clk) begin
    counter_view <= snapshot;
  end

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      view_valid <= 1'b0;
    end else if (snapshot_copy) begin
      view_valid <= 1'b1;
    end
  end

endmodule
