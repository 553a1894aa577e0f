// Rottnest-RSC top

module rsc
  import rsc_pkg::*;
#(
  parameter int WAYS = rsc_pkg::CTX_WAYS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dma_clk,
  input  logic         dma_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         rx_tvalid,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [23:0]  rx_flow_id,
  input  logic [6:0]   rx_l3_offset,
  input  logic [6:0]   rx_l4_offset,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [63:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_strb,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  input  logic         buf_valid,
  output logic         buf_ready,
  input  logic [63:0]  buf_addr,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // ------------------------------------------------------------------
  // clocks

  logic core_clock;
  logic dma_clock;
  logic cfg_clock;

  rsc_clk_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  rsc_clk_mux u_dma_clk_mux (
    .clk       (dma_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (dma_clock)
  );

  rsc_clk_mux u_cfg_clk_mux (
    .clk       (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  // Tie the scan outputs low. The chains are stitched after synthesis.
  assign scan_out = 8'd0;

  logic [7:0] unused_scan_in;
  assign unused_scan_in = scan_in;

  // ------------------------------------------------------------------
  // resets

  logic core_reset;
  logic dma_reset;
  logic cfg_reset;

  rsc_rst_sync u_core_rst_sync (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .rst   (core_reset)
  );

  rsc_rst_sync u_dma_rst_sync (
    .clk   (dma_clock),
    .rst_n (dma_rst_n),
    .rst   (dma_reset)
  );

  rsc_rst_sync u_cfg_rst_sync (
    .clk   (cfg_clock),
    .rst_n (cfg_rst_n),
    .rst   (cfg_reset)
  );

  // crossing reset exchange between core and dma
  logic core_ready;
  logic core_exchange_reset;
  logic core_hold;
  logic core_cross_reset;
  logic core_cross_reset_next;
  logic core_clear;
  logic core_zero;
  logic dma_hold;
  logic dma_cross_reset;
  logic dma_cross_reset_next;
  logic dma_clear;
  logic dma_zero;

  // Hold the host side in crossing reset until the core holds its settings,
  // so that no free buffer is taken before the core domain is ready.
  assign core_exchange_reset = core_reset || !core_ready;

  rsc_cross_reset u_core_cross_reset (
    .clk              (core_clock),
    .rst              (core_exchange_reset),
    .peer_hold        (dma_hold),
    .peer_cross_reset (dma_cross_reset),
    .pointers_zero    (core_zero),
    .hold             (core_hold),
    .cross_reset      (core_cross_reset),
    .cross_reset_next (core_cross_reset_next),
    .pointer_clear    (core_clear)
  );

  rsc_cross_reset u_dma_cross_reset (
    .clk              (dma_clock),
    .rst              (dma_reset),
    .peer_hold        (core_hold),
    .peer_cross_reset (core_cross_reset),
    .pointers_zero    (dma_zero),
    .hold             (dma_hold),
    .cross_reset      (dma_cross_reset),
    .cross_reset_next (dma_cross_reset_next),
    .pointer_clear    (dma_clear)
  );

  // reset of the core units
  logic unit_rst;

  assign unit_rst = core_reset || core_cross_reset || !core_ready;

  // ------------------------------------------------------------------
  // core units

  logic        cfg_coalesce;
  logic        cfg_timeout_en;
  logic [15:0] cfg_timeout;
  logic [16:0] cfg_buf_size;

  logic        lk_first;
  logic [23:0] lk_flow_id;
  logic        hdr_valid;
  hdr_t        hdr;
  logic        end_valid;
  logic        end_ok;

  logic        fb_valid;
  logic [51:0] fb_addr;
  logic        fb_pop;
  logic [6:0]  room_wr;
  logic [4:0]  room_cpl;
  logic        room_close;
  logic        room_close_open;
  logic        room_pass;
  logic        op_valid;
  op_t         op;

  logic               wf_push;
  logic [ENTRY_W-1:0] wf_entry;
  logic [6:0]         wf_free;
  logic               cf_push;
  logic [127:0]       cf_data;
  logic [4:0]         cf_free;

  logic ev_rx_frame;
  logic ev_drop_bad;
  logic ev_append;
  logic ev_open;
  logic ev_pass;
  logic ev_drop_nobuf;
  logic ev_drop_noroom;
  logic ev_timeout;
  logic ev_evict;
  logic ev_completion;

  // Beat stream from rsc_rx_parse to rsc_packer. Both instances connect it
  // by name through .*, so keep this group in step with their bt_ ports.
  logic         bt_first;
  logic         bt_end;
  logic         bt_ok;
  logic [5:0]   bt_count;
  logic [255:0] bt_data;

  rsc_rx_parse u_rx_parse (
    .clk          (core_clock),
    .rst          (unit_rst),
    .core_rst     (core_reset),
    .rx_tvalid    (rx_tvalid),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tlast     (rx_tlast),
    .rx_flow_id   (rx_flow_id),
    .rx_l3_offset (rx_l3_offset),
    .rx_l4_offset (rx_l4_offset),
    .cfg_coalesce (cfg_coalesce),
    .cfg_buf_size (cfg_buf_size),
    .lk_first     (lk_first),
    .lk_flow_id   (lk_flow_id),
    .hdr_valid    (hdr_valid),
    .hdr          (hdr),
    .end_valid    (end_valid),
    .end_ok       (end_ok),
    .ev_rx_frame  (ev_rx_frame),
    .ev_drop_bad  (ev_drop_bad),
    .*
  );

  rsc_ctx #(
    .WAYS (WAYS)
  ) u_ctx (
    .clk            (core_clock),
    .rst            (unit_rst),
    .cfg_timeout_en (cfg_timeout_en),
    .cfg_timeout    (cfg_timeout),
    .lk_first       (lk_first),
    .lk_flow_id     (lk_flow_id),
    .hdr_valid      (hdr_valid),
    .hdr            (hdr),
    .end_valid      (end_valid),
    .end_ok         (end_ok),
    .fb_valid       (fb_valid),
    .fb_addr        (fb_addr),
    .fb_pop         (fb_pop),
    .room_wr        (room_wr),
    .room_cpl       (room_cpl),
    .room_close     (room_close),
    .room_close_open (room_close_open),
    .room_pass      (room_pass),
    .op_valid       (op_valid),
    .op             (op),
    .ev_append      (ev_append),
    .ev_open        (ev_open),
    .ev_pass        (ev_pass),
    .ev_drop_nobuf  (ev_drop_nobuf),
    .ev_drop_noroom (ev_drop_noroom),
    .ev_timeout     (ev_timeout),
    .ev_evict       (ev_evict)
  );

  rsc_packer #(
    .WAYS (WAYS)
  ) u_packer (
    .clk           (core_clock),
    .rst           (unit_rst),
    .op_valid      (op_valid),
    .op            (op),
    .room_wr       (room_wr),
    .room_cpl      (room_cpl),
    .room_close    (room_close),
    .room_close_open (room_close_open),
    .room_pass     (room_pass),
    .wf_push       (wf_push),
    .wf_entry      (wf_entry),
    .wf_free       (wf_free),
    .cf_push       (cf_push),
    .cf_data       (cf_data),
    .cf_free       (cf_free),
    .ev_completion (ev_completion),
    .*
  );

  // ------------------------------------------------------------------
  // crossings to the host fabric

  logic         cpl_head_valid;
  logic [127:0] cpl_head_data;
  logic         cpl_head_pop;
  logic         wf_core_zero;
  logic         wf_dma_zero;
  logic         cpl_core_zero;
  logic         cpl_dma_zero;
  logic         buf_core_zero;
  logic         buf_dma_zero;

  // The packer pushes completions against cf_free and never sees w_ready.
  logic         unused_cpl_ready;
  logic [4:0]   unused_buf_free;
  logic [11:0]  unused_buf_offset;

  assign unused_buf_offset = buf_addr[11:0];

  assign core_zero = wf_core_zero && cpl_core_zero && buf_core_zero;
  assign dma_zero  = wf_dma_zero && cpl_dma_zero && buf_dma_zero;

  rsc_wr_cdc u_wr_cdc (
    .core_clk   (core_clock),
    .core_rst   (core_cross_reset),
    .core_clear (core_clear),
    .wf_push    (wf_push),
    .wf_entry   (wf_entry),
    .wf_free    (wf_free),
    .core_zero  (wf_core_zero),
    .dma_clk    (dma_clock),
    .dma_rst    (dma_cross_reset),
    .dma_clear  (dma_clear),
    .dma_zero   (wf_dma_zero),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_strb    (wr_strb),
    .cf_valid   (cpl_head_valid),
    .cf_data    (cpl_head_data),
    .cf_pop     (cpl_head_pop),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data)
  );

  rsc_flop_fifo #(
    .WIDTH (128),
    .DEPTH (16)
  ) u_cpl_fifo (
    .test_enable (scan_en),
    .wclk        (core_clock),
    .w_rst_next  (core_cross_reset_next),
    .w_clear     (core_clear),
    .w_valid     (cf_push),
    .w_data      (cf_data),
    .w_ready     (unused_cpl_ready),
    .w_free      (cf_free),
    .w_zero      (cpl_core_zero),
    .rclk        (dma_clock),
    .r_rst       (dma_cross_reset),
    .r_clear     (dma_clear),
    .r_valid     (cpl_head_valid),
    .r_data      (cpl_head_data),
    .r_pop       (cpl_head_pop),
    .r_zero      (cpl_dma_zero)
  );

  rsc_flop_fifo #(
    .WIDTH (52),
    .DEPTH (16)
  ) u_buf_fifo (
    .test_enable (scan_en),
    .wclk        (dma_clock),
    .w_rst_next  (dma_cross_reset_next),
    .w_clear     (dma_clear),
    .w_valid     (buf_valid),
    .w_data      (buf_addr[63:12]),
    .w_ready     (buf_ready),
    .w_free      (unused_buf_free),
    .w_zero      (buf_dma_zero),
    .rclk        (core_clock),
    .r_rst       (core_cross_reset),
    .r_clear     (core_clear),
    .r_valid     (fb_valid),
    .r_data      (fb_addr),
    .r_pop       (fb_pop),
    .r_zero      (buf_core_zero)
  );

  // ------------------------------------------------------------------
  // registers

  logic        set_coalesce;
  logic        set_timeout_en;
  logic [15:0] set_timeout;
  logic [4:0]  set_buf_log2;
  logic        settings_write;
  logic        settings_synced;
  logic        count_start;
  logic [3:0]  count_index;
  logic        count_done;
  logic [31:0] count_value;
  logic        exchange_busy;
  logic        core_offline;
  logic        core_ready_seen;

  rsc_regs u_regs (
    .clk             (cfg_clock),
    .rst             (cfg_reset),
    .test_enable     (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .set_coalesce    (set_coalesce),
    .set_timeout_en  (set_timeout_en),
    .set_timeout     (set_timeout),
    .set_buf_log2    (set_buf_log2),
    .settings_write  (settings_write),
    .settings_synced (settings_synced),
    .count_start     (count_start),
    .count_index     (count_index),
    .count_done      (count_done),
    .count_value     (count_value),
    .exchange_busy   (exchange_busy),
    .core_offline    (core_offline),
    .core_ready_seen (core_ready_seen)
  );

  rsc_cfg_cdc u_cfg_cdc (
    .cfg_clk         (cfg_clock),
    .cfg_rst         (cfg_reset),
    .set_coalesce    (set_coalesce),
    .set_timeout_en  (set_timeout_en),
    .set_timeout     (set_timeout),
    .set_buf_log2    (set_buf_log2),
    .settings_write  (settings_write),
    .settings_synced (settings_synced),
    .count_start     (count_start),
    .count_index     (count_index),
    .count_done      (count_done),
    .count_value     (count_value),
    .exchange_busy   (exchange_busy),
    .core_offline    (core_offline),
    .core_ready_seen (core_ready_seen),
    .core_clk        (core_clock),
    .core_rst        (core_reset),
    .cfg_coalesce    (cfg_coalesce),
    .cfg_timeout_en  (cfg_timeout_en),
    .cfg_timeout     (cfg_timeout),
    .cfg_buf_size    (cfg_buf_size),
    .core_ready      (core_ready),
    .ev_rx_frame     (ev_rx_frame),
    .ev_append       (ev_append),
    .ev_open         (ev_open),
    .ev_completion   (ev_completion),
    .ev_pass         (ev_pass),
    .ev_drop_bad     (ev_drop_bad),
    .ev_drop_nobuf   (ev_drop_nobuf),
    .ev_drop_noroom  (ev_drop_noroom),
    .ev_timeout      (ev_timeout),
    .ev_evict        (ev_evict)
  );

endmodule
