// Cornerstone-DSE top-level testbench

`timescale 1ns/1ps

module dse_tb;

  import dse_pkg::*;
  import dse_tb_model_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_GEOMETRY = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_FAILED_DIE_MAP = 12'h018;
  localparam logic [11:0] REG_PAGES_ACCEPTED = 12'h020;
  localparam logic [11:0] REG_PAGES_DROPPED = 12'h024;
  localparam logic [11:0] REG_PAGES_REBUILT = 12'h028;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h02C;
  localparam logic [11:0] REG_ROWS_MATCHED = 12'h030;
  localparam logic [11:0] REG_FIRST_CRC_ERROR = 12'h034;
  localparam logic [11:0] REG_INGEST_STALLS = 12'h038;
  localparam logic [11:0] REG_PRED_BASE = 12'h100;
  localparam logic [11:0] REG_TRUTH_BASE = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4453_4531;
  localparam logic [31:0] GEOMETRY_VALUE = {8'd0, 8'(SLOTS_PER_LANE), 8'(NUM_LANES), 8'(NUM_PREDICATES)};
  localparam int STATUS_COMMIT_BUSY = 0;
  localparam int STATUS_CORE_READY = 1;
  localparam int STATUS_GENERATION = 2;
  localparam logic [31:0] CONTROL_COMMIT = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;

  localparam int PAGES_PER_STRIPE = NUM_DIES - 1;
  localparam int SLOTS_TOTAL = NUM_LANES * SLOTS_PER_LANE;
  localparam realtime APB_PERIOD = 5.0;
  localparam int RESET_CYCLES = 4;

  // Page classification
  localparam int ACTION_DROPPED = 0;
  localparam int ACTION_SLOTTED = 1;
  localparam int ACTION_REBUILD_ONLY = 2;

  // Result ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_CREDITS = 3;
  localparam int READY_BURSTS = 4;
  localparam int READY_TOGGLE = 5;

  // Result ready patterns
  localparam int HOLD_CYCLES = 300;
  localparam int DRAIN_LIMIT = 4000;

  // Dies and clk_apb offsets of the abort race
  localparam int RACE_PARITY_DIE = 4;
  localparam int RACE_OLD_DIE = 14;
  localparam int RACE_NEW_DIE = 10;
  localparam int RACE_COMMIT_FIRST = 6;
  localparam int RACE_COMMIT_LAST = 16;
  localparam int RACE_RELOAD_LAST = 16;

  // Ports of the design
  logic                     clk_core;
  logic                     rst_core_n;
  logic                     clk_apb;
  logic                     rst_apb_n;
  logic [DATA_W-1:0]        ingest_tdata;
  logic [TUSER_W-1:0]       ingest_tuser;
  logic                     ingest_tlast;
  logic                     ingest_tvalid;
  logic                     ingest_tready;
  logic [DATA_W-1:0]        result_tdata;
  logic [RESULT_USER_W-1:0] result_tuser;
  logic                     result_tlast;
  logic                     result_tvalid;
  logic                     result_tready;
  logic                     apb_psel;
  logic                     apb_penable;
  logic                     apb_pwrite;
  logic [11:0]              apb_paddr;
  logic [31:0]              apb_pwdata;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic                     scan_enable;
  logic                     scan_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  dse_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .ingest_tdata  (ingest_tdata),
    .ingest_tuser  (ingest_tuser),
    .ingest_tlast  (ingest_tlast),
    .ingest_tvalid (ingest_tvalid),
    .ingest_tready (ingest_tready),
    .result_tdata  (result_tdata),
    .result_tuser  (result_tuser),
    .result_tlast  (result_tlast),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Core clock period
  realtime core_period = 0.889;
  realtime core_high = 0.444;
  realtime core_low = 0.445;

  // Run control
  string test_name = "workload";
  int    seed = 1;
  string stage = "start";
  int    error_count = 0;
  realtime watchdog_ns = 60000.0;

  // Bench model: pages, stripes and expected results
  typedef struct {
    int          stripe;
    int          die;
    bit          parity;
    logic [15:0] seq;
    logic [31:0] stored_crc;
    logic [31:0] data_crc;
    int          data;
  } page_t;

  typedef struct {
    logic [15:0] number;
    logic [15:0] base;
    int          parity_die;
    bit          open;
    bit          degraded;
    int          failed_die;
    int          set_id;
    int          arrived;
    bit [15:0]   arrived_dies;
  } stripe_t;

  typedef struct {
    int          data;
    int          set_id;
    bit          checked;
    bit          rebuilt;
    logic [31:0] expected_crc;
    logic [31:0] computed_crc;
  } entry_t;

  typedef struct {
    beat_t                    data;
    logic [RESULT_USER_W-1:0] user;
    bit                       last;
  } result_t;

  beat_t     page_beats[$];
  page_t     pages[$];
  stripe_t   stripes[$];
  int        die_page[$];
  settings_t settings_list[$];
  entry_t    entry_of_seq[int];
  bit        seen_seq[int];
  int        page_progress[int];
  realtime   data_first_time[int];
  realtime   data_last_time[int];
  int        slotted_data[$];
  logic [15:0] seq_of_data[int];

  // Settings and map in force for stripes opened now, and the held set
  int          model_set = 0;
  logic [15:0] model_map = '0;
  int          held_set = 0;
  logic [15:0] held_map = '0;

  // Expected counters since the last core reset
  int          model_accepted = 0;
  int          model_dropped = 0;
  int          model_rebuilt = 0;
  int          model_crc_errors = 0;
  int          model_rows = 0;
  int          model_stalls = 0;
  bit          model_first_valid = 1'b0;
  logic [15:0] model_first_seq = '0;

  // Slot write probe bookkeeping
  int      key_beat[longint unsigned];
  realtime accept_time[int];
  int      lane_of_data[int];
  int      lane_latency[NUM_LANES];
  int      lane_beats[NUM_LANES];
  int      unknown_writes = 0;
  int      pages_writing[NUM_LANES];
  bit      probe_strict = 1'b0;
  int      trace_lane = -1;
  int      lane_trace[$];

  // Result checker
  result_t     expected_beats[$];
  bit          head_started = 1'b0;
  logic [15:0] head_seq = '0;
  logic [15:0] current_seq = '0;
  int          current_data = -1;
  int          current_set = 0;
  bit          broken_page = 1'b0;
  string       broken_rows = "";
  int          current_beat_index = 0;
  int          entries_created = 0;
  int          entries_consumed = 0;
  bit          consumed_seq[int];
  int          span_max = 0;

  // Ingest driver
  int      send_queue[$];
  int      drive_page = -1;
  int      drive_beat = 0;
  int      drive_action = ACTION_DROPPED;
  bit      drive_opens = 1'b0;
  bit      hold_new_stripes = 1'b0;
  bit      ingest_pause = 1'b1;
  bit      ingest_abandon = 1'b0;
  int      gap_percent = 0;
  bit      count_stalls = 1'b0;
  int      window_beats = 0;
  realtime window_first = 0.0;
  realtime window_last = 0.0;
  realtime first_ready_time = -1.0;
  realtime first_accept_time = -1.0;

  // Result stream pacing
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_credits = 0;
  int ready_run = 0;
  bit ready_level = 1'b0;

  bit      monitor_on = 1'b0;
  bit      gap_check = 1'b0;
  bit      page_in_output = 1'b0;
  int      page_gaps = 0;
  bit      waiting_valid = 1'b0;
  result_t waiting_beat;
  bit      ready_mid = 1'b0;
  bit      toggle_cycle = 1'b0;
  int      toggle_edges = 0;
  int      toggle_write_misses = 0;
  int      stable_edges = 0;

  // Beats predicted by the bench model and beats taken at the port
  int      beats_predicted = 0;
  int      beats_taken = 0;
  bit      any_taken = 1'b0;
  result_t last_taken;
  realtime last_taken_time = 0.0;

  // APB master
  // One process drives the bus and the tasks queue requests to it. It drives
  // 0.2 ns after the edge, because the simulator lets a process that waits on
  // an edge pass its nonblocking writes to flops sampling that same edge.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int           apb_issued = 0;
  int           apb_completed = 0;
  logic [31:0]  apb_rdata = '0;
  bit           apb_error = 1'b0;

  // Generation read before a commit
  bit commit_generation = 1'b0;
  realtime commit_time = 0.0;

  // Sending plans
  int plan_carry = -1;

  // Resets
  bit core_in_reset = 1'b0;
  bit apb_in_reset = 1'b0;

  // Stripe numbering
  logic [15:0] next_number = 16'd1;
  logic [15:0] next_base = 16'h0100;

  // Lane found for the shared-lane pattern
  int shared_lane_found = -1;

  // Bench procedures
  // Every function and task is a method of one class, because the simulator
  // would otherwise copy each task body into every place that calls it.
  class bench_steps;

    function void fail(string message);
      error_count++;
      $display("BENCH FAIL at %0.3f ns, %s: %s", $realtime, stage, message);
      if (error_count >= 10) begin
        $display("BENCH FAIL: stopping after %0d errors", error_count);
        $finish;
      end
    endfunction

    function void progress(string message);
      $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
    endfunction

    function int add_settings(settings_t settings);
      settings_list.push_back(settings);
      return settings_list.size() - 1;
    endfunction

    function int map_die(logic [15:0] map);
      for (int die = 0; die < NUM_DIES; die++)
        if (map[die])
          return die;
      return -1;
    endfunction

    function logic [15:0] die_mask(int die);
      return die < 0 ? 16'h0 : 16'h1 << die;
    endfunction

    function logic [15:0] seq_of_die(logic [15:0] base, int parity_die, int die);
      return die < parity_die ? base + 16'(die) : base + 16'(die - 1);
    endfunction

    function int page_of(int stripe, int die);
      return die_page[stripe * NUM_DIES + die];
    endfunction

    // Page content
    function logic [31:0] page_crc(int data);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int beat = 0; beat < BEATS_PER_PAGE; beat++)
        crc = crc_beat(crc, page_beats[data + beat]);
      return ~crc;
    endfunction

    function bit data_row_matches(int data, int set_id, int row);
      return row_matches(settings_list[set_id], page_beats[data + 2 * row], page_beats[data + 2 * row + 1]);
    endfunction

    function int page_rows(int data, int set_id);
      int count;
      count = 0;
      for (int row = 0; row < ROWS_PER_PAGE; row++)
        if (data_row_matches(data, set_id, row))
          count++;
      return count;
    endfunction

    // Redraw rows until the count of matching rows lies in range
    function void shape_rows(int data, int set_id, int min_rows, int max_rows);
      int count;
      count = page_rows(data, set_id);
      for (int row = 0; row < ROWS_PER_PAGE; row++) begin
        bit hit;
        hit = data_row_matches(data, set_id, row);
        if (hit && count > max_rows) begin
          for (int attempt = 0; attempt < 256 && hit; attempt++) begin
            page_beats[data + 2 * row] = rand_beat();
            page_beats[data + 2 * row + 1] = rand_beat();
            hit = data_row_matches(data, set_id, row);
          end
          if (!hit)
            count--;
        end else if (!hit && count < min_rows) begin
          for (int attempt = 0; attempt < 256 && !hit; attempt++) begin
            page_beats[data + 2 * row] = rand_beat();
            page_beats[data + 2 * row + 1] = rand_beat();
            hit = data_row_matches(data, set_id, row);
          end
          if (hit)
            count++;
        end
      end
    endfunction

    // Recompute the parity page and every stored CRC of a stripe
    function void refresh_stripe(int stripe);
      int parity;
      parity = page_of(stripe, stripes[stripe].parity_die);
      for (int beat = 0; beat < BEATS_PER_PAGE; beat++) begin
        beat_t sum;
        sum = '0;
        for (int die = 0; die < NUM_DIES; die++)
          if (die != stripes[stripe].parity_die)
            sum ^= page_beats[pages[page_of(stripe, die)].data + beat];
        page_beats[pages[parity].data + beat] = sum;
      end
      for (int die = 0; die < NUM_DIES; die++) begin
        int id;
        id = page_of(stripe, die);
        pages[id].data_crc = page_crc(pages[id].data);
        pages[id].stored_crc = pages[id].data_crc;
      end
    endfunction

    // Build the 16 pages of a stripe. The parity page carries the stripe's
    // base sequence number, because the interface leaves that field open.
    function int new_stripe(logic [15:0] number, logic [15:0] base, int set_id,
                                      int min_rows, int max_rows);
      stripe_t stripe;
      int index;
      index = stripes.size();
      stripe.number = number;
      stripe.base = base;
      stripe.parity_die = int'(number[3:0]);
      stripe.open = 1'b0;
      stripe.degraded = 1'b0;
      stripe.failed_die = -1;
      stripe.set_id = 0;
      stripe.arrived = 0;
      stripe.arrived_dies = '0;
      stripes.push_back(stripe);
      for (int die = 0; die < NUM_DIES; die++) begin
        page_t page;
        page.stripe = index;
        page.die = die;
        page.parity = die == stripe.parity_die;
        page.seq = page.parity ? base : seq_of_die(base, stripe.parity_die, die);
        page.data = page_beats.size();
        page.stored_crc = '0;
        page.data_crc = '0;
        for (int beat = 0; beat < BEATS_PER_PAGE; beat++)
          page_beats.push_back(rand_beat());
        if (!page.parity && set_id >= 0)
          shape_rows(page.data, set_id, min_rows, max_rows);
        die_page.push_back(pages.size());
        pages.push_back(page);
      end
      refresh_stripe(index);
      return index;
    endfunction

    // Flip one data bit and keep the stored CRC, without changing which rows match
    function void corrupt_data(int id, int set_id);
      int rows_before;
      rows_before = page_rows(pages[id].data, set_id);
      for (int attempt = 0; attempt < 64; attempt++) begin
        int position;
        position = rand_below(BEATS_PER_PAGE * DATA_W);
        page_beats[pages[id].data + position / DATA_W][position % DATA_W] ^= 1'b1;
        if (pages[id].parity || page_rows(pages[id].data, set_id) == rows_before)
          break;
        page_beats[pages[id].data + position / DATA_W][position % DATA_W] ^= 1'b1;
      end
      pages[id].data_crc = page_crc(pages[id].data);
    endfunction

    function void corrupt_stored_crc(int id);
      pages[id].stored_crc ^= 32'h1 << rand_below(32);
    endfunction

    function logic [TUSER_W-1:0] page_tuser(int id);
      return {pages[id].stored_crc, 4'(pages[id].die), stripes[pages[id].stripe].number, pages[id].seq};
    endfunction

    // Lookups that never create an entry
    function int lane_of(int data);
      if (lane_of_data.exists(data))
        return lane_of_data[data];
      return -1;
    endfunction

    function logic [15:0] seq_of(int data);
      if (seq_of_data.exists(data))
        return seq_of_data[data];
      return '0;
    endfunction

    function int progress_of(int id);
      if (page_progress.exists(id))
        return page_progress[id];
      return 0;
    endfunction

    function void add_keys(int index);
      for (int part = 0; part < DATA_W / 64; part++)
        key_beat[page_beats[index][64 * part +: 64]] = index;
    endfunction

    function void handle_write(dse_tb_probe_pkg::write_t write);
      longint unsigned key;
      int index;
      int beat;
      int data;
      key = write.data;
      if (!key_beat.exists(key)) begin
        unknown_writes++;
        if (probe_strict)
          fail($sformatf("lane %0d wrote word %h at address %h, which belongs to no page beat in flight",
                         write.lane, write.data, write.address));
        return;
      end
      index = key_beat[key];
      key_beat.delete(key);
      beat = index % BEATS_PER_PAGE;
      data = index - beat;
      if (int'(write.address[BEAT_W-1:0]) != beat)
        fail($sformatf("lane %0d wrote beat %0d of page seq %h at word %h", write.lane, beat,
                       seq_of(data), write.address));
      if (lane_of(data) < 0)
        lane_of_data[data] = write.lane;
      else if (lane_of(data) != write.lane)
        fail($sformatf("page seq %h written in lane %0d and lane %0d", seq_of(data), lane_of(data),
                       write.lane));
      if (write.data != page_beats[index][63:0])
        return;

      // Count the pages whose first beat is in a lane and whose last is not
      if (beat == 0)
        pages_writing[write.lane]++;
      if (beat == BEATS_PER_PAGE - 1)
        pages_writing[write.lane]--;

      if (trace_lane == write.lane)
        lane_trace.push_back(data);
      if (accept_time.exists(index)) begin
        int latency;
        latency = int'($floor((write.time_ns - accept_time[index]) / core_period + 0.5));
        accept_time.delete(index);
        lane_beats[write.lane]++;
        if (latency > lane_latency[write.lane])
          lane_latency[write.lane] = latency;
      end
    endfunction

    function void add_entry(logic [15:0] seq, int data, int set_id, bit checked, bit rebuilt,
                                      logic [31:0] expected_crc, logic [31:0] computed_crc);
      entry_t entry;
      entry.data = data;
      entry.set_id = set_id;
      entry.checked = checked;
      entry.rebuilt = rebuilt;
      entry.expected_crc = expected_crc;
      entry.computed_crc = computed_crc;
      entry_of_seq[int'(seq)] = entry;
      seen_seq[int'(seq)] = 1'b1;
      seq_of_data[data] = seq;
      slotted_data.push_back(data);
      entries_created++;
    endfunction

    function logic [15:0] oldest_unemitted();
      return expected_beats.size() > 0 ? current_seq : head_seq;
    endfunction

    // Rebuilt page of a completed degraded stripe
    function void rebuild_stripe(int index, stripe_t stripe);
      int data;
      logic [31:0] expected_crc;
      logic [31:0] computed_crc;
      logic [15:0] seq;
      data = page_beats.size();
      expected_crc = '0;
      for (int beat = 0; beat < BEATS_PER_PAGE; beat++)
        page_beats.push_back('0);
      for (int die = 0; die < NUM_DIES; die++) begin
        if (stripe.arrived_dies[die]) begin
          int id;
          id = page_of(index, die);
          expected_crc ^= pages[id].stored_crc;
          for (int beat = 0; beat < BEATS_PER_PAGE; beat++)
            page_beats[data + beat] ^= page_beats[pages[id].data + beat];
        end
      end
      computed_crc = page_crc(data);
      seq = seq_of_die(stripe.base, stripe.parity_die, stripe.failed_die);
      model_rebuilt++;
      if (expected_crc != computed_crc)
        model_crc_errors++;
      // A missing page that is already held or sent takes no slot, so none
      // of its beats may reach a lane
      if (!seen_seq.exists(int'(seq))) begin
        add_entry(seq, data, stripe.set_id, 1'b1, 1'b1, expected_crc, computed_crc);
        for (int beat = 0; beat < BEATS_PER_PAGE; beat++)
          add_keys(data + beat);
      end
    endfunction

    // Classify a page at its first beat, as the stripe tracker does
    function int classify_page(int id);
      page_t page;
      stripe_t stripe;
      bit dropped;
      int action;
      page = pages[id];
      stripe = stripes[page.stripe];
      model_accepted++;
      if (!stripe.open) begin
        int failed;
        bit degraded;
        failed = map_die(model_map);
        degraded = failed >= 0 && failed != stripe.parity_die;
        dropped = page.die == failed || (page.parity && !degraded);
        if (!dropped) begin
          stripe.open = 1'b1;
          stripe.failed_die = failed;
          stripe.degraded = degraded;
          stripe.set_id = model_set;
          stripe.arrived = 0;
          stripe.arrived_dies = '0;
        end
      end else begin
        dropped = page.die == stripe.failed_die || (page.parity && !stripe.degraded);
      end
      if (dropped) begin
        model_dropped++;
        stripes[page.stripe] = stripe;
        return ACTION_DROPPED;
      end
      stripe.arrived++;
      stripe.arrived_dies[page.die] = 1'b1;
      if (stripe.degraded && page.stored_crc != page.data_crc)
        model_crc_errors++;
      action = ACTION_REBUILD_ONLY;
      if (!page.parity && !seen_seq.exists(int'(page.seq))) begin
        int span;
        add_entry(page.seq, page.data, stripe.set_id, stripe.degraded, 1'b0, page.stored_crc, page.data_crc);
        action = ACTION_SLOTTED;
        span = int'(16'(page.seq - oldest_unemitted())) + 1;
        if (head_started && span > span_max)
          span_max = span;
      end
      if (stripe.arrived == PAGES_PER_STRIPE) begin
        stripe.open = 1'b0;
        if (stripe.degraded)
          rebuild_stripe(page.stripe, stripe);
      end
      stripes[page.stripe] = stripe;
      return action;
    endfunction

    // Abort: the core discards every open stripe
    function void discard_open_stripes();
      for (int index = 0; index < stripes.size(); index++)
        stripes[index].open = 1'b0;
    endfunction

    function void pick_page();
      int index;
      index = -1;
      if (ingest_pause)
        return;
      for (int i = 0; i < send_queue.size(); i++) begin
        if (!hold_new_stripes || stripes[pages[send_queue[i]].stripe].open) begin
          index = i;
          break;
        end
      end
      if (index < 0)
        return;
      drive_page = send_queue[index];
      send_queue.delete(index);
      drive_beat = 0;
      drive_opens = !stripes[pages[drive_page].stripe].open;
    endfunction

    function void beat_accepted(int id, int beat);
      int index;
      if (beat == 0) begin
        drive_action = classify_page(id);
        page_progress[id] = 1;
        data_first_time[pages[id].data] = $realtime;
      end
      if (beat == BEATS_PER_PAGE - 1) begin
        page_progress[id] = 2;
        data_last_time[pages[id].data] = $realtime;
      end
      index = pages[id].data + beat;
      if (drive_action == ACTION_SLOTTED) begin
        accept_time[index] = $realtime;
        add_keys(index);
      end
      if (window_beats == 0)
        window_first = $realtime;
      window_last = $realtime;
      window_beats++;
      if (first_accept_time < 0.0)
        first_accept_time = $realtime;
    endfunction

    function void build_expected(logic [15:0] seq, entry_t entry);
      for (int row = 0; row < ROWS_PER_PAGE; row++) begin
        if (data_row_matches(entry.data, entry.set_id, row)) begin
          result_t low;
          result_t high;
          low.data = page_beats[entry.data + 2 * row];
          low.user = {1'b0, 1'b0, 6'(row), seq};
          low.last = 1'b0;
          high.data = page_beats[entry.data + 2 * row + 1];
          high.user = {1'b0, 1'b1, 6'(row), seq};
          high.last = 1'b0;
          expected_beats.push_back(low);
          expected_beats.push_back(high);
        end
      end
      if (entry.checked && entry.expected_crc != entry.computed_crc) begin
        result_t status;
        status.data = '0;
        status.data[31:0] = entry.expected_crc;
        status.data[63:32] = entry.computed_crc;
        status.data[64] = entry.rebuilt;
        status.user = {1'b1, 1'b0, 6'd0, seq};
        status.last = 1'b0;
        expected_beats.push_back(status);
      end
      if (expected_beats.size() > 0)
        expected_beats[expected_beats.size() - 1].last = 1'b1;
      beats_predicted += expected_beats.size();
    endfunction

    function void page_consumed(logic [15:0] seq);
      entries_consumed++;
      consumed_seq[int'(seq)] = 1'b1;
    endfunction

    // Move the head over pages that are known, loading the next page's beats
    function void load_head();
      while (head_started && expected_beats.size() == 0 && entry_of_seq.exists(int'(head_seq))) begin
        entry_t entry;
        entry = entry_of_seq[int'(head_seq)];
        entry_of_seq.delete(int'(head_seq));
        build_expected(head_seq, entry);
        current_seq = head_seq;
        current_data = entry.data;
        current_set = entry.set_id;
        current_beat_index = 0;
        if (expected_beats.size() == 0)
          page_consumed(head_seq);
        head_seq++;
      end
    endfunction

    // Settings sets under which the current page's first match so far is this row
    function string sets_with_first_row(int row);
      string text;
      if (current_beat_index != 0 || current_data < 0)
        return "";
      text = "";
      for (int set_id = 0; set_id < settings_list.size(); set_id++) begin
        int first;
        first = -1;
        for (int r = 0; r < ROWS_PER_PAGE && first < 0; r++)
          if (data_row_matches(current_data, set_id, r))
            first = r;
        if (first == row)
          text = {text, $sformatf(" %0d", set_id)};
      end
      return text == "" ? "" : {"; the first row fits settings set(s)", text};
    endfunction

    function string describe_user(logic [RESULT_USER_W-1:0] user, bit last);
      return $sformatf("seq %h row %0d half %0d status %0d last %0d", user[15:0], user[21:16], user[22],
                       user[23], last);
    endfunction

    // Rows of the current page as a list, from the bench model
    function string expected_rows();
      string text;
      text = "";
      for (int row = 0; row < ROWS_PER_PAGE; row++)
        if (data_row_matches(current_data, current_set, row))
          text = {text, $sformatf(" %0d", row)};
      return text == "" ? " none" : text;
    endfunction

    // Report a page that went wrong once, with the rows seen, then move on
    function void close_broken_page();
      string arrival;
      arrival = "";
      if (data_first_time.exists(current_data))
        arrival = $sformatf(" (page accepted from %0.1f to %0.1f ns)", data_first_time[current_data],
                            data_last_time.exists(current_data) ? data_last_time[current_data] : -1.0);
      else
        arrival = " (rebuilt page)";
      fail($sformatf("page seq %h%s, settings set %0d: expected rows%s, got%s", current_seq, arrival, current_set,
                     expected_rows(), broken_rows));
      broken_page = 1'b0;
      expected_beats.delete();
      page_consumed(current_seq);
    endfunction

    // Count a beat taken at the port. No two beats share their tags, so a
    // copy of the beat taken before is the same beat sent again.
    function void take_result_beat(beat_t data, logic [RESULT_USER_W-1:0] user, bit last);
      beats_taken++;
      if (any_taken && user == last_taken.user && last == last_taken.last && data == last_taken.data) begin
        fail($sformatf("beat (%s) taken twice, at %0.3f ns and now", describe_user(user, last), last_taken_time));
        return;
      end
      any_taken = 1'b1;
      last_taken.data = data;
      last_taken.user = user;
      last_taken.last = last;
      last_taken_time = $realtime;
      check_result_beat(data, user, last);
    endfunction

    function void check_result_beat(beat_t data, logic [RESULT_USER_W-1:0] user, bit last);
      result_t expected;
      if (broken_page) begin
        if (user[15:0] == current_seq) begin
          if (!user[22])
            broken_rows = {broken_rows, user[23] ? " status" : $sformatf(" %0d", user[21:16])};
          if (last)
            close_broken_page();
          return;
        end
        close_broken_page();
      end
      if (expected_beats.size() == 0)
        load_head();
      if (expected_beats.size() == 0) begin
        fail($sformatf("unexpected result beat (%s): no beat is expected, next page seq %h %s",
                       describe_user(user, last), head_seq,
                       head_started ? "has not been received or completed" : "(stream not started)"));
        return;
      end
      expected = expected_beats.pop_front();
      if (user != expected.user || last != expected.last) begin
        if (user[15:0] == current_seq && !expected.user[23] && !user[23]) begin
          broken_page = 1'b1;
          broken_rows = user[22] ? "" : $sformatf(" %0d", user[21:16]);
          progress($sformatf("result beat %0d of page seq %h: expected %s, got %s%s", current_beat_index,
                             current_seq, describe_user(expected.user, expected.last), describe_user(user, last),
                             sets_with_first_row(int'(user[21:16]))));
          if (last)
            close_broken_page();
          return;
        end
        fail($sformatf("result beat %0d of page seq %h (settings set %0d): expected %s, got %s", current_beat_index,
                       current_seq, current_set, describe_user(expected.user, expected.last),
                       describe_user(user, last)));
      end else if (data != expected.data) begin
        for (int word = 0; word < DATA_W / 32; word++) begin
          if (data[32 * word +: 32] != expected.data[32 * word +: 32]) begin
            fail($sformatf("result beat %0d of page seq %h (%s): tdata word %0d expected %h, got %h",
                           current_beat_index, current_seq, describe_user(user, last), word,
                           expected.data[32 * word +: 32], data[32 * word +: 32]));
            break;
          end
        end
      end
      if (!expected.user[23] && !expected.user[22])
        model_rows++;
      if (expected.user[23] && !model_first_valid) begin
        model_first_valid = 1'b1;
        model_first_seq = expected.user[15:0];
      end
      current_beat_index++;
      if (expected_beats.size() == 0)
        page_consumed(current_seq);
    endfunction

    // Count idle cycles inside a page's output while result_tready is high
    function void track_gaps();
      if (result_tvalid && result_tready) begin
        page_in_output = !result_tlast;
        if (result_tlast && gap_check && page_gaps > 0)
          fail($sformatf("page seq %h left with %0d idle cycles between its beats although result_tready stayed high",
                         result_tuser[15:0], page_gaps));
        if (result_tlast)
          page_gaps = 0;
      end else if (page_in_output && result_tready) begin
        page_gaps++;
      end
    endfunction

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
      apb_request_t request;
      int ticket;
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      apb_requests.push_back(request);
      apb_issued++;
      ticket = apb_issued;
      while (apb_completed < ticket)
        @(posedge clk_apb);
      rdata = apb_rdata;
      error = apb_error;
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, unused, error);
      if (error)
        fail($sformatf("APB write of %h to %h completed with pslverr", data, address));
    endtask

    task apb_write_refused(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, unused, error);
      if (!error)
        fail($sformatf("APB write of %h to %h was not refused with pslverr", data, address));
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      apb_access(1'b0, address, 32'h0, data, error);
      if (error)
        fail($sformatf("APB read of %h completed with pslverr", address));
    endtask

    task apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
      logic [31:0] data;
      apb_read(address, data);
      if (data != expected)
        fail($sformatf("%s at %h reads %h, expected %h", name, address, data, expected));
    endtask

    function logic [11:0] pred_address(int p, int field);
      return REG_PRED_BASE + 12'(16 * p + 4 * field);
    endfunction

    function logic [31:0] truth_word(settings_t settings, int word);
      logic [31:0] value;
      value = '0;
      for (int k = 0; k < 32; k++)
        if (32 * word + k < TRUTH_BITS)
          value[k] = settings.truth[32 * word + k];
      return value;
    endfunction

    task write_settings(int set_id, logic [15:0] map);
      settings_t settings;
      settings = settings_list[set_id];
      for (int p = 0; p < NUM_PREDICATES; p++) begin
        apb_write(pred_address(p, 0), {25'd0, settings.op[p], settings.column[p]});
        apb_write(pred_address(p, 1), settings.mask[p]);
        apb_write(pred_address(p, 2), settings.value[p]);
      end
      for (int word = 0; word < TRUTH_WORDS; word++)
        apb_write(REG_TRUTH_BASE + 12'(4 * word), truth_word(settings, word));
      apb_write(REG_FAILED_DIE_MAP, {16'd0, map});
    endtask

    task check_settings_readback(int set_id, logic [15:0] map);
      settings_t settings;
      settings = settings_list[set_id];
      for (int p = 0; p < NUM_PREDICATES; p++) begin
        apb_expect(pred_address(p, 0), {25'd0, settings.op[p], settings.column[p]}, $sformatf("PRED_SELECT[%0d]", p));
        apb_expect(pred_address(p, 1), settings.mask[p], $sformatf("PRED_MASK[%0d]", p));
        apb_expect(pred_address(p, 2), settings.value[p], $sformatf("PRED_VALUE[%0d]", p));
      end
      for (int word = 0; word < TRUTH_WORDS; word++)
        apb_expect(REG_TRUTH_BASE + 12'(4 * word), truth_word(settings, word), $sformatf("TRUTH[%0d]", word));
      apb_expect(REG_FAILED_DIE_MAP, {16'd0, map}, "FAILED_DIE_MAP");
    endtask

    task read_status(output logic [31:0] status);
      apb_read(REG_STATUS, status);
    endtask

    task wait_status_bit(int position, bit value, realtime timeout_ns, string what);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      read_status(status);
      while (status[position] != value) begin
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("%s: STATUS stayed %h for %0.0f ns", what, status, timeout_ns));
          return;
        end
        read_status(status);
      end
    endtask

    task commit_start(int set_id, logic [15:0] map, bit abort, bit hold);
      wait_status_bit(STATUS_COMMIT_BUSY, 1'b0, 20000.0, "commit waiting for an idle handshake");
      write_settings(set_id, map);
      commit_request(set_id, map, abort, hold);
    endtask

    // Request the load of registers already written
    task commit_request(int set_id, logic [15:0] map, bit abort, bit hold);
      logic [31:0] status;
      read_status(status);
      commit_generation = status[STATUS_GENERATION];
      if (hold) begin
        hold_new_stripes = 1'b1;
        while (drive_page >= 0 && drive_beat == 0 && drive_opens)
          @(posedge clk_core);
      end
      held_set = set_id;
      held_map = map;
      model_set = set_id;
      model_map = map;
      apb_write(REG_CONTROL, abort ? CONTROL_COMMIT | CONTROL_ABORT : CONTROL_COMMIT);
      commit_time = $realtime;
      if (abort)
        discard_open_stripes();
    endtask

    task commit_finish();
      logic [31:0] status;
      wait_status_bit(STATUS_COMMIT_BUSY, 1'b0, 40000.0, "commit did not complete");
      progress($sformatf("commit complete, COMMIT_BUSY read 0 after %0.1f ns", $realtime - commit_time));
      read_status(status);
      if (status[STATUS_GENERATION] == commit_generation)
        fail($sformatf("STATUS.GENERATION stayed %0d over a commit", commit_generation));
      if (!status[STATUS_CORE_READY])
        fail("STATUS.CORE_READY is 0 after a commit");
      hold_new_stripes = 1'b0;
    endtask

    task commit(int set_id, logic [15:0] map, bit abort, bit hold);
      commit_start(set_id, map, abort, hold);
      commit_finish();
    endtask

    // Counters
    task check_counters(bit with_stalls);
      logic [11:0] addresses[$];
      string names[$];
      logic [31:0] expected[$];
      logic [31:0] values[$];
      realtime start;
      bit same;
      addresses = '{REG_PAGES_ACCEPTED, REG_PAGES_DROPPED, REG_PAGES_REBUILT, REG_CRC_ERRORS,
                    REG_ROWS_MATCHED, REG_FIRST_CRC_ERROR};
      names = '{"PAGES_ACCEPTED", "PAGES_DROPPED", "PAGES_REBUILT", "CRC_ERRORS", "ROWS_MATCHED",
                "FIRST_CRC_ERROR"};
      expected = '{model_accepted, model_dropped, model_rebuilt, model_crc_errors, model_rows,
                   model_first_valid ? {1'b1, 15'd0, model_first_seq} : 32'h0};
      if (with_stalls) begin
        addresses.push_back(REG_INGEST_STALLS);
        names.push_back("INGEST_STALLS");
        expected.push_back(model_stalls);
      end

      // Compare only with the stream idle, since a beat is counted three edges after it is taken
      if (result_tvalid || expected_beats.size() != 0 || entries_consumed != entries_created || !all_sent())
        fail($sformatf("counters read while the result stream is busy, %s waits", next_expected()));

      // Poll until the snapshot catches up, since reads can lag the core
      start = $realtime;
      do begin
        same = 1'b1;
        values.delete();
        for (int k = 0; k < addresses.size(); k++) begin
          logic [31:0] value;
          apb_read(addresses[k], value);
          if (addresses[k] == REG_FIRST_CRC_ERROR)
            value &= model_first_valid ? 32'h8000_FFFF : 32'h8000_0000;
          values.push_back(value);
          if (value != expected[k])
            same = 1'b0;
        end
      end while (!same && $realtime - start < 8000.0);
      for (int k = 0; k < addresses.size(); k++)
        if (values[k] != expected[k])
          fail($sformatf("%s reads %0d (%h), expected %0d (%h)", names[k], values[k], values[k], expected[k],
                         expected[k]));
      progress($sformatf("counters: accepted %0d, dropped %0d, rebuilt %0d, CRC errors %0d, rows %0d",
                         values[0], values[1], values[2], values[3], values[4]));
    endtask

    function void shuffle(ref int list[$]);
      for (int i = list.size() - 1; i > 0; i--) begin
        int j;
        int temp;
        j = rand_below(i + 1);
        temp = list[i];
        list[i] = list[j];
        list[j] = temp;
      end
    endfunction

    // Pages of one stripe in random order, a data page that is not dropped last
    function void stripe_pages(int stripe, int failed, bit send_parity, bit send_failed,
                                         ref int list[$]);
      int parity_die;
      bit degraded;
      int last;
      parity_die = stripes[stripe].parity_die;
      degraded = failed >= 0 && failed != parity_die;
      list.delete();
      for (int die = 0; die < NUM_DIES; die++) begin
        if (die == failed) begin
          if (send_failed)
            list.push_back(page_of(stripe, die));
        end else if (die == parity_die) begin
          if (degraded || send_parity)
            list.push_back(page_of(stripe, die));
        end else begin
          list.push_back(page_of(stripe, die));
        end
      end
      shuffle(list);
      do
        last = rand_below(list.size());
      while (pages[list[last]].parity || pages[list[last]].die == failed);
      list.push_back(list[last]);
      list.delete(last);
    endfunction

    // Move one page of a list to a position
    function void move_page(ref int list[$], input int id, input int position);
      foreach (list[i])
        if (list[i] == id) begin
          list.delete(i);
          break;
        end
      list.insert(position, id);
    endfunction

    // Queue a stripe, with up to overlap of its pages ahead of the previous stripe's last page
    function void plan_append(int list[$], int overlap);
      int first;
      first = 0;
      if (plan_carry >= 0) begin
        int count;
        count = overlap < list.size() - 1 ? overlap : list.size() - 1;
        for (int i = 0; i < count; i++)
          send_queue.push_back(list[i]);
        send_queue.push_back(plan_carry);
        first = count;
      end
      for (int i = first; i < list.size() - 1; i++)
        send_queue.push_back(list[i]);
      plan_carry = list[list.size() - 1];
    endfunction

    function void plan_flush();
      if (plan_carry >= 0)
        send_queue.push_back(plan_carry);
      plan_carry = -1;
    endfunction

    function void plan_stripes(int first_stripe, int count, int failed, int overlap,
                                         int parity_percent, int failed_percent);
      int list[$];
      for (int k = 0; k < count; k++) begin
        stripe_pages(first_stripe + k, failed, rand_below(100) < parity_percent, rand_below(100) < failed_percent,
                     list);
        plan_append(list, overlap);
      end
      plan_flush();
    endfunction

    function int pages_accepted(int stripe);
      int count;
      count = 0;
      for (int die = 0; die < NUM_DIES; die++)
        if (progress_of(page_of(stripe, die)) > 0)
          count++;
      return count;
    endfunction

    function bit all_sent();
      return send_queue.size() == 0 && drive_page < 0 && plan_carry < 0;
    endfunction

    function bit any_stripe_open();
      for (int index = 0; index < stripes.size(); index++)
        if (stripes[index].open)
          return 1'b1;
      return 1'b0;
    endfunction

    task wait_cycles(int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task wait_page(int id, int state);
      while (progress_of(id) < state)
        @(posedge clk_core);
    endtask

    task wait_all_sent();
      while (!all_sent())
        @(posedge clk_core);
    endtask

    function string next_expected();
      if (expected_beats.size() > 0)
        return $sformatf("beat (%s)", describe_user(expected_beats[0].user, expected_beats[0].last));
      return $sformatf("page seq %h", head_seq);
    endfunction

    // Wait until every page sent so far has been checked on the result stream
    task wait_results_done();
      int taken;
      int ready_cycles;
      wait_all_sent();
      if (any_stripe_open())
        fail("a stripe is still open in the bench model after the last page was sent");

      // Give up on a beat that stays away while result_tready is high
      taken = beats_taken;
      ready_cycles = 0;
      while (entries_consumed != entries_created || expected_beats.size() != 0) begin
        @(posedge clk_core);
        if (beats_taken != taken) begin
          taken = beats_taken;
          ready_cycles = 0;
        end else if (result_tready) begin
          ready_cycles++;
        end
        if (ready_cycles >= DRAIN_LIMIT) begin
          fail($sformatf("no beat taken in %0d cycles with result_tready high, %s still predicted", DRAIN_LIMIT,
                         next_expected()));
          return;
        end
      end
      wait_cycles(200);
      if (beats_taken != beats_predicted)
        fail($sformatf("%0d result beats taken, %0d predicted", beats_taken, beats_predicted));
    endtask

    function void begin_stream(logic [15:0] base);
      head_seq = base;
      head_started = 1'b1;
      monitor_on = 1'b1;
      ingest_pause = 1'b0;
    endfunction

    task watch_core_reset();
      int after_release;
      after_release = 0;
      repeat (3) @(posedge clk_core);
      forever begin
        #0.05;
        if (!core_in_reset)
          after_release++;
        if (after_release >= 3)
          break;
        if (ingest_tready !== 1'b0 || result_tvalid !== 1'b0)
          fail($sformatf("ingest_tready %b, result_tvalid %b while rst_core_n acts", ingest_tready, result_tvalid));
        @(posedge clk_core);
      end
    endtask

    task watch_apb_reset();
      int after_release;
      after_release = 0;
      repeat (3) @(posedge clk_apb);
      forever begin
        #0.05;
        if (!apb_in_reset)
          after_release++;
        if (after_release >= 3) begin
          if (apb_psel && apb_penable && apb_pready !== 1'b1)
            fail("apb_pready is still 0 after the third clk_apb edge since the release of rst_apb_n");
          break;
        end
        if (apb_pready !== 1'b0)
          fail("apb_pready is 1 while rst_apb_n acts");
        @(posedge clk_apb);
      end
    endtask

    // Forget everything that the core loses in its reset
    function void model_core_reset();
      discard_open_stripes();
      entry_of_seq.delete();
      seen_seq.delete();
      consumed_seq.delete();
      expected_beats.delete();
      slotted_data.delete();
      pages_writing = '{default: 0};
      beats_predicted = 0;
      beats_taken = 0;
      any_taken = 1'b0;
      head_started = 1'b0;
      entries_created = 0;
      entries_consumed = 0;
      model_accepted = 0;
      model_dropped = 0;
      model_rebuilt = 0;
      model_crc_errors = 0;
      model_rows = 0;
      model_stalls = 0;
      model_first_valid = 1'b0;
      model_set = held_set;
      model_map = held_map;
    endfunction

    function void core_reset_assert();
      rst_core_n = 1'b0;
      core_in_reset = 1'b1;
      ingest_abandon = 1'b1;
      ingest_pause = 1'b1;
      count_stalls = 1'b0;
      monitor_on = 1'b0;
      plan_carry = -1;
      model_core_reset();
    endfunction

    function void apb_reset_assert();
      rst_apb_n = 1'b0;
      apb_in_reset = 1'b1;
      held_set = 0;
      held_map = '0;
    endfunction

    task hold_core_reset(realtime fall);
      repeat (RESET_CYCLES) @(posedge clk_core);
      #0.1;
      if ($realtime < fall + RESET_CYCLES * core_period)
        #(fall + RESET_CYCLES * core_period - $realtime);
      rst_core_n = 1'b1;
      core_in_reset = 1'b0;
    endtask

    task hold_apb_reset(realtime fall);
      repeat (RESET_CYCLES) @(posedge clk_apb);
      #0.1;
      if ($realtime < fall + RESET_CYCLES * APB_PERIOD)
        #(fall + RESET_CYCLES * APB_PERIOD - $realtime);
      rst_apb_n = 1'b1;
      apb_in_reset = 1'b0;
    endtask

    // Pulse rst_core_n for its minimum time, starting now
    task pulse_core_reset();
      realtime fall;
      fall = $realtime;
      core_reset_assert();
      fork
        watch_core_reset();
      join_none
      hold_core_reset(fall);
    endtask

    task pulse_apb_reset();
      realtime fall;
      fall = $realtime;
      apb_reset_assert();
      fork
        watch_apb_reset();
      join_none
      hold_apb_reset(fall);
    endtask

    task pulse_both_resets();
      realtime fall;
      fall = $realtime;
      core_reset_assert();
      apb_reset_assert();
      fork
        watch_core_reset();
        watch_apb_reset();
      join_none
      fork
        hold_core_reset(fall);
        hold_apb_reset(fall);
      join
    endtask

    task wait_core_ready();
      wait_status_bit(STATUS_CORE_READY, 1'b1, 20000.0, "core did not load its settings");
      wait_status_bit(STATUS_COMMIT_BUSY, 1'b0, 20000.0, "settings load did not finish");
    endtask

    // Power-up with both resets
    task power_up();
      stage = "power-up";
      repeat (8) @(posedge clk_apb);
      #0.3;
      rst_apb_n = 1'b1;
      repeat (3) @(posedge clk_core);
      #0.1;
      rst_core_n = 1'b1;
      wait_core_ready();
      apb_expect(REG_ID, ID_VALUE, "ID");
      apb_expect(REG_GEOMETRY, GEOMETRY_VALUE, "GEOMETRY");
      progress("out of reset, settings loaded");
    endtask

    // Settings with a match rate inside a range
    function int match_percent(settings_t settings);
      int count;
      count = 0;
      for (int row = 0; row < 200; row++)
        if (row_matches(settings, rand_beat(), rand_beat()))
          count++;
      return count / 2;
    endfunction

    function int new_settings(int low, int high);
      settings_t settings;
      int rate;
      for (int attempt = 0; attempt < 200; attempt++) begin
        settings = random_settings(low + rand_below(high - low + 1));
        rate = match_percent(settings);
        if (rate >= low && rate <= high)
          break;
      end
      return add_settings(settings);
    endfunction

    // Exact compares on eight distinct columns under a parity truth table, so
    // that a single wrong bit in any predicate changes whether the row matches.
    // Masks are all ones in the first four phases and a split pattern or its
    // complement after that, and values are inverted in phases 2 and 3.
    function int exact_settings(int phase, logic [NUM_PREDICATES-1:0][31:0] base,
                                logic [NUM_PREDICATES-1:0][31:0] split);
      settings_t settings;
      int order[$];
      settings = zero_settings();
      for (int column = 0; column < COLUMNS; column++)
        order.push_back(column);
      shuffle(order);
      for (int p = 0; p < NUM_PREDICATES; p++) begin
        logic [31:0] mask;
        case (phase / 2)
          0, 1:    mask = 32'hFFFF_FFFF;
          2:       mask = split[p];
          default: mask = ~split[p];
        endcase
        settings.column[p] = COLUMN_W'(order[p]);
        settings.op[p] = rand_below(2) == 0 ? OP_EQ : OP_NE;
        settings.mask[p] = mask;
        settings.value[p] = (phase / 2 == 1 ? ~base[p] : base[p]) & mask;
      end
      for (int index = 0; index < TRUTH_BITS; index++)
        settings.truth[index] = (^8'(index)) ^ phase[1];
      return add_settings(settings);
    endfunction

    // Rows whose selected columns equal each predicate's value inside its
    // mask, with one masked bit flipped in about half of the columns
    function void shape_exact(int data, int set_id);
      settings_t settings;
      settings = settings_list[set_id];
      for (int row = 0; row < ROWS_PER_PAGE; row++) begin
        for (int p = 0; p < NUM_PREDICATES; p++) begin
          int column;
          int index;
          logic [31:0] word;
          column = int'(settings.column[p]);
          index = data + 2 * row + column / (COLUMNS / 2);
          word = settings.value[p] | (rand32() & ~settings.mask[p]);
          if (rand_below(2) == 0) begin
            int position;
            position = rand_below(32);
            for (int attempt = 0; attempt < 64 && !settings.mask[p][position]; attempt++)
              position = rand_below(32);
            word[position] = ~word[position];
          end
          page_beats[index][32 * (column % (COLUMNS / 2)) +: 32] = word;
        end
      end
    endfunction

    function int next_stripe(int set_id, int min_rows, int max_rows);
      int index;
      index = new_stripe(next_number, next_base, set_id, min_rows, max_rows);
      next_number++;
      next_base += 16'(PAGES_PER_STRIPE);
      return index;
    endfunction

    // Stripes whose parity die differs from a failed die
    function void skip_parity_die(int die);
      if (int'(next_number[3:0]) == die)
        next_number++;
    endfunction

    // The window counts both end cycles, so a stream without a stall gives
    // exactly 1.000, and the ratio is truncated rather than rounded.
    function int print_figures();
      int whole;
      int cycles;
      cycles = int'($floor((window_last - window_first) / core_period + 0.5)) + 1;
      whole = int'((longint'(window_beats) * 1000) / cycles);
      $display("FIGURE ingest_beats_per_cycle %0d.%03d", whole / 1000, whole % 1000);
      for (int lane = 0; lane < NUM_LANES; lane++)
        $display("FIGURE slot_latency_lane%0d_cycles %0d", lane, lane_latency[lane]);
      progress($sformatf("%0d beats accepted in %0d cycles, %0d stall cycles; beats stored per lane %0d %0d %0d %0d",
                         window_beats, cycles, model_stalls, lane_beats[0], lane_beats[1], lane_beats[2],
                         lane_beats[3]));
      return cycles - window_beats;
    endfunction

    function void check_all_stored();
      if (accept_time.size() != 0) begin
        foreach (accept_time[index]) begin
          fail($sformatf("%0d accepted beats never reached a lane SRAM, first beat %0d of page seq %h",
                         accept_time.size(), index % BEATS_PER_PAGE,
                         seq_of(index - index % BEATS_PER_PAGE)));
          break;
        end
      end
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (lane_beats[lane] == 0)
          fail($sformatf("lane %0d never stored a beat", lane));
    endfunction

    // Tests

    // Sustained degraded traffic at one beat per cycle
    task test_workload();
      int set_id;
      int first;
      int lost;
      stage = "setup";
      set_id = new_settings(25, 40);
      commit(set_id, die_mask(0), 1'b0, 1'b0);
      dse_tb_probe_pkg::enable = 1'b1;
      probe_strict = 1'b1;
      next_base = 16'(rand32());
      next_number = 16'd1;
      first = stripes.size();
      for (int k = 0; k < 8; k++)
        void'(next_stripe(set_id, 0, ROWS_PER_PAGE / 2));
      plan_stripes(first, 8, 0, 6, 0, 0);
      stage = "traffic";
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      count_stalls = 1'b1;
      progress($sformatf("8 degraded stripes, failed die 0, base seq %h", stripes[first].base));
      begin_stream(stripes[first].base);
      wait_results_done();
      stage = "figures";
      lost = print_figures();
      if (lost != 0)
        fail($sformatf("ingest lost %0d cycles in the measured window, one beat per cycle is required", lost));
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (lane_latency[lane] > 6)
          fail($sformatf("lane %0d stored a beat %0d cycles after it was accepted, 6 is the limit", lane,
                         lane_latency[lane]));
      check_all_stored();
      check_counters(1'b1);
    endtask

    // Healthy stripes with gaps, and register access checks
    task test_healthy();
      int set_id;
      int first;
      logic [31:0] data;
      stage = "registers";
      set_id = new_settings(15, 60);
      commit(set_id, 16'h0, 1'b0, 1'b0);
      check_settings_readback(set_id, 16'h0);
      apb_write_refused(REG_ID, 32'h1);
      apb_expect(REG_ID, ID_VALUE, "ID after a refused write");
      apb_write_refused(REG_STATUS, 32'h7);
      apb_write_refused(REG_PAGES_ACCEPTED, 32'h5);
      apb_write_refused(REG_FAILED_DIE_MAP, 32'h0000_0003);
      apb_expect(REG_FAILED_DIE_MAP, 32'h0, "FAILED_DIE_MAP after a refused write");
      apb_write_refused(12'h03C, 32'h1);
      apb_write_refused(pred_address(NUM_PREDICATES, 0), 32'h1);
      apb_write_refused(REG_PRED_BASE + 12'hC, 32'h1);
      apb_write_refused(REG_TRUTH_BASE + 12'(4 * TRUTH_WORDS), 32'h1);
      begin
        bit error;
        apb_access(1'b0, 12'h03C, 32'h0, data, error);
        if (!error || data != 32'h0)
          fail($sformatf("read of unmapped 0x03C gives %h with pslverr %0d", data, error));
        apb_access(1'b0, 12'h800, 32'h0, data, error);
        if (!error || data != 32'h0)
          fail($sformatf("read of unmapped 0x800 gives %h with pslverr %0d", data, error));
      end
      check_settings_readback(set_id, 16'h0);
      stage = "traffic";
      first = stripes.size();
      next_base = 16'(rand32());
      next_number = 16'(rand32());
      for (int k = 0; k < 3; k++)
        void'(next_stripe(set_id, 0, ROWS_PER_PAGE));
      plan_stripes(first, 3, -1, rand_below(7), 70, 0);
      gap_percent = 25;
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      count_stalls = 1'b1;
      progress("3 healthy stripes with parity pages, tvalid gaps");
      begin_stream(stripes[first].base);
      wait_results_done();
      check_counters(1'b1);
    endtask

    // Random failed die, predicates, truth table and result pacing
    task test_random_settings();
      int set_a;
      int set_b;
      int failed;
      int first;
      int list[$];
      stage = "setup";
      failed = rand_below(NUM_DIES + 1) - 1;
      set_a = new_settings(5, 90);
      set_b = new_settings(5, 90);
      commit(set_a, die_mask(failed), 1'b0, 1'b0);
      next_base = 16'(rand32());
      next_number = 16'(rand32());
      first = stripes.size();
      for (int k = 0; k < 3; k++)
        void'(next_stripe(-1, 0, 0));
      gap_percent = rand_below(40);
      ready_mode = READY_RANDOM;
      ready_percent = 30 + rand_below(71);
      count_stalls = 1'b1;
      progress($sformatf("failed die %0d, ready %0d%%, gaps %0d%%, seed %0d", failed, ready_percent, gap_percent,
                         seed));
      stage = "traffic";
      begin_stream(stripes[first].base);
      for (int k = 0; k < 3; k++) begin
        stripe_pages(first + k, failed, rand_below(2), rand_below(2), list);
        plan_append(list, rand_below(7));
      end
      plan_flush();

      // Commit the second set in mid-traffic, holding back new stripes
      while (send_queue.size() > 20)
        @(posedge clk_core);
      stage = "commit in traffic";
      commit(set_b, die_mask(failed), 1'b0, 1'b1);
      stage = "traffic";
      wait_results_done();
      check_counters(1'b1);

      // Exact compares, each pattern in both generations of every lane
      begin
        logic [NUM_PREDICATES-1:0][31:0] base;
        logic [NUM_PREDICATES-1:0][31:0] split;
        for (int p = 0; p < NUM_PREDICATES; p++) begin
          base[p] = rand32();
          split[p] = rand32() | 32'h1;
          split[p][31] = 1'b0;
        end
        for (int phase = 0; phase < 8; phase++) begin
          int set_id;
          int index;
          stage = $sformatf("exact phase %0d", phase);
          set_id = exact_settings(phase, base, split);
          commit(set_id, die_mask(failed), 1'b0, 1'b0);
          index = next_stripe(-1, 0, 0);
          for (int die = 0; die < NUM_DIES; die++)
            if (die != stripes[index].parity_die)
              shape_exact(pages[page_of(index, die)].data, set_id);
          refresh_stripe(index);
          progress($sformatf("exact compares, phase %0d", phase));
          plan_stripes(index, 1, failed, 0, 50, 50);
          wait_results_done();
        end
      end

      // Two commits with nothing in flight, then traffic under the second
      stage = "idle commits";
      progress("two commits back to back with every slot idle");
      commit(set_a, die_mask(failed), 1'b0, 1'b0);
      commit(set_b, die_mask(failed), 1'b0, 1'b0);
      first = stripes.size();
      void'(next_stripe(set_b, 1, ROWS_PER_PAGE));
      plan_stripes(first, 1, failed, 0, 50, 50);
      wait_results_done();
      check_counters(1'b1);
    endtask

    // Ordering contract at its edge with a held-back result stream
    task test_backpressure();
      int set_id;
      int first;
      int list_a[$];
      int list_b[$];
      int list_c[$];
      int list_d[$];
      int head_c[$];
      int high_page;
      int dense_id;
      stage = "setup";
      dse_tb_probe_pkg::enable = 1'b1;
      set_id = new_settings(30, 60);
      commit(set_id, die_mask(0), 1'b0, 1'b0);
      next_base = 16'(rand32());
      next_number = 16'd1;
      first = stripes.size();
      for (int k = 0; k < 4; k++)
        void'(next_stripe(set_id, 1, ROWS_PER_PAGE));
      stripe_pages(first, 0, 1'b0, 1'b0, list_a);
      stripe_pages(first + 1, 0, 1'b0, 1'b0, list_b);
      stripe_pages(first + 2, 0, 1'b0, 1'b0, list_c);
      stripe_pages(first + 3, 0, 1'b0, 1'b0, list_d);

      // Six pages of C, the newest sequence number among them
      high_page = page_of(first + 2, NUM_DIES - 1);
      for (int i = 0; i < list_c.size(); i++)
        if (list_c[i] == high_page) begin
          list_c.delete(i);
          break;
        end
      head_c.push_back(high_page);
      for (int i = 0; i < 5; i++)
        head_c.push_back(list_c.pop_front());

      // A whole, two pages of B, six of C, then the rest of B, C and D
      foreach (list_a[i])
        send_queue.push_back(list_a[i]);
      send_queue.push_back(list_b.pop_front());
      send_queue.push_back(list_b.pop_front());
      foreach (head_c[i])
        send_queue.push_back(head_c[i]);
      plan_carry = list_b.pop_back();
      foreach (list_b[i])
        send_queue.push_back(list_b[i]);
      plan_append(list_c, 0);
      plan_append(list_d, 6);
      plan_flush();

      ready_mode = READY_LOW;
      count_stalls = 1'b1;
      stage = "held results";
      progress("result stream held while stripe A, two pages of B and six of C arrive");
      begin_stream(stripes[first].base);
      wait_page(high_page, 2);
      foreach (head_c[i])
        wait_page(head_c[i], 2);
      wait_cycles(1500);
      progress($sformatf("pages in flight span %0d sequence numbers", span_max));
      if (span_max < 45)
        fail($sformatf("pages in flight span only %0d sequence numbers, 45 expected", span_max));
      if (!result_tvalid)
        fail("result_tvalid is 0 although a complete page waits and result_tready is low");
      if (!ingest_tvalid || ingest_tready)
        fail("ingest is not stalled with every slot full");

      // Long stretches of held and free result stream
      stage = "stretches";
      while (!all_sent() || entries_consumed != entries_created) begin
        ready_mode = READY_LOW;
        wait_cycles(200 + rand_below(600));
        ready_mode = READY_ALWAYS;
        wait_cycles(100 + rand_below(300));
      end
      ready_mode = READY_ALWAYS;
      wait_results_done();
      check_counters(1'b1);

      // Every row matches from here on
      stage = "dense rows";
      dense_id = add_settings(every_row_settings());
      commit(dense_id, die_mask(0), 1'b0, 1'b1);
      first = stripes.size();
      for (int k = 0; k < 3; k++)
        void'(next_stripe(dense_id, ROWS_PER_PAGE, ROWS_PER_PAGE));

      // Store a whole stripe behind a held result stream, then drain it with
      // ingest idle. No slot write then takes a bank from an emit read, so
      // every page must leave on consecutive cycles.
      ready_mode = READY_LOW;
      plan_stripes(first, 1, 0, 0, 0, 0);
      wait_all_sent();
      wait_cycles(100);
      progress("stripe with every row matching stored, drained with result_tready high");
      gap_check = 1'b1;
      ready_mode = READY_ALWAYS;
      wait_results_done();
      gap_check = 1'b0;

      // Two more with ingest running and result_tready in short bursts and single pulses
      stage = "dense bursts";
      plan_stripes(first + 1, 2, 0, 6, 0, 0);
      ready_mode = READY_BURSTS;
      progress("2 stripes with every row matching, result_tready in random bursts");
      wait_results_done();
      ready_mode = READY_ALWAYS;
      check_counters(1'b1);

      // Toggled and held result_tready, with a CRC error in every stripe
      stage = "ready patterns";
      set_id = new_settings(30, 60);
      commit(set_id, die_mask(0), 1'b0, 1'b0);
      first = stripes.size();
      for (int k = 0; k < 3; k++) begin
        void'(next_stripe(set_id, 8, 20));
        corrupt_stored_crc(page_of(first + k, data_die_near(first + k, 8)));
      end
      plan_stripes(first, 3, 0, 6, 0, 0);
      progress("3 degraded stripes with a wrong stored CRC in each, result_tready toggled and held");
      ready_patterns();
      wait_results_done();
      check_counters(1'b1);
    endtask

    // Result ready patterns

    // Beats still to be taken of the page that is leaving
    function int beats_left();
      return page_in_output ? expected_beats.size() : 0;
    endfunction

    function bit status_page();
      return expected_beats.size() > 0 && expected_beats[expected_beats.size() - 1].user[23];
    endfunction

    function bit pattern_fits(int pattern, int left, bit status);
      case (pattern)
        0:       return !status && left >= 16;
        1:       return !status && left >= 8;
        2:       return !status && left >= 1 && left <= 3;
        3:       return !status && left >= 2;
        4:       return !status && left >= 1;
        5:       return status && left >= 1 && left <= 4;
        6:       return status && left >= 2;
        default: return status && left >= 3;
      endcase
    endfunction

    function string ingest_state();
      return drive_page >= 0 ? "ingest busy" : "ingest idle";
    endfunction

    // Toggle result_tready every cycle, then raise it for good
    task toggle_ready(int cycles, string where);
      int edges;
      int write_misses;
      int taken;
      edges = toggle_edges;
      write_misses = toggle_write_misses;
      taken = beats_taken;
      ready_mode = READY_TOGGLE;
      repeat (cycles) @(negedge clk_core);
      ready_mode = READY_ALWAYS;
      progress($sformatf("result_tready toggled %s for %0d cycles: %0d high edges inside a page, %0d beats taken",
                         where, cycles, toggle_edges - edges, beats_taken - taken));
      progress($sformatf("%0d of these edges had no beat while a page was written into the leaving page's lane",
                         toggle_write_misses - write_misses));
      if (toggle_edges == edges)
        fail($sformatf("result_tready toggled %s without an edge inside a page", where));
    endtask

    // Let some beats go, hold result_tready low, then raise it for good.
    // A left count below 0 asks for the hold just after a page's last beat.
    task hold_ready(int credits, int left, bit offered, int release_beats, string where);
      int taken;
      int stable;
      int waited;
      int release_count;
      ready_credits = credits;
      ready_mode = READY_CREDITS;
      waited = 0;
      do begin
        @(negedge clk_core);
        waited++;
      end while ((ready_credits > 0 || result_tready) && waited < DRAIN_LIMIT);
      if (ready_credits > 0) begin
        fail($sformatf("%0d of %0d beats before the hold %s were not taken in %0d cycles", ready_credits, credits,
                       where, DRAIN_LIMIT));
        ready_mode = READY_ALWAYS;
        return;
      end

      // Check that the hold begins where it was meant to
      if (left < 0 && !last_taken.last)
        fail($sformatf("hold %s began before the page's last beat was taken", where));
      else if (left >= 0 && (expected_beats.size() != left || !page_in_output))
        fail($sformatf("hold %s began with %0d beats of page seq %h left, %0d planned", where,
                       expected_beats.size(), current_seq, left));

      taken = beats_taken;
      stable = stable_edges;
      repeat (HOLD_CYCLES) @(negedge clk_core);
      if (beats_taken != taken)
        fail($sformatf("%0d beats taken while result_tready was held low %s", beats_taken - taken, where));
      if (offered && !result_tvalid)
        fail($sformatf("result_tvalid is low after %0d cycles with result_tready held low %s", HOLD_CYCLES, where));
      if (result_tvalid) begin
        load_head();
        if (expected_beats.size() == 0)
          fail($sformatf("beat (%s) offered after the hold %s, none predicted",
                         describe_user(result_tuser, result_tlast), where));
        else if (result_tuser != expected_beats[0].user || result_tlast != expected_beats[0].last)
          fail($sformatf("beat (%s) offered after the hold %s, %s predicted", describe_user(result_tuser, result_tlast),
                         where, next_expected()));
        else if (result_tdata != expected_beats[0].data)
          fail($sformatf("tdata of beat (%s) offered after the hold %s differs from the prediction",
                         describe_user(result_tuser, result_tlast), where));
      end
      progress($sformatf("result_tready held low %s for %0d cycles, %s at its end: beat (%s) stable for %0d edges",
                         where, HOLD_CYCLES, ingest_state(), result_tvalid ? describe_user(result_tuser, result_tlast)
                         : "none offered", stable_edges - stable));

      // The offered beat goes at the rising edge and the waiting one at the next
      release_count = result_tvalid ? release_beats : 0;
      ready_mode = READY_ALWAYS;
      for (int k = 0; k <= release_count; k++) begin
        string edge_name;
        @(negedge clk_core);
        if (k == 0)
          edge_name = "its last edge";
        else if (k == 1)
          edge_name = "the rising edge";
        else
          edge_name = "the edge after the rising one";
        if (beats_taken != taken + k) begin
          fail($sformatf("%0d beats taken from the hold %s up to %s, %0d expected", beats_taken - taken, where,
                         edge_name, k));
          break;
        end
      end
    endtask

    // Apply every pattern once, each where the page now leaving allows it
    task ready_patterns();
      string names[8];
      bit toggled[8];
      bit applied[8];
      int pending;
      names = '{"in mid-page", "in mid-page", "at a page end", "on a page's last beat", "after a page's last beat",
                "at a status beat", "on a status beat", "on the beat before a status beat"};
      toggled = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      applied = '{default: 1'b0};
      pending = 8;
      while (pending > 0) begin
        int left;
        bit status;
        int pick;
        string where;
        @(negedge clk_core);
        left = beats_left();
        status = status_page();
        pick = -1;
        for (int k = 0; k < 8; k++)
          if (pick < 0 && !applied[k] && pattern_fits(k, left, status))
            pick = k;
        if (pick < 0) begin
          if (all_sent() && entries_consumed == entries_created && expected_beats.size() == 0) begin
            string missing;
            missing = "";
            for (int k = 0; k < 8; k++)
              if (!applied[k])
                missing = {missing, toggled[k] ? " toggled " : " held low ", names[k]};
            fail($sformatf("stream drained before these result_tready patterns:%s", missing));
            return;
          end
          continue;
        end
        applied[pick] = 1'b1;
        pending--;
        where = $sformatf("%s (page seq %h with %0d beats left, %s)", names[pick], current_seq, left, ingest_state());
        case (pick)
          0:       toggle_ready(2 * left + 20, where);
          1:       hold_ready(left / 2, left - left / 2, 1'b1, 2, where);
          2:       toggle_ready(80, where);
          3:       hold_ready(left - 1, 1, 1'b1, 1, where);
          4:       hold_ready(left, -1, 1'b0, 1, where);
          5:       toggle_ready(80, where);
          6:       hold_ready(left - 1, 1, 1'b1, 1, where);
          default: hold_ready(left - 2, 2, 1'b1, 2, where);
        endcase
      end
    endtask

    // CRC errors in survivors, parity and a healthy stripe
    task test_crc_errors();
      int set_id;
      int first;
      int list[$];
      int quiet_page;
      int parity_page;
      int healthy_page;
      int tagged_page;
      int position;
      stage = "setup";
      set_id = add_settings(top_bit_settings(rand_below(COLUMNS)));
      commit(set_id, die_mask(15), 1'b0, 1'b0);
      next_base = 16'(rand32());
      next_number = 16'd13;
      first = stripes.size();
      for (int k = 0; k < 4; k++)
        void'(next_stripe(set_id, 1, ROWS_PER_PAGE));

      // Stripe 13: a survivor with no matching row and a flipped bit
      quiet_page = page_of(first, 4);
      shape_rows(pages[quiet_page].data, set_id, 0, 0);
      refresh_stripe(first);
      corrupt_data(quiet_page, set_id);

      // Stripe 14: corrupted parity, stripe 15: healthy with a corrupted page
      parity_page = page_of(first + 1, stripes[first + 1].parity_die);
      corrupt_data(parity_page, set_id);
      healthy_page = page_of(first + 2, 6);
      corrupt_data(healthy_page, set_id);

      // Stripe 16: a survivor with rows and a wrong stored CRC
      tagged_page = page_of(first + 3, 9);
      corrupt_stored_crc(tagged_page);

      // The quiet page goes early, so that its failure is the first in time and order
      stripe_pages(first, 15, 1'b0, 1'b0, list);
      for (int i = 0; i < list.size(); i++)
        if (list[i] == quiet_page) begin
          list.delete(i);
          break;
        end
      position = rand_below(4);
      list.insert(position, quiet_page);
      plan_append(list, 3);
      for (int k = 1; k < 4; k++) begin
        stripe_pages(first + k, 15, 1'b1, k == 2, list);
        plan_append(list, 3);
      end
      plan_flush();
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      count_stalls = 1'b1;
      stage = "traffic";
      progress("four stripes with failed die 15 and four corrupted pages");
      begin_stream(stripes[first].base);
      wait_results_done();
      // Six failed checks: the quiet survivor and its rebuilt page, the parity
      // page (counted, but with no status beat since it holds no slot) and its
      // rebuilt page, and the survivor with the wrong stored CRC and its rebuilt page
      if (model_crc_errors != 6)
        fail($sformatf("bench model counts %0d CRC errors, 6 planned", model_crc_errors));
      if (!model_first_valid || model_first_seq != pages[quiet_page].seq)
        fail($sformatf("first status beat was for seq %h, expected the quiet page %h", model_first_seq,
                       pages[quiet_page].seq));
      check_counters(1'b1);
    endtask

    // Failed-die map changes, refused writes and an abort with resend
    task test_map_change();
      int set_id;
      int stripe_a;
      int stripe_b;
      int stripe_c;
      int stripe_d;
      int stripe_e;
      int stripe_f;
      int stripe_g;
      int stripe_h;
      int set_a;
      int set_b;
      int set_c;
      int missing;
      int list[$];
      int resend[$];
      logic [31:0] status;
      stage = "setup";
      set_id = new_settings(20, 50);
      commit(set_id, 16'h0, 1'b0, 1'b0);
      next_base = 16'(rand32());
      next_number = 16'd1;
      stripe_a = next_stripe(set_id, 0, ROWS_PER_PAGE);
      stripe_b = next_stripe(set_id, 0, ROWS_PER_PAGE);
      stripe_c = next_stripe(set_id, 0, ROWS_PER_PAGE);
      stripe_d = next_stripe(set_id, 0, ROWS_PER_PAGE);
      stripe_e = next_stripe(set_id, 0, ROWS_PER_PAGE);
      stripe_f = next_stripe(set_id, 0, ROWS_PER_PAGE);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      count_stalls = 1'b1;

      // Healthy stripe, then a new map between stripes
      stage = "healthy stripe";
      stripe_pages(stripe_a, -1, 1'b1, 1'b0, list);
      plan_append(list, 0);
      plan_flush();
      begin_stream(stripes[stripe_a].base);
      wait_all_sent();
      stage = "map change between stripes";
      commit(set_id, die_mask(6), 1'b0, 1'b1);
      progress("die 6 failed between stripes");
      stripe_pages(stripe_b, 6, 1'b0, 1'b1, list);
      move_page(list, page_of(stripe_b, 6), 7);
      plan_append(list, 0);

      // The page of die 6 in stripe C comes late, while the commit below waits
      stripe_pages(stripe_c, 6, 1'b0, 1'b1, list);
      move_page(list, page_of(stripe_c, 6), list.size() - 2);
      plan_append(list, 6);

      // Commit a new map while stripe C is open
      stage = "map change with an open stripe";
      while (!stripes[stripe_c].open)
        @(posedge clk_core);
      commit_start(set_id, die_mask(9), 1'b0, 1'b0);
      stripe_pages(stripe_d, 9, 1'b0, 1'b0, list);
      plan_append(list, 0);
      plan_flush();
      wait_cycles(300);
      if (stripes[stripe_c].open) begin
        read_status(status);
        if (!status[STATUS_COMMIT_BUSY])
          fail("COMMIT_BUSY is 0 while a map change waits for an open stripe");
        apb_write_refused(REG_CONTROL, CONTROL_COMMIT);
        progress("commit waits for the open stripe, a second commit was refused");
        if (progress_of(page_of(stripe_c, 6)) != 0)
          fail("the page of die 6 in stripe C was accepted before the commit began to wait");
      end else begin
        fail("stripe C closed before the waiting commit could be checked");
      end
      commit_finish();

      // A map naming two dies is refused
      stage = "two-die map";
      apb_write_refused(REG_FAILED_DIE_MAP, 32'h0000_0201);
      apb_expect(REG_FAILED_DIE_MAP, {16'd0, die_mask(9)}, "FAILED_DIE_MAP after a refused write");
      wait_all_sent();
      commit(set_id, 16'h0, 1'b0, 1'b1);

      // Die 7 fails while stripes E and F are open
      stage = "die fails in an open stripe";
      stripe_pages(stripe_e, 7, 1'b1, 1'b0, list);
      for (int i = 0; i < 10; i++)
        send_queue.push_back(list[i]);
      stripe_pages(stripe_f, 7, 1'b0, 1'b0, list);
      for (int i = 0; i < 3; i++)
        send_queue.push_back(list[i]);

      // The new map is written ahead, so that the abort follows the last beat at once
      write_settings(set_id, die_mask(7));
      wait_all_sent();
      ingest_pause = 1'b1;
      progress("die 7 fails with stripes E and F open, commit with abort");
      commit_request(set_id, die_mask(7), 1'b1, 1'b0);
      commit_finish();
      stage = "resend after abort";
      stripe_pages(stripe_e, 7, 1'b0, 1'b0, list);
      plan_append(list, 0);
      stripe_pages(stripe_f, 7, 1'b0, 1'b0, list);
      plan_append(list, 6);
      plan_flush();
      ingest_pause = 1'b0;
      wait_results_done();
      check_counters(1'b1);

      // Open stripe G under set A with five pages, then load set B
      stage = "abort over a waiting commit";
      set_a = new_settings(20, 50);
      set_b = new_settings(20, 50);
      set_c = new_settings(20, 50);
      commit(set_a, 16'h0, 1'b0, 1'b1);
      stripe_g = next_stripe(set_a, 1, ROWS_PER_PAGE);
      stripe_h = next_stripe(set_a, 1, ROWS_PER_PAGE);
      missing = page_of(stripe_g, data_die_near(stripe_g, 12));
      stripe_pages(stripe_g, -1, 1'b1, 1'b0, list);
      foreach (list[i])
        if (list[i] == missing) begin
          list.delete(i);
          break;
        end
      for (int i = 0; i < 5; i++)
        send_queue.push_back(list.pop_front());
      wait_all_sent();
      if (!stripes[stripe_g].open)
        fail("stripe G is not open after its first five pages");
      progress($sformatf("stripe %h open under settings set %0d with five pages, back end paused",
                         stripes[stripe_g].number, set_a));
      commit(set_b, 16'h0, 1'b0, 1'b0);

      // Commit set C, whose load waits for stripe G under the older set A
      commit_start(set_c, 16'h0, 1'b0, 1'b0);
      wait_cycles(200);
      read_status(status);
      if (!status[STATUS_COMMIT_BUSY])
        fail("COMMIT_BUSY is 0 although the load of set C waits for stripe G");
      apb_write_refused(REG_CONTROL, CONTROL_COMMIT);
      progress($sformatf("commit of set %0d waits for stripe %h, a second COMMIT without ABORT was refused", set_c,
                         stripes[stripe_g].number));

      // Fail the die of the missing page and send the rest of stripe G
      foreach (list[i])
        send_queue.push_back(list[i]);
      wait_all_sent();
      ingest_pause = 1'b1;
      wait_cycles(100);
      read_status(status);
      if (!status[STATUS_COMMIT_BUSY] || !stripes[stripe_g].open)
        fail($sformatf("the load of set C no longer waits for stripe G (STATUS %h)", status));
      progress($sformatf("die %0d fails with its page of stripe %h unread, FAILED_DIE_MAP then COMMIT with ABORT",
                         pages[missing].die, stripes[stripe_g].number));
      apb_write(REG_FAILED_DIE_MAP, {16'd0, die_mask(pages[missing].die)});
      commit_request(set_c, die_mask(pages[missing].die), 1'b1, 1'b0);
      commit_finish();

      // Resend G from its first page, then H, under set C and the new map
      stage = "resend after abort over a waiting commit";
      stripe_pages(stripe_g, pages[missing].die, 1'b0, 1'b0, list);
      plan_append(list, 0);
      stripe_pages(stripe_h, pages[missing].die, 1'b0, 1'b0, list);
      plan_append(list, 6);
      plan_flush();
      ingest_pause = 1'b0;
      wait_results_done();
      if (stripes[stripe_g].set_id != set_c || stripes[stripe_h].set_id != set_c)
        fail($sformatf("bench model stamped the resent stripes with sets %0d and %0d, set C is %0d",
                       stripes[stripe_g].set_id, stripes[stripe_h].set_id, set_c));
      progress($sformatf("stripe %h rebuilt, its rebuilt page filtered with set %0d, earlier pages with set %0d",
                         stripes[stripe_g].number, set_c, set_a));
      check_counters(1'b1);
    endtask

    // Replace the open request by a COMMIT with ABORT and a new map
    task abort_commit(int set_id, logic [15:0] map);
      held_set = set_id;
      held_map = map;
      model_set = set_id;
      model_map = map;
      apb_write(REG_CONTROL, CONTROL_COMMIT | CONTROL_ABORT);
      commit_time = $realtime - APB_PERIOD;
      discard_open_stripes();
    endtask

    // Reset the core, then commit the old map with the working predicates
    task race_start(int set_id);
      pulse_core_reset();
      wait_core_ready();
      apb_write(REG_FAILED_DIE_MAP, {16'd0, die_mask(RACE_OLD_DIE)});
      commit_request(set_id, die_mask(RACE_OLD_DIE), 1'b0, 1'b0);
      commit_finish();
      next_number = (16'(rand32()) & 16'hFFF0) | 16'(RACE_PARITY_DIE);
      next_base = 16'(rand32());
    endtask

    // Wait for COMMIT_BUSY, then check a stripe that needs the new map
    task race_finish(int stripe, int offset, string origin, int errors);
      realtime busy_ns;
      int list[$];
      string verdict;
      wait_status_bit(STATUS_COMMIT_BUSY, 1'b0, 4000.0, "COMMIT with ABORT did not complete");
      busy_ns = $realtime - commit_time;
      stripe_pages(stripe, RACE_NEW_DIE, 1'b0, 1'b0, list);
      plan_append(list, 0);
      plan_flush();
      ingest_pause = 1'b0;
      wait_results_done();
      if (error_count == errors)
        check_counters(1'b0);
      verdict = error_count == errors ? "rebuilt, every page in order" : "failed";
      progress($sformatf("ABORT %0d clk_apb cycles after %s: COMMIT_BUSY read 0 after %0.1f ns, stripe %h %s",
                         offset, origin, busy_ns, stripes[stripe].number, verdict));
    endtask

    // Commit new predicates with the same map under an open stripe, then
    // replace that commit by one with ABORT and a new map. The plain commit
    // and the map write are queued together, so the CONTROL write with
    // ABORT completes exactly offset clk_apb cycles after the plain one.
    // The APB master takes three cycles a transfer, so with the map write
    // between them the offset is six at the least.
    task race_after_commit(int offset, int set_old, int set_new);
      int stripe;
      int list[$];
      int errors;
      errors = error_count;
      stage = $sformatf("ABORT %0d cycles after a commit", offset);
      race_start(set_old);

      // Seven pages of a stripe degraded by the old die, then a pause
      stripe = next_stripe(set_old, 0, ROWS_PER_PAGE);
      stripe_pages(stripe, RACE_OLD_DIE, 1'b0, 1'b0, list);
      foreach (list[i])
        if (list[i] == page_of(stripe, RACE_NEW_DIE)) begin
          list.delete(i);
          break;
        end
      for (int i = 0; i < 7; i++)
        send_queue.push_back(list[i]);
      begin_stream(stripes[stripe].base);
      wait_all_sent();
      ingest_pause = 1'b1;
      if (!stripes[stripe].open)
        fail($sformatf("stripe %h is not open after seven pages", stripes[stripe].number));

      // Plain commit, new map, then ABORT
      write_settings(set_new, die_mask(RACE_OLD_DIE));
      held_set = set_new;
      model_set = set_new;
      @(posedge clk_apb);
      #0.1;
      fork
        apb_write(REG_CONTROL, CONTROL_COMMIT);
        begin
          #0.01;
          apb_write(REG_FAILED_DIE_MAP, {16'd0, die_mask(RACE_NEW_DIE)});
        end
      join_none
      repeat (offset) @(posedge clk_apb);
      #0.1;
      abort_commit(set_new, die_mask(RACE_NEW_DIE));
      race_finish(stripe, offset, "the plain commit", errors);
    endtask

    // Write the new set and map, pulse rst_core_n for its minimum time, and
    // commit them with ABORT while the core reloads the old set. The
    // release comes about 4 ns after a clk_apb edge, and the CONTROL write
    // completes at the offset-th clk_apb edge after it.
    task race_after_reset(int offset, int set_old, int set_new);
      int stripe;
      int errors;
      errors = error_count;
      stage = $sformatf("ABORT %0d cycles after rst_core_n", offset);
      race_start(set_old);
      write_settings(set_new, die_mask(RACE_NEW_DIE));
      @(posedge clk_apb);
      fork
        begin
          repeat (2) @(posedge clk_apb);
          #0.3;
          pulse_core_reset();
        end
      join_none
      repeat (offset - 1) @(posedge clk_apb);
      #0.1;
      abort_commit(set_new, die_mask(RACE_NEW_DIE));
      stripe = next_stripe(set_new, 0, ROWS_PER_PAGE);
      begin_stream(stripes[stripe].base);
      race_finish(stripe, offset, "the release of rst_core_n", errors);
    endtask

    // COMMIT with ABORT and a new map in every clk_apb cycle across a load
    // and across the reload after rst_core_n, each followed by a stripe
    // whose failed die is the new one
    task test_abort_race();
      int sets[2];
      int point;
      string failed;
      stage = "setup";
      sets[0] = new_settings(20, 50);
      sets[1] = new_settings(20, 50);
      write_settings(sets[1], die_mask(RACE_OLD_DIE));
      dse_tb_probe_pkg::enable = 1'b1;
      probe_strict = 1'b1;
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      count_stalls = 1'b0;
      point = 0;
      failed = "";
      progress($sformatf("die %0d failed, then die %0d with ABORT %0d to %0d clk_apb cycles after a commit",
                         RACE_OLD_DIE, RACE_NEW_DIE, RACE_COMMIT_FIRST, RACE_COMMIT_LAST));
      for (int offset = RACE_COMMIT_FIRST; offset <= RACE_COMMIT_LAST; offset++) begin
        int errors;
        errors = error_count;
        race_after_commit(offset, sets[(point + 1) % 2], sets[point % 2]);
        if (error_count != errors)
          failed = {failed, $sformatf(" commit+%0d", offset)};
        point++;
      end
      progress($sformatf("ABORT 1 to %0d clk_apb cycles after the release of rst_core_n", RACE_RELOAD_LAST));
      for (int offset = 1; offset <= RACE_RELOAD_LAST; offset++) begin
        int errors;
        errors = error_count;
        race_after_reset(offset, sets[(point + 1) % 2], sets[point % 2]);
        if (error_count != errors)
          failed = {failed, $sformatf(" reset+%0d", offset)};
        point++;
      end
      if (failed != "")
        progress($sformatf("offsets that failed:%s", failed));
    endtask

    // New settings in mid-stripe under degraded traffic
    task test_settings_midstripe();
      int set_one;
      int set_two;
      int set_three;
      int first;
      int list[$];
      logic [31:0] status;
      stage = "setup";
      set_one = new_settings(20, 50);
      set_two = new_settings(20, 50);
      set_three = new_settings(20, 50);
      commit(set_one, die_mask(0), 1'b0, 1'b0);
      next_base = 16'(rand32());
      next_number = 16'd1;
      first = stripes.size();
      for (int k = 0; k < 4; k++)
        void'(next_stripe(-1, 0, 0));
      plan_stripes(first, 4, 0, 6, 0, 0);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      count_stalls = 1'b1;
      stage = "traffic";
      begin_stream(stripes[first].base);

      // Second set early in the first stripe
      while (pages_accepted(first) < 4)
        @(posedge clk_core);
      stage = "second commit";
      progress("commit of a second set in mid-stripe");
      commit(set_two, die_mask(0), 1'b0, 1'b1);

      // Pause with the first two stripes open, then commit the third set
      stage = "third commit";
      while (!stripes[first + 1].open)
        @(posedge clk_core);
      ingest_pause = 1'b1;
      while (drive_page >= 0)
        @(posedge clk_core);
      if (!stripes[first].open)
        fail("the first stripe closed before the third commit");
      progress("commit of a third set while the first set is still in use");
      commit_start(set_three, die_mask(0), 1'b0, 1'b1);
      ingest_pause = 1'b0;
      wait_cycles(200);
      read_status(status);
      if (stripes[first].open && !status[STATUS_COMMIT_BUSY])
        fail("COMMIT_BUSY is 0 while the oldest generation is still in use");
      commit_finish();
      stage = "traffic";
      wait_results_done();
      if (stripes[first].set_id != set_one || stripes[first + 1].set_id != set_two
          || stripes[first + 2].set_id != set_three)
        fail($sformatf("stripes were stamped with sets %0d %0d %0d, planned %0d %0d %0d", stripes[first].set_id,
                       stripes[first + 1].set_id, stripes[first + 2].set_id, set_one, set_two, set_three));
      check_counters(1'b1);

      // A load that waits only for the last page of the older generation
      stage = "last page of the older generation";
      begin
        int set_four;
        int set_five;
        int set_dense;
        int stripe_s;
        int stripe_t;
        int last_page;
        int next_page;
        set_four = new_settings(30, 60);
        set_five = new_settings(20, 50);
        set_dense = add_settings(every_row_settings());
        ready_mode = READY_ALWAYS;
        dse_tb_probe_pkg::enable = 1'b1;
        commit(set_four, 16'h0, 1'b0, 1'b1);
        stripe_s = next_stripe(set_four, 1, ROWS_PER_PAGE);
        stripe_t = next_stripe(set_five, 1, ROWS_PER_PAGE);

        // Send all of stripe S but its newest page and let the results drain
        last_page = page_of(stripe_s, stripes[stripe_s].parity_die == NUM_DIES - 1 ? NUM_DIES - 2 : NUM_DIES - 1);
        stripe_pages(stripe_s, -1, 1'b0, 1'b0, list);
        foreach (list[i])
          if (list[i] != last_page)
            send_queue.push_back(list[i]);
        wait_all_sent();
        while (entries_consumed != entries_created || expected_beats.size() != 0)
          @(posedge clk_core);

        // New settings for T, whose newest page then waits in a slot for S
        commit(set_five, 16'h0, 1'b0, 1'b0);
        next_page = page_of(stripe_t, stripes[stripe_t].parity_die == NUM_DIES - 1 ? NUM_DIES - 2 : NUM_DIES - 1);
        send_one(next_page);

        // Ask for a third set, which must wait until the last page of S is filtered
        commit_start(set_dense, 16'h0, 1'b0, 1'b1);
        wait_cycles(100);
        read_status(status);
        if (!status[STATUS_COMMIT_BUSY])
          fail("COMMIT_BUSY is 0 while stripe S of the older generation is open");
        progress("last page of stripe S sent while a load of its generation waits");
        send_one(last_page);
        commit_finish();
        progress($sformatf("last page of stripe S was stored in lane %0d", lane_of(pages[last_page].data)));

        stripe_pages(stripe_t, -1, 1'b0, 1'b0, list);
        foreach (list[i])
          if (list[i] != next_page)
            send_queue.push_back(list[i]);
        wait_results_done();
      end
      check_counters(1'b1);

      // Stall the opening page of a stripe after its first beats
      stage = "opening page waits for a slot";
      begin
        int set_a;
        int set_b;
        int opener;
        int stalled_beat;
        int rest[$];
        set_a = new_settings(30, 60);
        set_b = new_settings(30, 60);
        commit(set_a, 16'h0, 1'b0, 1'b1);
        ready_mode = READY_LOW;
        first = stripes.size();
        for (int k = 0; k < 4; k++)
          void'(next_stripe(set_a, 8, ROWS_PER_PAGE));

        // Fill the 24 slots with the first stripe and nine pages of the second
        stripe_pages(first, -1, 1'b0, 1'b0, list);
        foreach (list[i])
          send_queue.push_back(list[i]);
        stripe_pages(first + 1, -1, 1'b0, 1'b0, rest);
        for (int i = 0; i < 9; i++)
          send_queue.push_back(rest.pop_front());
        wait_all_sent();
        if (entries_created - entries_consumed != SLOTS_TOTAL)
          fail($sformatf("%0d pages wait in slots, %0d planned", entries_created - entries_consumed, SLOTS_TOTAL));

        // Offer a page of the third stripe, which stalls after its first beats
        stripe_pages(first + 2, -1, 1'b0, 1'b0, list);
        opener = list.pop_front();
        send_queue.push_back(opener);
        wait_cycles(400);
        stalled_beat = drive_page == opener ? drive_beat : -1;
        if (stalled_beat < 1 || stalled_beat > 3 || !ingest_tvalid || ingest_tready)
          fail($sformatf("page seq %h of stripe %h is not stalled after its first beats with every slot full %s",
                         pages[opener].seq, stripes[first + 2].number,
                         $sformatf("(beat %0d, tready %b)", stalled_beat, ingest_tready)));
        else if (!stripes[first + 2].open || stripes[first + 2].set_id != set_a)
          fail("bench model did not open the third stripe under set A at its first beat");
        progress($sformatf("stripe %h opened by seq %h, ingest_tready low at beat %0d, commit of set %0d",
                           stripes[first + 2].number, pages[opener].seq, stalled_beat, set_b));
        commit(set_b, 16'h0, 1'b0, 1'b0);
        if (drive_page != opener || drive_beat != stalled_beat)
          fail("the opening page took more beats during the commit, so a slot was free");

        // Drain the slots and send the rest, then one stripe under set B
        foreach (rest[i])
          send_queue.push_back(rest[i]);
        foreach (list[i])
          send_queue.push_back(list[i]);
        stripe_pages(first + 3, -1, 1'b0, 1'b0, list);
        plan_append(list, 0);
        plan_flush();
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        wait_results_done();
        if (stripes[first + 2].set_id != set_a || stripes[first + 3].set_id != set_b)
          fail($sformatf("bench model stamped stripes with sets %0d and %0d, planned %0d and %0d",
                         stripes[first + 2].set_id, stripes[first + 3].set_id, set_a, set_b));
        progress($sformatf("stripe %h filtered with set %0d, stripe %h with set %0d", stripes[first + 2].number,
                           set_a, stripes[first + 3].number, set_b));
      end
      check_counters(1'b1);
    endtask

    function void lane_usage(output int used[NUM_LANES], output bit complete);
      complete = 1'b1;
      for (int lane = 0; lane < NUM_LANES; lane++)
        used[lane] = 0;
      foreach (slotted_data[i]) begin
        int data;
        data = slotted_data[i];
        if (!consumed_seq.exists(int'(seq_of(data)))) begin
          if (lane_of(data) >= 0)
            used[lane_of(data)]++;
          else
            complete = 1'b0;
        end
      end
    endfunction

    function int head_lane();
      int data;
      data = -1;
      if (expected_beats.size() > 0)
        data = current_data;
      else if (entry_of_seq.exists(int'(head_seq)))
        data = entry_of_seq[int'(head_seq)].data;
      return data >= 0 ? lane_of(data) : -1;
    endfunction

    task send_one(int id);
      send_queue.push_back(id);
      wait_page(id, 2);
      wait_cycles(12);
    endtask

    // Let exactly the oldest page out of the engine and wait until its slot is free
    task free_head(output bit ok);
      int waited;
      load_head();
      ok = 1'b0;
      if (expected_beats.size() == 0 || head_lane() < 0)
        return;
      ready_credits = expected_beats.size();
      ready_mode = READY_CREDITS;
      waited = 0;
      while (ready_credits > 0 && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      if (ready_credits > 0) begin
        fail($sformatf("page seq %h was not sent within 4000 cycles", current_seq));
        return;
      end
      wait_cycles(30);
      ok = 1'b1;
    endtask

    task test_shared_lane();
      int set_id;
      int first;
      int used[NUM_LANES];
      bit complete;
      bit ok;
      int list[$];
      stage = "setup";
      set_id = new_settings(35, 60);
      commit(set_id, die_mask(15), 1'b0, 1'b0);
      dse_tb_probe_pkg::enable = 1'b1;
      probe_strict = 1'b1;
      next_base = 16'(rand32());
      next_number = 16'd1;
      first = stripes.size();
      for (int k = 0; k < 5; k++)
        void'(next_stripe(set_id, 1, ROWS_PER_PAGE));
      ready_mode = READY_CREDITS;
      ready_credits = 0;
      count_stalls = 1'b1;
      begin_stream(stripes[first].base);

      // Fill 15 slots with the first stripe
      stage = "fill";
      stripe_pages(first, 15, 1'b0, 1'b0, list);
      foreach (list[i])
        send_queue.push_back(list[i]);
      wait_all_sent();
      wait_cycles(200);

      for (int round = 1; round <= 3 && shared_lane_found < 0; round++) begin
        int target;
        int refill[$];
        int last_page;
        int refills_used;
        target = first + round;
        stage = $sformatf("round %0d", round);

        // Every page of the target stripe but its last survivor, freeing slots as needed
        last_page = page_of(target, 14);
        list.delete();
        for (int die = 0; die < NUM_DIES; die++) begin
          int id;
          id = page_of(target, die);
          if (die != 15 && id != last_page && !page_progress.exists(id))
            list.push_back(id);
        end
        shuffle(list);
        foreach (list[i]) begin
          int free_total;
          lane_usage(used, complete);
          free_total = SLOTS_TOTAL - used[0] - used[1] - used[2] - used[3];
          while (!pages[list[i]].parity && free_total < 1) begin
            free_head(ok);
            if (!ok)
              break;
            lane_usage(used, complete);
            free_total = SLOTS_TOTAL - used[0] - used[1] - used[2] - used[3];
          end
          send_one(list[i]);
        end

        // Refill from the next stripe until two slots are free in one lane only
        refill.delete();
        for (int die = 0; die < 14; die++)
          if (die != stripes[target + 1].parity_die)
            refill.push_back(page_of(target + 1, die));
        shuffle(refill);
        refills_used = 0;
        forever begin
          int free_count[NUM_LANES];
          int free_total;
          int free_lane;
          lane_usage(used, complete);
          if (!complete) begin
            wait_cycles(20);
            continue;
          end
          free_total = 0;
          free_lane = -1;
          for (int lane = 0; lane < NUM_LANES; lane++) begin
            free_count[lane] = SLOTS_PER_LANE - used[lane];
            free_total += free_count[lane];
            if (free_count[lane] > 0)
              free_lane = lane;
          end
          if (free_total == 2 && free_count[free_lane] == 2) begin
            shared_lane_found = free_lane;
            break;
          end
          if (free_total >= 2 || (free_total == 1 && head_lane() != free_lane)) begin
            if (refills_used >= 6 || refills_used >= refill.size())
              break;
            send_one(refill[refills_used]);
            refills_used++;
          end else begin
            free_head(ok);
            if (!ok)
              break;
          end
        end

        // Send the last survivor, into the shared lane if one was found
        if (shared_lane_found >= 0) begin
          int rebuilt_data;
          int changes;
          progress($sformatf("two free slots only in lane %0d, sending the last survivor", shared_lane_found));
          trace_lane = shared_lane_found;
          lane_trace.delete();
          send_one(last_page);
          wait_cycles(100);
          rebuilt_data = -1;
          foreach (slotted_data[i])
            if (seq_of(slotted_data[i]) == seq_of_die(stripes[target].base, stripes[target].parity_die, 15))
              rebuilt_data = slotted_data[i];
          if (rebuilt_data < 0 || lane_of(rebuilt_data) != shared_lane_found
              || lane_of(pages[last_page].data) != shared_lane_found)
            fail("the last survivor and the rebuilt page did not both go to the lane with the free slots");
          changes = 0;
          for (int i = 1; i < lane_trace.size(); i++)
            if (lane_trace[i] != lane_trace[i - 1])
              changes++;
          progress($sformatf("lane %0d bus: %0d beats, %0d changes between the two pages", shared_lane_found,
                             lane_trace.size(), changes));
          if (changes < 2)
            fail("beats of the last survivor and the rebuilt page did not alternate on the lane bus");
          trace_lane = -1;
        end else begin
          progress($sformatf("round %0d: no single-lane pattern after %0d refills", round, refills_used));
          lane_usage(used, complete);
          while (SLOTS_TOTAL - used[0] - used[1] - used[2] - used[3] < 2) begin
            free_head(ok);
            if (!ok) begin
              fail("no slot can be freed for the last survivor");
              break;
            end
            lane_usage(used, complete);
          end
          send_one(last_page);
        end
      end
      if (shared_lane_found < 0)
        fail("the free-slot pattern that makes a last survivor share its lane was not reached");

      // Send the remaining pages of the open stripes
      stage = "drain";
      ready_mode = READY_ALWAYS;
      for (int index = first; index < stripes.size(); index++) begin
        if (stripes[index].open) begin
          for (int die = 0; die < NUM_DIES; die++) begin
            int id;
            id = page_of(index, die);
            if (die != 15 && !page_progress.exists(id))
              send_queue.push_back(id);
          end
        end
      end
      wait_results_done();
      check_counters(1'b1);
    endtask

    // Core reset alone in mid-traffic
    task test_core_reset();
      int set_id;
      int first;
      int restart;
      int list[$];
      stage = "setup";
      set_id = new_settings(25, 50);
      commit(set_id, die_mask(0), 1'b0, 1'b0);
      next_base = 16'(rand32());
      next_number = 16'd1;
      first = stripes.size();
      for (int k = 0; k < 2; k++)
        void'(next_stripe(set_id, 0, ROWS_PER_PAGE));
      plan_stripes(first, 2, 0, 6, 0, 0);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      stage = "traffic";
      begin_stream(stripes[first].base);

      // Part of a new set, never committed
      while (send_queue.size() > 8)
        @(posedge clk_core);
      stage = "uncommitted writes";
      for (int p = 0; p < 3; p++)
        apb_write(pred_address(p, 2), rand32());
      apb_write(REG_TRUTH_BASE, rand32());
      apb_write(pred_address(1, 0), {25'd0, OP_TRUE, 4'd3});

      // Reset in the middle of a page, while a result beat is offered
      while (drive_page < 0 || drive_beat < 40 || !result_tvalid)
        @(posedge clk_core);
      stage = "core reset";
      progress($sformatf("rst_core_n for 4 cycles with die 0 failed, in beat %0d of a page", drive_beat));
      #0.1;
      pulse_core_reset();

      // Restart at a new stripe, first page not its first sequence number
      stage = "restart";
      next_number = 16'(rand32());
      skip_parity_die(0);
      next_base = 16'(rand32());
      restart = stripes.size();
      for (int k = 0; k < 2; k++)
        void'(next_stripe(set_id, 0, ROWS_PER_PAGE));
      stripe_pages(restart, 0, 1'b0, 1'b0, list);
      if (pages[list[0]].seq == stripes[restart].base)
        list.push_back(list.pop_front());
      plan_append(list, 0);
      stripe_pages(restart + 1, 0, 1'b0, 1'b0, list);
      plan_append(list, 6);
      plan_flush();
      first_ready_time = -1.0;
      first_accept_time = -1.0;
      begin_stream(stripes[restart].base);
      progress($sformatf("restart at stripe %h, merge expected from seq %h", stripes[restart].number,
                         stripes[restart].base));
      while (first_accept_time < 0.0)
        @(posedge clk_core);
      if (first_accept_time != first_ready_time)
        fail($sformatf("first beat after the reset accepted at %0.3f ns, ingest_tready rose at %0.3f ns",
                       first_accept_time, first_ready_time));
      wait_results_done();
      check_counters(1'b0);

      // Fail die 7 and send two stripes after a reset
      stage = "restart stripe, parity page first";
      commit(set_id, die_mask(7), 1'b0, 1'b1);
      pulse_core_reset();
      next_number = 16'(rand32()) & 16'hFFF0;
      next_base = 16'(rand32());
      first = stripes.size();
      for (int k = 0; k < 4; k++)
        void'(next_stripe(set_id, 1, ROWS_PER_PAGE));
      plan_stripes(first, 2, 7, 6, 0, 50);
      begin_stream(stripes[first].base);
      progress($sformatf("die 7 failed, stripes %h and %h from seq %h", stripes[first].number,
                         stripes[first + 1].number, stripes[first].base));
      wait_results_done();
      restart_without_slot(first + 2, page_of(first + 2, stripes[first + 2].parity_die), 7,
                           "parity page of a degraded stripe");

      // Restart on the failed die's page, with new stripe numbers
      stage = "restart stripe, failed die's page first";
      next_number = 16'(rand32());
      skip_parity_die(7);
      next_base = 16'(rand32());
      first = stripes.size();
      for (int k = 0; k < 2; k++)
        void'(next_stripe(set_id, 1, ROWS_PER_PAGE));
      restart_without_slot(first, page_of(first, 7), 7, "page of failed die 7");

      // Restart on a healthy stripe's parity page
      stage = "restart stripe, healthy parity page first";
      commit(set_id, 16'h0, 1'b0, 1'b1);
      next_number = 16'(rand32());
      next_base = 16'(rand32());
      first = stripes.size();
      for (int k = 0; k < 2; k++)
        void'(next_stripe(set_id, 1, ROWS_PER_PAGE));
      restart_without_slot(first, page_of(first, stripes[first].parity_die), -1, "parity page of a healthy stripe");
    endtask

    // Reset the core, then restart at a stripe whose first page takes no
    // slot, with a data page of the next stripe second. The merge must still
    // start at the first sequence number of the restart stripe.
    task restart_without_slot(int stripe, int first_page, int failed, string what);
      int list[$];
      int later[$];
      int early;
      stage = {stage, ", core reset"};
      pulse_core_reset();
      stripe_pages(stripe, failed, 1'b1, 1'b1, list);
      move_page(list, first_page, 0);
      stripe_pages(stripe + 1, failed, 1'b0, 1'b0, later);
      do
        early = rand_below(later.size() - 1);
      while (pages[later[early]].parity);
      list.insert(1, later[early]);
      later.delete(early);
      foreach (list[i])
        send_queue.push_back(list[i]);
      foreach (later[i])
        send_queue.push_back(later[i]);
      begin_stream(stripes[stripe].base);
      progress($sformatf("restart at stripe %h with the %s, then seq %h of stripe %h; merge expected from seq %h",
                         stripes[stripe].number, what, pages[list[1]].seq, stripes[stripe + 1].number,
                         stripes[stripe].base));
      wait_results_done();
      progress($sformatf("pages from seq %h on left in sequence order", stripes[stripe].base));
      check_counters(1'b0);
    endtask

    // APB reset alone in mid-traffic and in mid-commit
    task test_apb_reset();
      int set_one;
      int set_two;
      int first;
      int list[$];
      logic [31:0] status;
      stage = "setup";
      set_one = new_settings(25, 50);
      set_two = new_settings(25, 50);
      commit(set_one, die_mask(0), 1'b0, 1'b0);
      next_base = 16'(rand32());
      next_number = 16'd1;
      first = stripes.size();
      for (int k = 0; k < 4; k++)
        void'(next_stripe(-1, 0, 0));
      plan_stripes(first, 2, 0, 6, 0, 0);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      count_stalls = 1'b1;
      stage = "traffic";
      begin_stream(stripes[first].base);

      // Reset in mid-traffic, then an access in the first cycle
      while (send_queue.size() > 22)
        @(posedge clk_core);
      stage = "APB reset in traffic";
      progress("rst_apb_n for 4 cycles in mid-traffic");
      @(posedge clk_apb);
      #0.2;
      pulse_apb_reset();
      apb_write(pred_address(0, 1), 32'h1234_5678);
      apb_expect(pred_address(0, 1), 32'h1234_5678, "PRED_MASK[0] written after the reset");
      apb_expect(pred_address(1, 2), 32'h0, "PRED_VALUE[1] after rst_apb_n");
      apb_expect(REG_TRUTH_BASE, 32'h0, "TRUTH[0] after rst_apb_n");
      apb_expect(REG_FAILED_DIE_MAP, 32'h0, "FAILED_DIE_MAP after rst_apb_n");
      apb_expect(REG_ID, ID_VALUE, "ID after rst_apb_n");
      read_status(status);
      if (status[STATUS_COMMIT_BUSY])
        fail("COMMIT_BUSY is 1 after rst_apb_n");
      stage = "traffic";
      wait_all_sent();

      // Commit a map change while stripe C is open, reset during the wait
      stage = "APB reset in a commit";
      stripe_pages(first + 2, 0, 1'b0, 1'b0, list);
      for (int i = 0; i < 6; i++)
        send_queue.push_back(list.pop_front());
      while (!stripes[first + 2].open)
        @(posedge clk_core);
      commit_start(set_two, die_mask(3), 1'b0, 1'b1);
      wait_cycles(100);
      read_status(status);
      if (!status[STATUS_COMMIT_BUSY])
        fail("COMMIT_BUSY is 0 while a map change waits for an open stripe");
      progress("rst_apb_n while a map change waits for stripe C");
      pulse_apb_reset();
      model_set = set_one;
      model_map = die_mask(0);
      hold_new_stripes = 1'b0;
      read_status(status);
      if (status[STATUS_COMMIT_BUSY])
        fail("COMMIT_BUSY is 1 after rst_apb_n");
      plan_carry = list.pop_back();
      foreach (list[i])
        send_queue.push_back(list[i]);
      stripe_pages(first + 3, 0, 1'b0, 1'b0, list);
      plan_append(list, 6);
      plan_flush();
      stage = "traffic";
      wait_results_done();
      if (stripes[first + 3].set_id != set_one || stripes[first + 3].failed_die != 0)
        fail("bench model applied the abandoned commit");
      check_counters(1'b1);
    endtask

    // Resets from a random start and across a commit handshake
    task recovery(bit core_was_reset, int set_id, int failed);
      int first;
      wait_core_ready();
      commit(set_id, die_mask(failed), 1'b0, 1'b0);
      if (core_was_reset) begin
        next_number = 16'(rand32());
        next_base = 16'(rand32());
      end
      first = stripes.size();
      void'(next_stripe(set_id, 0, ROWS_PER_PAGE));
      plan_stripes(first, 1, failed, 0, 50, 0);
      if (core_was_reset)
        begin_stream(stripes[first].base);
      else
        ingest_pause = 1'b0;
      wait_results_done();
    endtask

    task test_resets();
      int set_id;
      int failed;
      int sweep_set[2];
      stage = "random start";
      set_id = new_settings(25, 50);
      sweep_set[0] = new_settings(25, 50);
      sweep_set[1] = new_settings(25, 50);
      failed = rand_below(NUM_DIES);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      wait_cycles(30 + rand_below(200));

      // Each reset alone, then both together
      progress("rst_apb_n then rst_core_n, each alone, from the start state");
      pulse_apb_reset();
      wait_cycles(rand_below(20));
      #(rand_below(800) / 1000.0);
      pulse_core_reset();
      stage = "recovery 1";
      recovery(1'b1, set_id, failed);
      stage = "both resets";
      progress("both resets together");
      #(rand_below(3000) / 1000.0);
      pulse_both_resets();
      recovery(1'b1, set_id, failed);

      // Core alone and APB alone in mid-traffic
      stage = "core reset in traffic";
      begin
        int first;
        first = stripes.size();
        void'(next_stripe(set_id, 0, ROWS_PER_PAGE));
        plan_stripes(first, 1, failed, 0, 50, 0);
        ingest_pause = 1'b0;
        wait_cycles(200 + rand_below(1200));
        progress("rst_core_n in mid-traffic");
        pulse_core_reset();
        recovery(1'b1, set_id, failed);
      end
      stage = "APB reset in traffic";
      begin
        int first;
        first = stripes.size();
        void'(next_stripe(set_id, 0, ROWS_PER_PAGE));
        plan_stripes(first, 1, failed, 0, 50, 0);
        ingest_pause = 1'b0;
        wait_cycles(200 + rand_below(1200));
        progress("rst_apb_n in mid-traffic");
        pulse_apb_reset();
        wait_results_done();
        recovery(1'b0, set_id, failed);
      end

      // Sweep the reset across the cycles of a commit handshake, which takes
      // about 16 clk_apb cycles, one step per cycle with the reset kind rotating
      for (int step = 0; step < 18; step++) begin
        int kind;
        bit core_hit;
        kind = (step + seed) % 3;
        stage = $sformatf("sweep step %0d", step);
        wait_status_bit(STATUS_COMMIT_BUSY, 1'b0, 20000.0, "idle before the sweep commit");
        write_settings(sweep_set[step % 2], die_mask(failed));
        held_set = sweep_set[step % 2];
        held_map = die_mask(failed);
        apb_write(REG_CONTROL, CONTROL_COMMIT);
        repeat (step) @(posedge clk_apb);
        #(0.3 + rand_below(4000) / 1000.0);
        core_hit = kind != 1;
        if (kind == 0)
          progress($sformatf("rst_core_n %0d clk_apb cycles into a commit", step));
        else if (kind == 1)
          progress($sformatf("rst_apb_n %0d clk_apb cycles into a commit", step));
        else
          progress($sformatf("both resets %0d clk_apb cycles into a commit", step));
        if (kind == 0)
          pulse_core_reset();
        else if (kind == 1)
          pulse_apb_reset();
        else
          pulse_both_resets();
        recovery(core_hit, set_id, failed);
      end

      // Sweep rst_apb_n in clk_core steps across the start of a load with
      // ABORT. The request reaches the core about three clk_apb cycles after
      // the reset falls, so the sweep begins inside the CONTROL write, which
      // then completes before the reset acts or waits it out.
      for (int step = 0; step < 12; step++) begin
        stage = $sformatf("abort sweep step %0d", step);
        wait_status_bit(STATUS_COMMIT_BUSY, 1'b0, 20000.0, "idle before the abort sweep commit");
        write_settings(sweep_set[step % 2], die_mask(failed));
        held_set = sweep_set[step % 2];
        held_map = die_mask(failed);
        @(posedge clk_apb);
        #0.1;
        fork
          apb_write(REG_CONTROL, CONTROL_COMMIT | CONTROL_ABORT);
        join_none
        #(2.0 + step * core_period);
        progress($sformatf("rst_apb_n %0.1f ns after a CONTROL write with ABORT was queued", 2.0 + step * core_period));
        pulse_apb_reset();
        while (apb_completed < apb_issued)
          @(posedge clk_apb);
        recovery(1'b0, set_id, failed);
      end
      check_counters(1'b0);
    endtask

    function int first_data_die(int stripe);
      return stripes[stripe].parity_die == 0 ? 1 : 0;
    endfunction

    // A data die of a stripe, stepping past the parity die
    function int data_die_near(int stripe, int die);
      return stripes[stripe].parity_die == die ? die + 1 : die;
    endfunction

    // Queue the pages of a stripe that are still to come, skipping one page
    // already sent. In sequence order the parity page and the failed die's
    // page go first and the newest survivor last, otherwise the order is
    // random with a survivor last.
    function void queue_rest(int stripe, int failed, int sent, bit by_sequence);
      int list[$];
      int parity_die;
      bit degraded;
      int last;
      parity_die = stripes[stripe].parity_die;
      degraded = failed >= 0 && failed != parity_die;
      if (degraded || by_sequence)
        list.push_back(page_of(stripe, parity_die));
      if (degraded)
        list.push_back(page_of(stripe, failed));
      for (int die = 0; die < NUM_DIES; die++)
        if (die != parity_die && die != failed && page_of(stripe, die) != sent)
          list.push_back(page_of(stripe, die));
      if (!by_sequence) begin
        shuffle(list);
        do
          last = rand_below(list.size());
        while (pages[list[last]].parity || pages[list[last]].die == failed);
        list.push_back(list[last]);
        list.delete(last);
      end
      foreach (list[i])
        send_queue.push_back(list[i]);
    endfunction

    // Four stripes open at once, so that every stripe entry and rebuild
    // accumulator holds one. This goes past the back end's limit of two open
    // stripes on purpose. The pages are ordered so that slots and the merge
    // window never run short, so the classification rules still give every
    // outcome: the first page of each stripe, then all of the third, then
    // the first and second in sequence order, then the fourth.
    task four_stripe_round(int set_id, int failed, bit errors);
      int first;
      int opening[4];
      first = stripes.size();
      for (int k = 0; k < 4; k++)
        void'(next_stripe(set_id, 1, ROWS_PER_PAGE));

      // Bad data in the first stripe, a bad stored CRC in the fourth
      if (errors) begin
        corrupt_data(page_of(first, data_die_near(first, 6)), set_id);
        corrupt_stored_crc(page_of(first + 3, data_die_near(first + 3, 9)));
      end

      for (int k = 0; k < 4; k++) begin
        opening[k] = page_of(first + k, first_data_die(first + k));
        send_queue.push_back(opening[k]);
      end
      queue_rest(first + 2, failed, opening[2], 1'b0);
      queue_rest(first, failed, opening[0], 1'b1);
      queue_rest(first + 1, failed, opening[1], 1'b1);
      queue_rest(first + 3, failed, opening[3], 1'b0);
      if (!head_started)
        begin_stream(stripes[first].base);
      wait_page(opening[3], 1);
      if (!stripes[first].open || !stripes[first + 1].open || !stripes[first + 2].open || !stripes[first + 3].open)
        fail("bench model does not have four stripes open after their first pages");
      wait_results_done();
    endtask

    task test_four_stripes();
      int set_a;
      int set_b;
      int first;
      int fifth;
      int restart;
      stage = "setup";
      set_a = new_settings(25, 50);
      set_b = new_settings(25, 50);
      commit(set_a, die_mask(15), 1'b0, 1'b0);
      dse_tb_probe_pkg::enable = 1'b1;
      probe_strict = 1'b1;
      next_base = 16'(rand32());
      next_number = 16'd1;
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      count_stalls = 1'b1;

      // Degraded stripes, with failed checks in the first and fourth, and
      // the failed die's pages sent to be dropped
      stage = "degraded round";
      progress("four degraded stripes open at once, failed die 15 sent, CRC errors in the first and fourth");
      four_stripe_round(set_a, 15, 1'b1);
      check_counters(1'b1);

      // Healthy stripes with their parity pages, in the other generation
      stage = "healthy round";
      commit(set_b, 16'h0, 1'b0, 1'b0);
      progress("four healthy stripes open at once, with parity pages");
      four_stripe_round(set_b, -1, 1'b0);
      check_counters(1'b1);

      // A page that would open a fifth stripe waits until a reset ends the stream
      stage = "fifth stripe";
      first = stripes.size();
      for (int k = 0; k < 5; k++)
        void'(next_stripe(set_b, 1, ROWS_PER_PAGE));
      for (int k = 0; k < 4; k++)
        send_queue.push_back(page_of(first + k, first_data_die(first + k)));
      fifth = page_of(first + 4, first_data_die(first + 4));
      send_queue.push_back(fifth);
      wait_page(page_of(first + 3, first_data_die(first + 3)), 2);
      wait_cycles(400);

      // Its first beat waits in the tracker register, behind which the
      // ingest register and its two-entry elastic stage take two more
      if (drive_page != fifth || drive_beat > 3)
        fail($sformatf("%0d beats of the first page of a fifth stripe were accepted while four stripes were open",
                       drive_page == fifth ? drive_beat : BEATS_PER_PAGE));
      else if (!ingest_tvalid || ingest_tready)
        fail("ingest_tready is not held low for the first page of a fifth stripe");
      progress("first page of a fifth stripe held back with four stripes open, rst_core_n ends the stream");
      pulse_core_reset();

      stage = "restart";
      next_number = 16'(rand32());
      skip_parity_die(15);
      next_base = 16'(rand32());
      restart = stripes.size();
      void'(next_stripe(set_b, 1, ROWS_PER_PAGE));
      plan_stripes(restart, 1, -1, 0, 50, 0);
      begin_stream(stripes[restart].base);
      wait_results_done();
      check_counters(1'b0);
    endtask

    // A die fails while its pages are held or already sent. The abort and
    // resend rebuild both missing pages, which then take no slot.
    task test_late_failure();
      int set_id;
      int stripe_x;
      int stripe_y;
      int early[$];
      int list[$];
      int wrong_crc;
      int bad_data;
      stage = "setup";
      set_id = new_settings(25, 50);
      commit(set_id, 16'h0, 1'b0, 1'b0);
      dse_tb_probe_pkg::enable = 1'b1;
      probe_strict = 1'b1;
      next_base = 16'(rand32());
      next_number = 16'd1;
      stripe_x = next_stripe(set_id, 1, ROWS_PER_PAGE);
      stripe_y = next_stripe(set_id, 1, ROWS_PER_PAGE);
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      count_stalls = 1'b1;

      // A wrong stored CRC on a page of X sent while the stripe is healthy,
      // and bad data on a page of Y sent only after the abort
      wrong_crc = page_of(stripe_x, 5);
      corrupt_stored_crc(wrong_crc);
      bad_data = page_of(stripe_y, 7);
      corrupt_data(bad_data, set_id);

      // Die 0 of X leaves at once, die 0 of Y waits in its slot behind X
      stage = "healthy pages";
      early = '{page_of(stripe_x, 0), wrong_crc, page_of(stripe_x, 9), page_of(stripe_y, 0), page_of(stripe_y, 3)};
      foreach (early[i])
        send_queue.push_back(early[i]);
      begin_stream(stripes[stripe_x].base);
      wait_all_sent();
      while (!consumed_seq.exists(int'(pages[early[0]].seq)))
        @(posedge clk_core);
      wait_cycles(100);

      // Die 0 fails with both stripes open
      stage = "abort";
      write_settings(set_id, die_mask(0));
      ingest_pause = 1'b1;
      progress("die 0 fails after its page of X was sent and its page of Y was stored, commit with abort");
      commit_request(set_id, die_mask(0), 1'b1, 1'b0);
      commit_finish();

      stage = "resend after abort";
      stripe_pages(stripe_x, 0, 1'b0, 1'b0, list);
      plan_append(list, 0);
      stripe_pages(stripe_y, 0, 1'b0, 1'b0, list);
      plan_append(list, 6);
      plan_flush();
      ingest_pause = 1'b0;
      wait_results_done();
      check_counters(1'b1);
    endtask

    // Four open stripes, a die that fails late, wrapping numbers and the
    // abort race, with a core reset between them
    task test_stripes();
      test_four_stripes();
      stage = "reset between";
      pulse_core_reset();
      test_late_failure();
      stage = "reset between";
      pulse_core_reset();
      test_wrap();
      test_abort_race();
    endtask

    // Sequence and stripe numbers wrapping at 2^16
    task test_wrap();
      int set_id;
      int first;
      stage = "setup";
      set_id = new_settings(25, 50);
      commit(set_id, die_mask(0), 1'b0, 1'b0);
      next_number = 16'hFFFE;
      next_base = 16'hFFF0;
      first = stripes.size();
      for (int k = 0; k < 3; k++)
        void'(next_stripe(set_id, 0, ROWS_PER_PAGE));
      plan_stripes(first, 3, 0, 6, 50, 0);
      ready_mode = READY_RANDOM;
      ready_percent = 75;
      gap_percent = 10;
      count_stalls = 1'b1;
      stage = "traffic";
      progress("stripes FFFE, FFFF and 0000 from seq FFF0");
      begin_stream(stripes[first].base);
      wait_results_done();
      check_counters(1'b1);
    endtask

  endclass

  bench_steps steps = new();

  // Core clock from +period_ns
  initial begin : core_clock
    real period_arg;
    clk_core = 1'b0;
    if ($value$plusargs("period_ns=%f", period_arg))
      core_period = period_arg;
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) clk_core = 1'b1;
      #(core_high) clk_core = 1'b0;
    end
  end

  // APB clock, offset from the core clock
  initial begin : apb_clock
    clk_apb = 1'b0;
    #1.7;
    forever begin
      #(APB_PERIOD / 2) clk_apb = ~clk_apb;
    end
  end

  // Slot writes seen by the SRAM models
  // Take them at the falling edge, so that the result checks at the next
  // rising edge know every write made up to the one before.
  always @(negedge clk_core) begin : probe_monitor
    while (dse_tb_probe_pkg::writes.size() > 0)
      steps.handle_write(dse_tb_probe_pkg::writes.pop_front());
  end

  // Ingest stream
  always @(posedge clk_core) begin : ingest_driver
    if (count_stalls && ingest_tvalid && !ingest_tready)
      model_stalls++;
    if (ingest_tready && first_ready_time < 0.0)
      first_ready_time = $realtime;
    if (ingest_abandon) begin
      ingest_abandon = 1'b0;
      send_queue.delete();
      drive_page = -1;
      ingest_tvalid <= 1'b0;
    end else begin
      if (ingest_tvalid && ingest_tready) begin
        steps.beat_accepted(drive_page, drive_beat);
        drive_beat++;
        if (drive_beat == BEATS_PER_PAGE)
          drive_page = -1;
      end
      if (!ingest_tvalid || ingest_tready) begin
        if (drive_page < 0)
          steps.pick_page();
        if (drive_page >= 0 && (gap_percent == 0 || rand_below(100) >= gap_percent)) begin
          ingest_tdata <= page_beats[pages[drive_page].data + drive_beat];
          ingest_tuser <= steps.page_tuser(drive_page);
          ingest_tlast <= drive_beat == BEATS_PER_PAGE - 1;
          ingest_tvalid <= 1'b1;
        end else begin
          ingest_tvalid <= 1'b0;
        end
      end
    end
  end

  // Result stream pacing
  always @(posedge clk_core) begin : ready_driver
    if (ready_mode == READY_CREDITS && result_tvalid && result_tready && ready_credits > 0)
      ready_credits--;
    toggle_cycle <= ready_mode == READY_TOGGLE;
    case (ready_mode)
      READY_ALWAYS:  result_tready <= 1'b1;
      READY_RANDOM:  result_tready <= rand_below(100) < ready_percent;
      READY_CREDITS: result_tready <= ready_credits > 0;
      READY_BURSTS: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = rand_below(3) == 0 ? 1 : 1 + rand_below(ready_level ? 12 : 8);
        end
        ready_run--;
        result_tready <= ready_level;
      end
      READY_TOGGLE: begin
        ready_level = !ready_level;
        result_tready <= ready_level;
      end
      default:       result_tready <= 1'b0;
    endcase
  end

  // Level of result_tready in mid-cycle, for the edge that ends the cycle
  always @(negedge clk_core) begin : ready_sampler
    ready_mid = result_tready;
  end

  // Result stream checks
  always @(posedge clk_core) begin : result_monitor
    if (monitor_on) begin
      if (waiting_valid) begin
        stable_edges++;
        if (!result_tvalid)
          steps.fail($sformatf("result_tvalid fell before the beat (%s) was taken",
                         steps.describe_user(waiting_beat.user, waiting_beat.last)));
        else if (result_tdata != waiting_beat.data || result_tuser != waiting_beat.user
                 || result_tlast != waiting_beat.last)
          steps.fail($sformatf("result beat changed from (%s) to (%s) while result_tready was low",
                         steps.describe_user(waiting_beat.user, waiting_beat.last),
                         steps.describe_user(result_tuser, result_tlast)));
      end
      if (toggle_cycle && result_tready && page_in_output) begin
        int lane;
        toggle_edges++;
        lane = steps.lane_of(current_data);
        if (lane < 0)
          steps.fail($sformatf("lane of page seq %h unknown at an edge with result_tready high, toggling",
                         current_seq));
        else if (!result_tvalid && pages_writing[lane] > 0)
          toggle_write_misses++;
        else if (!result_tvalid)
          steps.fail($sformatf(
              "no beat at a toggled high edge of result_tready while page seq %h left lane %0d, with no page written into it",
              current_seq, lane));
      end
      if (result_tvalid && result_tready) begin
        if (!ready_mid)
          steps.fail($sformatf("beat (%s) counted as sent at an edge where result_tready was low",
                         steps.describe_user(result_tuser, result_tlast)));
        steps.take_result_beat(result_tdata, result_tuser, result_tlast);
      end
      steps.track_gaps();
      waiting_valid = result_tvalid && !result_tready;
      waiting_beat.data = result_tdata;
      waiting_beat.user = result_tuser;
      waiting_beat.last = result_tlast;
      if (expected_beats.size() == 0)
        steps.load_head();
    end else begin
      waiting_valid = 1'b0;
      page_in_output = 1'b0;
      page_gaps = 0;
    end
  end

  // APB bus
  initial begin : apb_server
    forever begin
      @(posedge clk_apb);
      if (apb_requests.size() > 0) begin
        apb_request_t request;
        request = apb_requests.pop_front();
        #0.2;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.address;
        apb_pwdata = request.wdata;
        @(posedge clk_apb);
        #0.2;
        apb_penable = 1'b1;
        @(posedge clk_apb);
        while (!apb_pready)
          @(posedge clk_apb);
        apb_rdata = apb_prdata;
        apb_error = apb_pslverr;
        #0.2;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_completed++;
      end
    end
  end

  // Main
  initial begin : main
    int hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    hash = 0;
    for (int k = 0; k < test_name.len(); k++)
      hash = hash * 31 + test_name[k];
    rng_seed(longint'(seed) * 1000003 + longint'(hash));

    // Idle inputs, with no reset at the start of the resets test
    rst_core_n = test_name == "resets";
    rst_apb_n = test_name == "resets";
    ingest_tdata = '0;
    ingest_tuser = '0;
    ingest_tlast = 1'b0;
    ingest_tvalid = 1'b0;
    result_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_latency[lane] = 0;
      lane_beats[lane] = 0;
    end
    waiting_beat.data = '0;
    waiting_beat.user = '0;
    waiting_beat.last = 1'b0;

    if (!crc_self_test())
      steps.fail("CRC-32C reference gives the wrong check value");
    settings_list.push_back(zero_settings());

    case (test_name)
      "workload":           watchdog_ns = 60000.0;
      "resets":             watchdog_ns = 200000.0;
      "random_settings":    watchdog_ns = 120000.0;
      "stripes":            watchdog_ns = 300000.0;
      "abort_race":         watchdog_ns = 200000.0;
      default:              watchdog_ns = 60000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        steps.fail($sformatf("watchdog after %0.0f ns: queue %0d pages, page %0d beat %0d, head seq %h, %0d of %0d pages checked",
                       watchdog_ns, send_queue.size(), drive_page, drive_beat, head_seq, entries_consumed,
                       entries_created));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    steps.progress($sformatf("seed %0d, clk_core period %0.3f ns", seed, core_period));
    if (test_name != "resets")
      steps.power_up();
    case (test_name)
      "workload":           steps.test_workload();
      "healthy":            steps.test_healthy();
      "random_settings":    steps.test_random_settings();
      "backpressure":       steps.test_backpressure();
      "crc_errors":         steps.test_crc_errors();
      "map_change":         steps.test_map_change();
      "settings_midstripe": steps.test_settings_midstripe();
      "shared_lane":        steps.test_shared_lane();
      "core_reset":         steps.test_core_reset();
      "apb_reset":          steps.test_apb_reset();
      "resets":             steps.test_resets();
      "wrap":               steps.test_wrap();
      "stripes":            steps.test_stripes();
      "abort_race":         steps.test_abort_race();
      default:              steps.fail($sformatf("unknown test %s", test_name));
    endcase

    stage = "end";
    if (unknown_writes != 0)
      steps.progress($sformatf("%0d lane writes matched no beat in flight", unknown_writes));
    if (error_count == 0) begin
      steps.progress("done");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
