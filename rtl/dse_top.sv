// Cornerstone-DSE top level

module dse_top
  import dse_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         clk_apb,
  input  logic                         rst_apb_n,

  input  logic [DATA_W-1:0]            ingest_tdata,
  input  logic [TUSER_W-1:0]           ingest_tuser,
  input  logic                         ingest_tlast,
  input  logic                         ingest_tvalid,
  output logic                         ingest_tready,

  output logic [DATA_W-1:0]            result_tdata,
  output logic [RESULT_USER_W-1:0]     result_tuser,
  output logic                         result_tlast,
  output logic                         result_tvalid,
  input  logic                         result_tready,

  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,

  input  logic                         scan_enable,
  input  logic                         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  // Resets
  logic                                core_rst_n;
  logic                                apb_rst_n;
  logic [NUM_LANES-1:0]                lane_rst_n;
  logic                                rebuild_rst_n;
  logic                                ingest_rst_n;
  logic                                tracker_rst_n;
  logic                                crossbar_rst_n;
  logic [NUM_LANES-1:0]                station_rst_n;
  logic                                merge_rst_n;
  logic                                settings_rst_n;

  // Ingest port to tracker
  logic                                beat_valid;
  logic                                beat_ready;
  logic [DATA_W-1:0]                   beat_data;
  logic [TUSER_W-1:0]                  beat_user;
  logic                                beat_last;
  logic                                ingest_empty;
  logic                                ingest_stalled;

  // Settings
  logic                                cfg_valid;
  logic                                cfg_gen;
  logic [CFG_ADDR_W-1:0]               cfg_addr;
  logic [31:0]                         cfg_data;
  logic [NUM_DIES-1:0]                 failed_map;
  logic                                current_gen;
  logic                                settings_ready;
  logic                                map_change_pending;
  logic                                abort_request;
  logic                                abort_done;
  logic                                stripes_open;
  logic [1:0]                          gen_busy;

  // Tracker and merge
  logic                                mt_write;
  logic [SEQ_W-1:0]                    mt_seq;
  logic [LANE_W-1:0]                   mt_lane;
  logic [SLOT_W-1:0]                   mt_slot;
  logic                                mt_checked;
  logic                                start_valid;
  logic [SEQ_W-1:0]                    start_seq;
  logic [SEQ_W-1:0]                    head_seq;
  logic [MERGE_DEPTH-1:0]              entry_valid;
  logic                                slot_free_valid;
  logic [LANE_W-1:0]                   slot_free_lane;
  logic [SLOT_W-1:0]                   slot_free_slot;
  logic [NUM_LANES-1:0]                emit_busy;
  logic [NUM_LANES-1:0][1:0]           emit_bank;
  logic                                result_valid;
  logic                                ev_page_accepted;
  logic                                ev_page_dropped;
  logic                                ev_page_rebuilt;
  logic                                ev_crc_error;
  logic                                ev_ingest_stall;
  logic                                ev_row_sent;
  logic                                ev_status_sent;
  logic [SEQ_W-1:0]                    ev_status_seq;

  // Tracker to crossbar
  logic                                lane_beat_valid;
  logic                                lane_beat_ready;
  logic [LANE_W-1:0]                   lane_beat_lane;
  logic [SLOT_W-1:0]                   lane_beat_slot;
  logic [BEAT_W-1:0]                   lane_beat_beat;
  logic                                lane_beat_gen;
  logic [DATA_W-1:0]                   lane_beat_data;

  // Rebuild partition
  logic                                copy_valid;
  logic [DATA_W-1:0]                   copy_data;
  logic [BEAT_W-1:0]                   copy_beat;
  logic [ACC_W-1:0]                    copy_acc;
  logic                                copy_first;
  logic                                copy_last;
  logic [CRC_W-1:0]                    copy_crc;
  logic                                copy_page_slotted;
  logic [LANE_W-1:0]                   copy_page_lane;
  logic [SLOT_W-1:0]                   copy_page_slot;
  logic                                copy_rb_valid;
  logic [LANE_W-1:0]                   copy_rb_lane;
  logic [SLOT_W-1:0]                   copy_rb_slot;
  logic                                copy_gen;
  logic                                copy_credit;
  logic                                rebuilt_valid;
  logic [DATA_W-1:0]                   rebuilt_data;
  logic [BEAT_W-1:0]                   rebuilt_beat;
  logic [LANE_W-1:0]                   rebuilt_lane;
  logic [SLOT_W-1:0]                   rebuilt_slot;
  logic                                rebuilt_gen;
  logic                                check_valid;
  logic                                check_slotted;
  logic [LANE_W-1:0]                   check_lane;
  logic [SLOT_W-1:0]                   check_slot;
  logic                                check_fail;
  logic                                check_rebuilt;
  logic [CRC_W-1:0]                    check_expected;
  logic [CRC_W-1:0]                    check_computed;
  logic [PART_SCAN_CHAINS-1:0]         rebuild_scan_out;

  // Hub side of the lane buses
  logic [NUM_LANES-1:0]                hub_wr_valid;
  logic [NUM_LANES-1:0][SLOT_W-1:0]    hub_wr_slot;
  logic [NUM_LANES-1:0][BEAT_W-1:0]    hub_wr_beat;
  logic [NUM_LANES-1:0]                hub_wr_source;
  logic [NUM_LANES-1:0]                hub_wr_gen;
  logic [NUM_LANES-1:0][DATA_W-1:0]    hub_wr_data;
  logic [NUM_LANES-1:0]                hub_emit_valid;
  logic [NUM_LANES-1:0][SLOT_W-1:0]    hub_emit_slot;
  logic [NUM_LANES-1:0]                hub_match_valid;
  logic [NUM_LANES-1:0]                hub_match_ready;
  logic [NUM_LANES-1:0][DATA_W-1:0]    hub_match_data;
  logic [NUM_LANES-1:0][ROW_W-1:0]     hub_match_row;
  logic [NUM_LANES-1:0]                hub_match_half;
  logic [NUM_LANES-1:0]                hub_match_row_valid;
  logic [NUM_LANES-1:0]                hub_match_end;
  logic [NUM_LANES-1:0][SLOT_W-1:0]    hub_match_slot;
  logic [NUM_LANES-1:0]                hub_slot_done_valid;
  logic [NUM_LANES-1:0][SLOT_W-1:0]    hub_slot_done_slot;

  // Lane side of the stations
  logic [NUM_LANES-1:0]                lane_wr_valid;
  logic [NUM_LANES-1:0][SLOT_W-1:0]    lane_wr_slot;
  logic [NUM_LANES-1:0][BEAT_W-1:0]    lane_wr_beat;
  logic [NUM_LANES-1:0]                lane_wr_source;
  logic [NUM_LANES-1:0]                lane_wr_gen;
  logic [NUM_LANES-1:0][DATA_W-1:0]    lane_wr_data;
  logic [NUM_LANES-1:0]                lane_emit_valid;
  logic [NUM_LANES-1:0][SLOT_W-1:0]    lane_emit_slot;
  logic [NUM_LANES-1:0]                lane_cfg_valid;
  logic [NUM_LANES-1:0]                lane_cfg_gen;
  logic [NUM_LANES-1:0][CFG_ADDR_W-1:0] lane_cfg_addr;
  logic [NUM_LANES-1:0][31:0]          lane_cfg_data;
  logic [NUM_LANES-1:0]                lane_match_valid;
  logic [NUM_LANES-1:0]                lane_match_ready;
  logic [NUM_LANES-1:0][DATA_W-1:0]    lane_match_data;
  logic [NUM_LANES-1:0][ROW_W-1:0]     lane_match_row;
  logic [NUM_LANES-1:0]                lane_match_half;
  logic [NUM_LANES-1:0]                lane_match_row_valid;
  logic [NUM_LANES-1:0]                lane_match_end;
  logic [NUM_LANES-1:0][SLOT_W-1:0]    lane_match_slot;
  logic [NUM_LANES-1:0]                lane_slot_done_valid;
  logic [NUM_LANES-1:0][SLOT_W-1:0]    lane_slot_done_slot;
  logic [NUM_LANES:0][PART_SCAN_CHAINS-1:0] lane_scan;

  // Synchronize both resets
  dse_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  dse_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // Give each partition its own registered copy of the core reset
  // The copies share one input, so they are kept apart from synthesis, which
  // would merge them into one flop far from most of the partitions.
  (* keep *)
  always_ff @(posedge clk_core) begin
    lane_rst_n <= {NUM_LANES{core_rst_n}};
    rebuild_rst_n <= core_rst_n;
  end

  // Give each hub unit its own registered copy too
  // One reset net into every top register crossed the die with a fanout of
  // about 12,000 and missed the cycle. The port handshakes stay gated by the
  // synchronizer's own output, so they close one cycle before the logic
  // behind them is reset and open only once that logic raises them.
  (* keep *)
  always_ff @(posedge clk_core) begin
    ingest_rst_n <= core_rst_n;
    tracker_rst_n <= core_rst_n;
    crossbar_rst_n <= core_rst_n;
    station_rst_n <= {NUM_LANES{core_rst_n}};
    merge_rst_n <= core_rst_n;
    settings_rst_n <= core_rst_n;
  end

  // Ingest
  dse_ingest_port u_ingest (
    .clk           (clk_core),
    .rst_n         (ingest_rst_n),
    .port_rst_n    (core_rst_n),
    .ingest_tdata  (ingest_tdata),
    .ingest_tuser  (ingest_tuser),
    .ingest_tlast  (ingest_tlast),
    .ingest_tvalid (ingest_tvalid),
    .ingest_tready (ingest_tready),
    .hold          (!settings_ready),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .empty         (ingest_empty),
    .stalled       (ingest_stalled)
  );

  dse_tracker u_tracker (
    .clk                (clk_core),
    .rst_n              (tracker_rst_n),
    .scan_enable        (scan_enable),
    .in_valid           (beat_valid),
    .in_ready           (beat_ready),
    .in_data            (beat_data),
    .in_user            (beat_user),
    .in_last            (beat_last),
    .in_empty           (ingest_empty),
    .in_stalled         (ingest_stalled),
    .failed_map         (failed_map),
    .current_gen        (current_gen),
    .map_change_pending (map_change_pending),
    .abort_request      (abort_request),
    .abort_done         (abort_done),
    .stripes_open       (stripes_open),
    .gen_busy           (gen_busy),
    .mt_write           (mt_write),
    .mt_seq             (mt_seq),
    .mt_lane            (mt_lane),
    .mt_slot            (mt_slot),
    .mt_checked         (mt_checked),
    .start_valid        (start_valid),
    .start_seq          (start_seq),
    .head_seq           (head_seq),
    .entry_valid        (entry_valid),
    .slot_free_valid    (slot_free_valid),
    .slot_free_lane     (slot_free_lane),
    .slot_free_slot     (slot_free_slot),
    .emit_busy          (emit_busy),
    .emit_bank          (emit_bank),
    .slot_done_valid    (hub_slot_done_valid),
    .slot_done_slot     (hub_slot_done_slot),
    .lane_valid         (lane_beat_valid),
    .lane_ready         (lane_beat_ready),
    .lane_lane          (lane_beat_lane),
    .lane_slot          (lane_beat_slot),
    .lane_beat          (lane_beat_beat),
    .lane_gen           (lane_beat_gen),
    .lane_data          (lane_beat_data),
    .copy_valid         (copy_valid),
    .copy_data          (copy_data),
    .copy_beat          (copy_beat),
    .copy_acc           (copy_acc),
    .copy_first         (copy_first),
    .copy_last          (copy_last),
    .copy_crc           (copy_crc),
    .copy_page_slotted  (copy_page_slotted),
    .copy_page_lane     (copy_page_lane),
    .copy_page_slot     (copy_page_slot),
    .copy_rb_valid      (copy_rb_valid),
    .copy_rb_lane       (copy_rb_lane),
    .copy_rb_slot       (copy_rb_slot),
    .copy_gen           (copy_gen),
    .copy_credit        (copy_credit),
    .check_valid        (check_valid),
    .check_fail         (check_fail),
    .check_rebuilt      (check_rebuilt),
    .ev_page_accepted   (ev_page_accepted),
    .ev_page_dropped    (ev_page_dropped),
    .ev_page_rebuilt    (ev_page_rebuilt),
    .ev_crc_error       (ev_crc_error),
    .ev_ingest_stall    (ev_ingest_stall)
  );

  // Crossbar and stations
  dse_crossbar u_crossbar (
    .clk           (clk_core),
    .rst_n         (crossbar_rst_n),
    .scan_enable   (scan_enable),
    .ingest_valid  (lane_beat_valid),
    .ingest_ready  (lane_beat_ready),
    .ingest_lane   (lane_beat_lane),
    .ingest_slot   (lane_beat_slot),
    .ingest_beat   (lane_beat_beat),
    .ingest_gen    (lane_beat_gen),
    .ingest_data   (lane_beat_data),
    .rebuilt_valid (rebuilt_valid),
    .rebuilt_lane  (rebuilt_lane),
    .rebuilt_slot  (rebuilt_slot),
    .rebuilt_beat  (rebuilt_beat),
    .rebuilt_gen   (rebuilt_gen),
    .rebuilt_data  (rebuilt_data),
    .wr_valid      (hub_wr_valid),
    .wr_slot       (hub_wr_slot),
    .wr_beat       (hub_wr_beat),
    .wr_source     (hub_wr_source),
    .wr_gen        (hub_wr_gen),
    .wr_data       (hub_wr_data)
  );

  dse_station u_station0 (
    .clk                  (clk_core),
    .rst_n                (station_rst_n[0]),
    .scan_enable          (scan_enable),
    .hub_wr_valid         (hub_wr_valid[0]),
    .hub_wr_slot          (hub_wr_slot[0]),
    .hub_wr_beat          (hub_wr_beat[0]),
    .hub_wr_source        (hub_wr_source[0]),
    .hub_wr_gen           (hub_wr_gen[0]),
    .hub_wr_data          (hub_wr_data[0]),
    .hub_emit_valid       (hub_emit_valid[0]),
    .hub_emit_slot        (hub_emit_slot[0]),
    .hub_cfg_valid        (cfg_valid),
    .hub_cfg_gen          (cfg_gen),
    .hub_cfg_addr         (cfg_addr),
    .hub_cfg_data         (cfg_data),
    .hub_match_valid      (hub_match_valid[0]),
    .hub_match_ready      (hub_match_ready[0]),
    .hub_match_data       (hub_match_data[0]),
    .hub_match_row        (hub_match_row[0]),
    .hub_match_half       (hub_match_half[0]),
    .hub_match_row_valid  (hub_match_row_valid[0]),
    .hub_match_end        (hub_match_end[0]),
    .hub_match_slot       (hub_match_slot[0]),
    .hub_slot_done_valid  (hub_slot_done_valid[0]),
    .hub_slot_done_slot   (hub_slot_done_slot[0]),
    .lane_wr_valid        (lane_wr_valid[0]),
    .lane_wr_slot         (lane_wr_slot[0]),
    .lane_wr_beat         (lane_wr_beat[0]),
    .lane_wr_source       (lane_wr_source[0]),
    .lane_wr_gen          (lane_wr_gen[0]),
    .lane_wr_data         (lane_wr_data[0]),
    .lane_emit_valid      (lane_emit_valid[0]),
    .lane_emit_slot       (lane_emit_slot[0]),
    .lane_cfg_valid       (lane_cfg_valid[0]),
    .lane_cfg_gen         (lane_cfg_gen[0]),
    .lane_cfg_addr        (lane_cfg_addr[0]),
    .lane_cfg_data        (lane_cfg_data[0]),
    .lane_match_valid     (lane_match_valid[0]),
    .lane_match_ready     (lane_match_ready[0]),
    .lane_match_data      (lane_match_data[0]),
    .lane_match_row       (lane_match_row[0]),
    .lane_match_half      (lane_match_half[0]),
    .lane_match_row_valid (lane_match_row_valid[0]),
    .lane_match_end       (lane_match_end[0]),
    .lane_match_slot      (lane_match_slot[0]),
    .lane_slot_done_valid (lane_slot_done_valid[0]),
    .lane_slot_done_slot  (lane_slot_done_slot[0])
  );

  dse_station u_station1 (
    .clk                  (clk_core),
    .rst_n                (station_rst_n[1]),
    .scan_enable          (scan_enable),
    .hub_wr_valid         (hub_wr_valid[1]),
    .hub_wr_slot          (hub_wr_slot[1]),
    .hub_wr_beat          (hub_wr_beat[1]),
    .hub_wr_source        (hub_wr_source[1]),
    .hub_wr_gen           (hub_wr_gen[1]),
    .hub_wr_data          (hub_wr_data[1]),
    .hub_emit_valid       (hub_emit_valid[1]),
    .hub_emit_slot        (hub_emit_slot[1]),
    .hub_cfg_valid        (cfg_valid),
    .hub_cfg_gen          (cfg_gen),
    .hub_cfg_addr         (cfg_addr),
    .hub_cfg_data         (cfg_data),
    .hub_match_valid      (hub_match_valid[1]),
    .hub_match_ready      (hub_match_ready[1]),
    .hub_match_data       (hub_match_data[1]),
    .hub_match_row        (hub_match_row[1]),
    .hub_match_half       (hub_match_half[1]),
    .hub_match_row_valid  (hub_match_row_valid[1]),
    .hub_match_end        (hub_match_end[1]),
    .hub_match_slot       (hub_match_slot[1]),
    .hub_slot_done_valid  (hub_slot_done_valid[1]),
    .hub_slot_done_slot   (hub_slot_done_slot[1]),
    .lane_wr_valid        (lane_wr_valid[1]),
    .lane_wr_slot         (lane_wr_slot[1]),
    .lane_wr_beat         (lane_wr_beat[1]),
    .lane_wr_source       (lane_wr_source[1]),
    .lane_wr_gen          (lane_wr_gen[1]),
    .lane_wr_data         (lane_wr_data[1]),
    .lane_emit_valid      (lane_emit_valid[1]),
    .lane_emit_slot       (lane_emit_slot[1]),
    .lane_cfg_valid       (lane_cfg_valid[1]),
    .lane_cfg_gen         (lane_cfg_gen[1]),
    .lane_cfg_addr        (lane_cfg_addr[1]),
    .lane_cfg_data        (lane_cfg_data[1]),
    .lane_match_valid     (lane_match_valid[1]),
    .lane_match_ready     (lane_match_ready[1]),
    .lane_match_data      (lane_match_data[1]),
    .lane_match_row       (lane_match_row[1]),
    .lane_match_half      (lane_match_half[1]),
    .lane_match_row_valid (lane_match_row_valid[1]),
    .lane_match_end       (lane_match_end[1]),
    .lane_match_slot      (lane_match_slot[1]),
    .lane_slot_done_valid (lane_slot_done_valid[1]),
    .lane_slot_done_slot  (lane_slot_done_slot[1])
  );

  dse_station u_station2 (
    .clk                  (clk_core),
    .rst_n                (station_rst_n[2]),
    .scan_enable          (scan_enable),
    .hub_wr_valid         (hub_wr_valid[2]),
    .hub_wr_slot          (hub_wr_slot[2]),
    .hub_wr_beat          (hub_wr_beat[2]),
    .hub_wr_source        (hub_wr_source[2]),
    .hub_wr_gen           (hub_wr_gen[2]),
    .hub_wr_data          (hub_wr_data[2]),
    .hub_emit_valid       (hub_emit_valid[2]),
    .hub_emit_slot        (hub_emit_slot[2]),
    .hub_cfg_valid        (cfg_valid),
    .hub_cfg_gen          (cfg_gen),
    .hub_cfg_addr         (cfg_addr),
    .hub_cfg_data         (cfg_data),
    .hub_match_valid      (hub_match_valid[2]),
    .hub_match_ready      (hub_match_ready[2]),
    .hub_match_data       (hub_match_data[2]),
    .hub_match_row        (hub_match_row[2]),
    .hub_match_half       (hub_match_half[2]),
    .hub_match_row_valid  (hub_match_row_valid[2]),
    .hub_match_end        (hub_match_end[2]),
    .hub_match_slot       (hub_match_slot[2]),
    .hub_slot_done_valid  (hub_slot_done_valid[2]),
    .hub_slot_done_slot   (hub_slot_done_slot[2]),
    .lane_wr_valid        (lane_wr_valid[2]),
    .lane_wr_slot         (lane_wr_slot[2]),
    .lane_wr_beat         (lane_wr_beat[2]),
    .lane_wr_source       (lane_wr_source[2]),
    .lane_wr_gen          (lane_wr_gen[2]),
    .lane_wr_data         (lane_wr_data[2]),
    .lane_emit_valid      (lane_emit_valid[2]),
    .lane_emit_slot       (lane_emit_slot[2]),
    .lane_cfg_valid       (lane_cfg_valid[2]),
    .lane_cfg_gen         (lane_cfg_gen[2]),
    .lane_cfg_addr        (lane_cfg_addr[2]),
    .lane_cfg_data        (lane_cfg_data[2]),
    .lane_match_valid     (lane_match_valid[2]),
    .lane_match_ready     (lane_match_ready[2]),
    .lane_match_data      (lane_match_data[2]),
    .lane_match_row       (lane_match_row[2]),
    .lane_match_half      (lane_match_half[2]),
    .lane_match_row_valid (lane_match_row_valid[2]),
    .lane_match_end       (lane_match_end[2]),
    .lane_match_slot      (lane_match_slot[2]),
    .lane_slot_done_valid (lane_slot_done_valid[2]),
    .lane_slot_done_slot  (lane_slot_done_slot[2])
  );

  dse_station u_station3 (
    .clk                  (clk_core),
    .rst_n                (station_rst_n[3]),
    .scan_enable          (scan_enable),
    .hub_wr_valid         (hub_wr_valid[3]),
    .hub_wr_slot          (hub_wr_slot[3]),
    .hub_wr_beat          (hub_wr_beat[3]),
    .hub_wr_source        (hub_wr_source[3]),
    .hub_wr_gen           (hub_wr_gen[3]),
    .hub_wr_data          (hub_wr_data[3]),
    .hub_emit_valid       (hub_emit_valid[3]),
    .hub_emit_slot        (hub_emit_slot[3]),
    .hub_cfg_valid        (cfg_valid),
    .hub_cfg_gen          (cfg_gen),
    .hub_cfg_addr         (cfg_addr),
    .hub_cfg_data         (cfg_data),
    .hub_match_valid      (hub_match_valid[3]),
    .hub_match_ready      (hub_match_ready[3]),
    .hub_match_data       (hub_match_data[3]),
    .hub_match_row        (hub_match_row[3]),
    .hub_match_half       (hub_match_half[3]),
    .hub_match_row_valid  (hub_match_row_valid[3]),
    .hub_match_end        (hub_match_end[3]),
    .hub_match_slot       (hub_match_slot[3]),
    .hub_slot_done_valid  (hub_slot_done_valid[3]),
    .hub_slot_done_slot   (hub_slot_done_slot[3]),
    .lane_wr_valid        (lane_wr_valid[3]),
    .lane_wr_slot         (lane_wr_slot[3]),
    .lane_wr_beat         (lane_wr_beat[3]),
    .lane_wr_source       (lane_wr_source[3]),
    .lane_wr_gen          (lane_wr_gen[3]),
    .lane_wr_data         (lane_wr_data[3]),
    .lane_emit_valid      (lane_emit_valid[3]),
    .lane_emit_slot       (lane_emit_slot[3]),
    .lane_cfg_valid       (lane_cfg_valid[3]),
    .lane_cfg_gen         (lane_cfg_gen[3]),
    .lane_cfg_addr        (lane_cfg_addr[3]),
    .lane_cfg_data        (lane_cfg_data[3]),
    .lane_match_valid     (lane_match_valid[3]),
    .lane_match_ready     (lane_match_ready[3]),
    .lane_match_data      (lane_match_data[3]),
    .lane_match_row       (lane_match_row[3]),
    .lane_match_half      (lane_match_half[3]),
    .lane_match_row_valid (lane_match_row_valid[3]),
    .lane_match_end       (lane_match_end[3]),
    .lane_match_slot      (lane_match_slot[3]),
    .lane_slot_done_valid (lane_slot_done_valid[3]),
    .lane_slot_done_slot  (lane_slot_done_slot[3])
  );

  // Lanes, with their scan chains joined in index order
  assign lane_scan[0] = scan_in[PART_SCAN_CHAINS-1:0];

  dse_lane u_lane0 (
    .clk_core        (clk_core),
    .rst_core_n      (lane_rst_n[0]),
    .scan_enable     (scan_enable),
    .scan_in         (lane_scan[0]),
    .scan_out        (lane_scan[1]),
    .wr_valid        (lane_wr_valid[0]),
    .wr_slot         (lane_wr_slot[0]),
    .wr_beat         (lane_wr_beat[0]),
    .wr_source       (lane_wr_source[0]),
    .wr_gen          (lane_wr_gen[0]),
    .wr_data         (lane_wr_data[0]),
    .emit_valid      (lane_emit_valid[0]),
    .emit_slot       (lane_emit_slot[0]),
    .cfg_valid       (lane_cfg_valid[0]),
    .cfg_gen         (lane_cfg_gen[0]),
    .cfg_addr        (lane_cfg_addr[0]),
    .cfg_data        (lane_cfg_data[0]),
    .match_valid     (lane_match_valid[0]),
    .match_ready     (lane_match_ready[0]),
    .match_data      (lane_match_data[0]),
    .match_row       (lane_match_row[0]),
    .match_half      (lane_match_half[0]),
    .match_row_valid (lane_match_row_valid[0]),
    .match_end       (lane_match_end[0]),
    .match_slot      (lane_match_slot[0]),
    .slot_done_valid (lane_slot_done_valid[0]),
    .slot_done_slot  (lane_slot_done_slot[0])
  );

  dse_lane u_lane1 (
    .clk_core        (clk_core),
    .rst_core_n      (lane_rst_n[1]),
    .scan_enable     (scan_enable),
    .scan_in         (lane_scan[1]),
    .scan_out        (lane_scan[2]),
    .wr_valid        (lane_wr_valid[1]),
    .wr_slot         (lane_wr_slot[1]),
    .wr_beat         (lane_wr_beat[1]),
    .wr_source       (lane_wr_source[1]),
    .wr_gen          (lane_wr_gen[1]),
    .wr_data         (lane_wr_data[1]),
    .emit_valid      (lane_emit_valid[1]),
    .emit_slot       (lane_emit_slot[1]),
    .cfg_valid       (lane_cfg_valid[1]),
    .cfg_gen         (lane_cfg_gen[1]),
    .cfg_addr        (lane_cfg_addr[1]),
    .cfg_data        (lane_cfg_data[1]),
    .match_valid     (lane_match_valid[1]),
    .match_ready     (lane_match_ready[1]),
    .match_data      (lane_match_data[1]),
    .match_row       (lane_match_row[1]),
    .match_half      (lane_match_half[1]),
    .match_row_valid (lane_match_row_valid[1]),
    .match_end       (lane_match_end[1]),
    .match_slot      (lane_match_slot[1]),
    .slot_done_valid (lane_slot_done_valid[1]),
    .slot_done_slot  (lane_slot_done_slot[1])
  );

  dse_lane u_lane2 (
    .clk_core        (clk_core),
    .rst_core_n      (lane_rst_n[2]),
    .scan_enable     (scan_enable),
    .scan_in         (lane_scan[2]),
    .scan_out        (lane_scan[3]),
    .wr_valid        (lane_wr_valid[2]),
    .wr_slot         (lane_wr_slot[2]),
    .wr_beat         (lane_wr_beat[2]),
    .wr_source       (lane_wr_source[2]),
    .wr_gen          (lane_wr_gen[2]),
    .wr_data         (lane_wr_data[2]),
    .emit_valid      (lane_emit_valid[2]),
    .emit_slot       (lane_emit_slot[2]),
    .cfg_valid       (lane_cfg_valid[2]),
    .cfg_gen         (lane_cfg_gen[2]),
    .cfg_addr        (lane_cfg_addr[2]),
    .cfg_data        (lane_cfg_data[2]),
    .match_valid     (lane_match_valid[2]),
    .match_ready     (lane_match_ready[2]),
    .match_data      (lane_match_data[2]),
    .match_row       (lane_match_row[2]),
    .match_half      (lane_match_half[2]),
    .match_row_valid (lane_match_row_valid[2]),
    .match_end       (lane_match_end[2]),
    .match_slot      (lane_match_slot[2]),
    .slot_done_valid (lane_slot_done_valid[2]),
    .slot_done_slot  (lane_slot_done_slot[2])
  );

  dse_lane u_lane3 (
    .clk_core        (clk_core),
    .rst_core_n      (lane_rst_n[3]),
    .scan_enable     (scan_enable),
    .scan_in         (lane_scan[3]),
    .scan_out        (lane_scan[4]),
    .wr_valid        (lane_wr_valid[3]),
    .wr_slot         (lane_wr_slot[3]),
    .wr_beat         (lane_wr_beat[3]),
    .wr_source       (lane_wr_source[3]),
    .wr_gen          (lane_wr_gen[3]),
    .wr_data         (lane_wr_data[3]),
    .emit_valid      (lane_emit_valid[3]),
    .emit_slot       (lane_emit_slot[3]),
    .cfg_valid       (lane_cfg_valid[3]),
    .cfg_gen         (lane_cfg_gen[3]),
    .cfg_addr        (lane_cfg_addr[3]),
    .cfg_data        (lane_cfg_data[3]),
    .match_valid     (lane_match_valid[3]),
    .match_ready     (lane_match_ready[3]),
    .match_data      (lane_match_data[3]),
    .match_row       (lane_match_row[3]),
    .match_half      (lane_match_half[3]),
    .match_row_valid (lane_match_row_valid[3]),
    .match_end       (lane_match_end[3]),
    .match_slot      (lane_match_slot[3]),
    .slot_done_valid (lane_slot_done_valid[3]),
    .slot_done_slot  (lane_slot_done_slot[3])
  );

  // Rebuild partition, last on the core chains
  dse_rebuild u_rebuild (
    .clk_core          (clk_core),
    .rst_core_n        (rebuild_rst_n),
    .scan_enable       (scan_enable),
    .scan_in           (lane_scan[NUM_LANES]),
    .scan_out          (rebuild_scan_out),
    .copy_valid        (copy_valid),
    .copy_data         (copy_data),
    .copy_beat         (copy_beat),
    .copy_acc          (copy_acc),
    .copy_first        (copy_first),
    .copy_last         (copy_last),
    .copy_crc          (copy_crc),
    .copy_page_slotted (copy_page_slotted),
    .copy_page_lane    (copy_page_lane),
    .copy_page_slot    (copy_page_slot),
    .copy_rb_valid     (copy_rb_valid),
    .copy_rb_lane      (copy_rb_lane),
    .copy_rb_slot      (copy_rb_slot),
    .copy_gen          (copy_gen),
    .copy_credit       (copy_credit),
    .rebuilt_valid     (rebuilt_valid),
    .rebuilt_data      (rebuilt_data),
    .rebuilt_beat      (rebuilt_beat),
    .rebuilt_lane      (rebuilt_lane),
    .rebuilt_slot      (rebuilt_slot),
    .rebuilt_gen       (rebuilt_gen),
    .check_valid       (check_valid),
    .check_slotted     (check_slotted),
    .check_lane        (check_lane),
    .check_slot        (check_slot),
    .check_fail        (check_fail),
    .check_rebuilt     (check_rebuilt),
    .check_expected    (check_expected),
    .check_computed    (check_computed)
  );

  // The flow stitches the top's own flops into chains 4 and 5
  assign scan_out = {2'b00, rebuild_scan_out};

  // In-order merge and result port
  dse_merge u_merge (
    .clk             (clk_core),
    .rst_n           (merge_rst_n),
    .scan_enable     (scan_enable),
    .mt_write        (mt_write),
    .mt_seq          (mt_seq),
    .mt_lane         (mt_lane),
    .mt_slot         (mt_slot),
    .mt_checked      (mt_checked),
    .start_valid     (start_valid),
    .start_seq       (start_seq),
    .head_seq        (head_seq),
    .entry_valid     (entry_valid),
    .slot_done_valid (hub_slot_done_valid),
    .slot_done_slot  (hub_slot_done_slot),
    .check_valid     (check_valid),
    .check_slotted   (check_slotted),
    .check_lane      (check_lane),
    .check_slot      (check_slot),
    .check_fail      (check_fail),
    .check_rebuilt   (check_rebuilt),
    .check_expected  (check_expected),
    .check_computed  (check_computed),
    .emit_valid      (hub_emit_valid),
    .emit_slot       (hub_emit_slot),
    .match_valid     (hub_match_valid),
    .match_ready     (hub_match_ready),
    .match_data      (hub_match_data),
    .match_row       (hub_match_row),
    .match_half      (hub_match_half),
    .match_row_valid (hub_match_row_valid),
    .match_end       (hub_match_end),
    .match_slot      (hub_match_slot),
    .result_valid    (result_valid),
    .result_ready    (result_tready),
    .result_data     (result_tdata),
    .result_user     (result_tuser),
    .result_last     (result_tlast),
    .slot_free_valid (slot_free_valid),
    .slot_free_lane  (slot_free_lane),
    .slot_free_slot  (slot_free_slot),
    .emit_busy       (emit_busy),
    .emit_bank       (emit_bank),
    .ev_row_sent     (ev_row_sent),
    .ev_status_sent  (ev_status_sent),
    .ev_status_seq   (ev_status_seq)
  );

  assign result_tvalid = result_valid && core_rst_n;

  // Settings and counters
  dse_settings u_settings (
    .clk_apb            (clk_apb),
    .rst_apb_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk_core           (clk_core),
    .core_rst_n         (settings_rst_n),
    .scan_enable        (scan_enable),
    .cfg_valid          (cfg_valid),
    .cfg_gen            (cfg_gen),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .failed_map         (failed_map),
    .current_gen        (current_gen),
    .settings_ready     (settings_ready),
    .map_change_pending (map_change_pending),
    .abort_request      (abort_request),
    .abort_done         (abort_done),
    .stripes_open       (stripes_open),
    .gen_busy           (gen_busy),
    .ev_page_accepted   (ev_page_accepted),
    .ev_page_dropped    (ev_page_dropped),
    .ev_page_rebuilt    (ev_page_rebuilt),
    .ev_crc_error       (ev_crc_error),
    .ev_status_sent     (ev_status_sent),
    .ev_status_seq      (ev_status_seq),
    .ev_row_sent        (ev_row_sent),
    .ev_ingest_stall    (ev_ingest_stall)
  );

endmodule
