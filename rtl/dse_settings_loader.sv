// Settings loader

module dse_settings_loader
  import dse_pkg::*;
(
  input  logic                                         clk_core,
  input  logic                                         core_rst_n,

  input  logic                                         load_req_sync,
  output logic                                         load_ack,
  output logic                                         reload_req,
  input  logic [NUM_PREDICATES-1:0][OP_W+COLUMN_W-1:0] held_select,
  input  logic [NUM_PREDICATES-1:0][31:0]              held_mask,
  input  logic [NUM_PREDICATES-1:0][31:0]              held_value,
  input  logic [TRUTH_WORDS-1:0][31:0]                 held_truth,
  input  logic [NUM_DIES-1:0]                          held_map,
  input  logic                                         held_abort,

  output logic                                         cfg_valid,
  output logic                                         cfg_gen,
  output logic [CFG_ADDR_W-1:0]                        cfg_addr,
  output logic [31:0]                                  cfg_data,

  output logic [NUM_DIES-1:0]                          failed_map,
  output logic                                         current_gen,
  output logic                                         settings_ready,
  output logic                                         map_change_pending,
  output logic                                         abort_request,
  input  logic                                         abort_done,
  input  logic                                         stripes_open,
  input  logic [1:0]                                   gen_busy
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    ABORT_WAIT,
    ABORT_RELEASE,
    DRAIN,
    WRITE,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  localparam logic [CFG_ADDR_W-1:0] LAST_PRED_ADDR = CFG_ADDR_W'(4 * (NUM_PREDICATES - 1) + 2);
  localparam logic [CFG_ADDR_W-1:0] TRUTH_ADDR = CFG_ADDR_W'(CFG_TRUTH_BASE);
  localparam logic [CFG_ADDR_W-1:0] LAST_ADDR = CFG_ADDR_W'(CFG_TRUTH_BASE + TRUTH_WORDS - 1);

  state_t                  state;
  logic [CFG_ADDR_W-1:0]   load_addr;
  logic [CFG_ADDR_W-1:0]   next_addr;
  logic [CFG_ADDR_W-3:0]   pred_index;
  logic [CFG_ADDR_W-1:0]   truth_index;
  logic [31:0]             held_word;
  logic [31:0]             select_word;
  logic [31:0]             mask_word;
  logic [31:0]             value_word;
  logic [31:0]             truth_word;
  logic                    capture;
  logic [NUM_DIES-1:0]     next_map;
  logic                    abort_flag;
  logic                    request_lost;
  logic [1:0]              settle_count;

  // Step through the lane settings addresses
  always_comb begin
    if (load_addr == LAST_PRED_ADDR) begin
      next_addr = TRUTH_ADDR;
    end else if (load_addr < TRUTH_ADDR && load_addr[1:0] == 2'd2) begin
      next_addr = load_addr + CFG_ADDR_W'(2);
    end else begin
      next_addr = load_addr + 1'b1;
    end
  end

  // Select the held word for the address
  assign pred_index = load_addr[CFG_ADDR_W-1:2];
  assign truth_index = load_addr - TRUTH_ADDR;

  always_comb begin
    select_word = '0;
    mask_word = '0;
    value_word = '0;
    truth_word = '0;
    for (int p = 0; p < NUM_PREDICATES; p++) begin
      select_word |= {32{pred_index == (CFG_ADDR_W-2)'(p)}} & 32'(held_select[p]);
      mask_word |= {32{pred_index == (CFG_ADDR_W-2)'(p)}} & held_mask[p];
      value_word |= {32{pred_index == (CFG_ADDR_W-2)'(p)}} & held_value[p];
    end
    for (int w = 0; w < TRUTH_WORDS; w++) begin
      truth_word |= {32{truth_index == CFG_ADDR_W'(w)}} & held_truth[w];
    end
    if (load_addr >= TRUTH_ADDR) begin
      held_word = truth_word;
    end else if (load_addr[1:0] == 2'd0) begin
      held_word = select_word;
    end else if (load_addr[1:0] == 2'd1) begin
      held_word = mask_word;
    end else begin
      held_word = value_word;
    end
  end

  // Capture held data only under the synchronized request
  assign capture = state == WRITE && load_req_sync;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= capture;
    end
  end

  // Register the word, which the lanes look at only with cfg_valid
  // The address and generation are loaded in every cycle. The data is held
  // data from clk_apb, so it is loaded only under the synchronized request.
  always_ff @(posedge clk_core) begin
    cfg_gen <= !current_gen;
    cfg_addr <= load_addr;
    if (capture) begin
      cfg_data <= held_word;
    end
  end

  // Run the load sequence
  // The switch waits four cycles after the last capture. A request that fell
  // before that capture has then reached the synchronizer output, so a set
  // that an APB reset cleared under the load is never put in force.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      state <= IDLE;
      load_addr <= '0;
      settle_count <= '0;
      next_map <= '0;
      abort_flag <= 1'b0;
      request_lost <= 1'b0;
      load_ack <= 1'b0;
      reload_req <= 1'b1;
      failed_map <= '0;
      current_gen <= 1'b0;
      settings_ready <= 1'b0;
      map_change_pending <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (load_req_sync) begin
            next_map <= held_map;
            abort_flag <= held_abort;
            state <= START;
          end
        end

        START: begin
          request_lost <= 1'b0;
          if (!load_req_sync) begin
            state <= IDLE;
          end else if (abort_flag) begin
            abort_request <= 1'b1;
            state <= ABORT_WAIT;
          end else begin
            state <= DRAIN;
          end
        end

        // Finish the abort handshake even if the load is abandoned
        // A request that falls and rises again meanwhile belongs to a new
        // held set, so the map and ABORT captured at the start are stale.
        ABORT_WAIT: begin
          if (!load_req_sync) begin
            request_lost <= 1'b1;
          end
          if (abort_done) begin
            abort_request <= 1'b0;
            state <= ABORT_RELEASE;
          end
        end

        ABORT_RELEASE: begin
          if (!load_req_sync) begin
            request_lost <= 1'b1;
          end
          if (!abort_done && load_req_sync && !request_lost) begin
            state <= DRAIN;
          end else if (!abort_done) begin
            state <= IDLE;
          end
        end

        DRAIN: begin
          if (!load_req_sync) begin
            state <= IDLE;
          end else if (!gen_busy[!current_gen]) begin
            load_addr <= '0;
            state <= WRITE;
          end
        end

        WRITE: begin
          if (!load_req_sync) begin
            state <= IDLE;
          end else if (load_addr == LAST_ADDR) begin
            settle_count <= '0;
            map_change_pending <= next_map != failed_map;
            state <= FINISH;
          end else begin
            load_addr <= next_addr;
          end
        end

        FINISH: begin
          if (!load_req_sync) begin
            map_change_pending <= 1'b0;
            state <= IDLE;
          end else if (settle_count != 2'd3) begin
            settle_count <= settle_count + 1'b1;
          end else if (!map_change_pending || !stripes_open) begin
            current_gen <= !current_gen;
            failed_map <= next_map;
            settings_ready <= 1'b1;
            map_change_pending <= 1'b0;
            reload_req <= 1'b0;
            load_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!load_req_sync) begin
            load_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
