// Settings and counters

module dse_settings
  import dse_pkg::*;
(
  input  logic                  clk_apb,
  input  logic                  rst_apb_n,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  scan_enable,

  output logic                  cfg_valid,
  output logic                  cfg_gen,
  output logic [7:0]            cfg_addr,
  output logic [31:0]           cfg_data,

  output logic [15:0]           failed_map,
  output logic                  current_gen,
  output logic                  settings_ready,
  output logic                  map_change_pending,
  output logic                  abort_request,
  input  logic                  abort_done,
  input  logic                  stripes_open,
  input  logic [1:0]            gen_busy,

  input  logic                  ev_page_accepted,
  input  logic                  ev_page_dropped,
  input  logic                  ev_page_rebuilt,
  input  logic                  ev_crc_error,
  input  logic                  ev_status_sent,
  input  logic [15:0]           ev_status_seq,
  input  logic                  ev_row_sent,
  input  logic                  ev_ingest_stall
);

  localparam int COUNTERS = 7;

  logic                                         load_req;
  logic                                         load_req_sync;
  logic                                         load_ack;
  logic                                         load_ack_sync;
  logic                                         reload_req;
  logic                                         reload_sync;
  logic                                         snapshot_req;
  logic                                         snapshot_req_sync;
  logic                                         snapshot_ack;
  logic                                         snapshot_ack_sync;
  logic [COUNTERS-1:0][31:0]                    snapshot;
  logic                                         ready_sync;
  logic                                         generation_sync;
  logic [NUM_PREDICATES-1:0][OP_W+COLUMN_W-1:0] held_select;
  logic [NUM_PREDICATES-1:0][31:0]              held_mask;
  logic [NUM_PREDICATES-1:0][31:0]              held_value;
  logic [TRUTH_WORDS-1:0][31:0]                 held_truth;
  logic [NUM_DIES-1:0]                          held_map;
  logic                                         held_abort;

  // APB side
  dse_apb_regs #(
    .COUNTERS (COUNTERS)
  ) u_apb_regs (
    .clk_apb           (clk_apb),
    .rst_apb_n         (rst_apb_n),
    .scan_enable       (scan_enable),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .load_req          (load_req),
    .load_ack_sync     (load_ack_sync),
    .reload_sync       (reload_sync),
    .held_select       (held_select),
    .held_mask         (held_mask),
    .held_value        (held_value),
    .held_truth        (held_truth),
    .held_map          (held_map),
    .held_abort        (held_abort),
    .snapshot_req      (snapshot_req),
    .snapshot_ack_sync (snapshot_ack_sync),
    .snapshot          (snapshot),
    .ready_sync        (ready_sync),
    .generation_sync   (generation_sync)
  );

  // Core to APB synchronizers
  dse_sync u_load_ack_sync (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .async_in (load_ack),
    .sync_out (load_ack_sync)
  );

  dse_sync u_reload_sync (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .async_in (reload_req),
    .sync_out (reload_sync)
  );

  dse_sync u_snapshot_ack_sync (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_sync)
  );

  dse_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .async_in ({current_gen, settings_ready}),
    .sync_out ({generation_sync, ready_sync})
  );

  // APB to core synchronizers
  dse_sync u_load_req_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (load_req),
    .sync_out (load_req_sync)
  );

  dse_sync u_snapshot_req_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (snapshot_req),
    .sync_out (snapshot_req_sync)
  );

  // Core side
  dse_settings_loader u_loader (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .load_req_sync      (load_req_sync),
    .load_ack           (load_ack),
    .reload_req         (reload_req),
    .held_select        (held_select),
    .held_mask          (held_mask),
    .held_value         (held_value),
    .held_truth         (held_truth),
    .held_map           (held_map),
    .held_abort         (held_abort),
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
    .gen_busy           (gen_busy)
  );

  dse_counters u_counters (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .scan_enable       (scan_enable),
    .ev_page_accepted  (ev_page_accepted),
    .ev_page_dropped   (ev_page_dropped),
    .ev_page_rebuilt   (ev_page_rebuilt),
    .ev_crc_error      (ev_crc_error),
    .ev_status_sent    (ev_status_sent),
    .ev_status_seq     (ev_status_seq),
    .ev_row_sent       (ev_row_sent),
    .ev_ingest_stall   (ev_ingest_stall),
    .snapshot_req_sync (snapshot_req_sync),
    .snapshot_ack      (snapshot_ack),
    .snapshot          (snapshot)
  );

endmodule
