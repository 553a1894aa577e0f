// Settings and counter crossing

module rsc_cfg_cdc (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        set_coalesce,
  input  logic        set_timeout_en,
  input  logic [15:0] set_timeout,
  input  logic [4:0]  set_buf_log2,
  input  logic        settings_write,
  output logic        settings_synced,
  input  logic        count_start,
  input  logic [3:0]  count_index,
  output logic        count_done,
  output logic [31:0] count_value,
  output logic        exchange_busy,
  output logic        core_offline,
  output logic        core_ready_seen,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        cfg_coalesce,
  output logic        cfg_timeout_en,
  output logic [15:0] cfg_timeout,
  output logic [16:0] cfg_buf_size,
  output logic        core_ready,
  input  logic        ev_rx_frame,
  input  logic        ev_append,
  input  logic        ev_open,
  input  logic        ev_completion,
  input  logic        ev_pass,
  input  logic        ev_drop_bad,
  input  logic        ev_drop_nobuf,
  input  logic        ev_drop_noroom,
  input  logic        ev_timeout,
  input  logic        ev_evict
);

  localparam int COUNTERS = 10;

  typedef struct packed {
    logic        coalesce;
    logic        timeout_en;
    logic [15:0] timeout;
    logic [16:0] buf_size;
  } settings_t;

  logic        cfg_hold;
  logic        cfg_cross_reset;
  logic        cfg_clear;
  logic        cfg_zero;
  logic        core_hold;
  logic        core_cross_reset;
  logic        core_clear;
  logic        core_zero;
  logic        unused_cfg_reset_next;
  logic        unused_core_reset_next;

  logic        set_request;
  logic        set_ack;
  logic        set_request_seen;
  logic        set_ack_seen;
  logic        count_request;
  logic        count_ack;
  logic        count_request_seen;
  logic        count_ack_seen;
  settings_t   set_bundle;
  logic [3:0]  count_select;
  logic [31:0] snapshot;

  // ------------------------------------------------------------------
  // crossing reset exchange between cfg and core

  rsc_cross_reset u_cfg_cross_reset (
    .clk              (cfg_clk),
    .rst              (cfg_rst),
    .peer_hold        (core_hold),
    .peer_cross_reset (core_cross_reset),
    .pointers_zero    (cfg_zero),
    .hold             (cfg_hold),
    .cross_reset      (cfg_cross_reset),
    .cross_reset_next (unused_cfg_reset_next),
    .pointer_clear    (cfg_clear)
  );

  rsc_cross_reset u_core_cross_reset (
    .clk              (core_clk),
    .rst              (core_rst),
    .peer_hold        (cfg_hold),
    .peer_cross_reset (cfg_cross_reset),
    .pointers_zero    (core_zero),
    .hold             (core_hold),
    .cross_reset      (core_cross_reset),
    .cross_reset_next (unused_core_reset_next),
    .pointer_clear    (core_clear)
  );

  assign cfg_zero  = !set_request && !count_request && !set_ack_seen && !count_ack_seen;
  assign core_zero = !set_ack && !count_ack && !set_request_seen && !count_request_seen;

  // A cfg reset alone holds the crossing until its own exchange is done, while the
  // core keeps running, so the register port waits for the exchange and answers
  // as offline only for a core that is in reset.
  assign exchange_busy = cfg_hold;
  assign core_offline  = cfg_cross_reset;

  // ------------------------------------------------------------------
  // cfg side: settings transfer

  logic       send_pending;
  logic       set_in_flight;
  logic       send;
  logic [4:0] log2_clamped;

  rsc_sync u_set_ack_sync (
    .clk (cfg_clk),
    .d   (set_ack),
    .q   (set_ack_seen)
  );

  assign set_in_flight   = set_request != set_ack_seen;
  assign send            = !cfg_cross_reset && send_pending && !set_in_flight;
  assign settings_synced = !send_pending && !set_in_flight;

  // Keep a send pending through every crossing reset, so that the register
  // file is transferred again once the exchange completes.
  always_ff @(posedge cfg_clk) begin
    if (cfg_cross_reset || settings_write) begin
      send_pending <= 1'b1;
    end else if (send) begin
      send_pending <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_clear) begin
      set_request <= 1'b0;
    end else if (send) begin
      set_request <= !set_request;
    end
  end

  // clamp LOG2 to 12..16
  always_comb begin
    if (set_buf_log2 < 5'd12) begin
      log2_clamped = 5'd12;
    end else if (set_buf_log2 > 5'd16) begin
      log2_clamped = 5'd16;
    end else begin
      log2_clamped = set_buf_log2;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (send) begin
      set_bundle.coalesce   <= set_coalesce;
      set_bundle.timeout_en <= set_timeout_en;
      set_bundle.timeout    <= set_timeout;
      set_bundle.buf_size   <= 17'd1 << log2_clamped;
    end
  end

  // ------------------------------------------------------------------
  // cfg side: counter snapshot

  logic count_wait;
  logic count_arrived;

  rsc_sync u_count_ack_sync (
    .clk (cfg_clk),
    .d   (count_ack),
    .q   (count_ack_seen)
  );

  assign count_arrived = count_wait && count_ack_seen == count_request;

  always_ff @(posedge cfg_clk) begin
    if (cfg_clear) begin
      count_request <= 1'b0;
    end else if (count_start && !cfg_cross_reset) begin
      count_request <= !count_request;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_cross_reset) begin
      count_wait <= 1'b0;
      count_done <= 1'b0;
    end else begin
      count_wait <= count_start || (count_wait && !count_arrived);
      count_done <= count_arrived;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (count_start) begin
      count_select <= count_index;
    end
  end

  // The snapshot has been stable since before the acknowledge toggled.
  always_ff @(posedge cfg_clk) begin
    if (count_arrived) begin
      count_value <= snapshot;
    end
  end

  rsc_sync u_ready_sync (
    .clk (cfg_clk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // ------------------------------------------------------------------
  // core side: settings capture

  logic settings_arrived;

  rsc_sync u_set_request_sync (
    .clk (core_clk),
    .d   (set_request),
    .q   (set_request_seen)
  );

  assign settings_arrived = !core_cross_reset && set_request_seen != set_ack;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      set_ack <= 1'b0;
    end else if (settings_arrived) begin
      set_ack <= set_request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_coalesce   <= 1'b1;
      cfg_timeout_en <= 1'b1;
      cfg_timeout    <= 16'h0080;
      cfg_buf_size   <= 17'h10000;
    end else if (settings_arrived) begin
      cfg_coalesce   <= set_bundle.coalesce;
      cfg_timeout_en <= set_bundle.timeout_en;
      cfg_timeout    <= set_bundle.timeout;
      cfg_buf_size   <= set_bundle.buf_size;
    end
  end

  // A cfg reset alone leaves the core ready and only changes its settings.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else if (settings_arrived) begin
      core_ready <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // core side: counters and snapshot

  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] event_seen;
  logic [15:0]         counter_low [COUNTERS];
  logic [15:0]         counter_high [COUNTERS];
  logic [COUNTERS-1:0] counter_carry;
  logic                count_asked;
  logic                count_capture;
  logic                select_valid;

  assign events = {ev_evict, ev_timeout, ev_drop_noroom, ev_drop_nobuf, ev_drop_bad,
                   ev_pass, ev_completion, ev_open, ev_append, ev_rx_frame};

  // register the event pulses before the adders
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_seen <= '0;
    end else begin
      event_seen <= events;
    end
  end

  // Count in two 16-bit halves and carry into the upper half one cycle
  // later, to keep the increment short at the core clock.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        counter_low[i]   <= '0;
        counter_high[i]  <= '0;
        counter_carry[i] <= 1'b0;
      end else begin
        if (event_seen[i]) begin
          counter_low[i] <= counter_low[i] + 16'd1;
        end
        counter_carry[i] <= event_seen[i] && counter_low[i] == 16'hFFFF;
        if (counter_carry[i]) begin
          counter_high[i] <= counter_high[i] + 16'd1;
        end
      end
    end
  end

  rsc_sync u_count_request_sync (
    .clk (core_clk),
    .d   (count_request),
    .q   (count_request_seen)
  );

  // Take the snapshot in a cycle without a pending carry, so that both
  // halves belong to the same count. A carry never lasts two cycles.
  assign count_asked   = !core_cross_reset && count_request_seen != count_ack;
  assign select_valid  = count_select < 4'(COUNTERS);
  assign count_capture = count_asked && !(select_valid && counter_carry[count_select]);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      count_ack <= 1'b0;
    end else if (count_capture) begin
      count_ack <= count_request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (count_capture) begin
      if (select_valid) begin
        snapshot <= {counter_high[count_select], counter_low[count_select]};
      end else begin
        snapshot <= '0;
      end
    end
  end

endmodule
