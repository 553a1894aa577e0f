// Context store

module rsc_ctx
  import rsc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_timeout_en,
  input  logic [15:0] cfg_timeout,
  input  logic        lk_first,
  input  logic [23:0] lk_flow_id,
  input  logic        hdr_valid,
  input  hdr_t        hdr,
  input  logic        end_valid,
  input  logic        end_ok,
  input  logic        fb_valid,
  input  logic [51:0] fb_addr,
  output logic        fb_pop,
  input  logic [6:0]  room_wr,
  input  logic [4:0]  room_cpl,
  input  logic        room_close,
  input  logic        room_close_open,
  input  logic        room_pass,
  output logic        op_valid,
  output op_t         op,
  output logic        ev_append,
  output logic        ev_open,
  output logic        ev_pass,
  output logic        ev_drop_nobuf,
  output logic        ev_drop_noroom,
  output logic        ev_timeout,
  output logic        ev_evict
);

  localparam int PLRU_W = WAYS - 1;
  localparam int STATE_W = 251;

  // Valid, age and pseudo-LRU flags
  logic [WAYS-1:0]   valid_q [64];
  logic [1:0]        age_q   [64][WAYS];
  logic [PLRU_W-1:0] plru_q  [64];

  // Flush requests from the scan
  logic        tick;
  logic [5:0]  scan_set;
  logic [WAYS-1:0] scan_expired;
  logic        scan_hold;
  logic        flush_request;
  logic [1:0]  flush_way;

  // Lookup pipeline
  logic        lk_first_q;
  logic        flush_busy;
  logic        launch;
  logic        s0_valid;
  logic [5:0]  s0_set;

  logic        s1_seg;
  logic        s1_flush;
  logic [5:0]  s1_set;
  logic [17:0] s1_tag;
  logic [1:0]  s1_way;

  logic        s2_seg;
  logic        s2_flush;
  logic [5:0]  s2_set;
  logic [17:0] s2_tag;
  logic [1:0]  s2_way;
  logic [WAYS-1:0] s2_tag_match;
  logic [17:0] s2_way_tag [WAYS];
  // Write-back entry i is valid and holds the set of the SEL stage
  logic        s2_wb_live   [2];
  // Write-back entry i holds the tag of the SEL stage
  logic        s2_wb_tag_eq [2];
  // Valid and pseudo-LRU flags of the SEL stage's set, read one edge early
  logic [WAYS-1:0]   s2_valid;
  logic [PLRU_W-1:0] s2_tree;

  logic        ctx_seg;
  logic        ctx_flush;
  logic        ctx_spoiled;
  logic [5:0]  ctx_set;
  logic [1:0]  ctx_way;
  logic [17:0] ctx_tag;
  logic [17:0] ctx_way_tag;
  logic        ctx_hit;
  logic        ctx_evict;
  logic [STATE_W-1:0] ctx_state;

  // Write-back buffer, entry 0 is the older
  logic               wb_valid       [2];
  logic [5:0]         wb_set         [2];
  logic [1:0]         wb_way         [2];
  logic [17:0]        wb_tag         [2];
  logic               wb_tag_pending [2];
  logic [STATE_W-1:0] wb_state       [2];

  // Undo record of the frame in flight
  logic               undo_valid;
  logic               undo_append;
  logic               undo_open;
  logic               undo_pass;
  logic               undo_nobuf;
  logic               undo_noroom;
  logic [5:0]         undo_set;
  logic [1:0]         undo_way;
  logic [17:0]        undo_tag;
  logic [1:0]         undo_age;
  logic [51:0]        undo_buf;
  logic [STATE_W-1:0] undo_state;

  // Spare buffer
  logic        spare_valid;
  logic [51:0] spare_addr;

  // Macro ports
  logic        tag_busy;
  logic        state_busy;
  logic        tag_drain;
  logic        tag_index;
  logic        state_drain;
  logic [WAYS-1:0] tag_ce;
  logic [WAYS-1:0] tag_we;
  logic [5:0]  tag_addr;
  logic [27:0] tag_wdata;
  logic [WAYS-1:0] state_ce;
  logic [WAYS-1:0] state_we;
  logic [5:0]  state_addr;
  logic [255:0] state_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]  tag_rdata   [WAYS];
  logic [255:0] state_rdata [WAYS];
  /* verilator lint_on UNUSEDSIGNAL */

  // Start a lookup: a first beat, or a flush in a free slot
  assign flush_busy = s1_flush || s2_flush || ctx_flush;
  assign launch     = flush_request && !lk_first && !lk_first_q && !flush_busy;
  assign s0_valid   = lk_first || launch;
  assign s0_set     = lk_first ? lk_flow_id[5:0] : scan_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_first_q <= 1'b0;
      s1_seg     <= 1'b0;
      s1_flush   <= 1'b0;
      s2_seg     <= 1'b0;
      s2_flush   <= 1'b0;
    end else begin
      lk_first_q <= lk_first;
      s1_seg     <= lk_first;
      s1_flush   <= launch;
      s2_seg     <= s1_seg;
      s2_flush   <= s1_flush && !lk_first;
    end
  end

  always_ff @(posedge clk) begin
    s1_set <= s0_set;
    s1_tag <= lk_flow_id[23:6];
    s1_way <= flush_way;
    s2_set <= s1_set;
    s2_tag <= s1_tag;
    s2_way <= s1_way;
    for (int w = 0; w < WAYS; w++) begin
      s2_tag_match[w] <= tag_rdata[w][17:0] == s1_tag;
      s2_way_tag[w]   <= tag_rdata[w][17:0];
    end
  end

  // Drain the write-back buffer into any macro that no lookup reads at the
  // next edge. A tag is written no later than its state, and an entry stays
  // in the buffer until its state is written, so a lookup always sees either
  // the entry or both macros already updated.
  assign tag_busy   = s0_valid;
  assign state_busy = s1_seg || (s1_flush && !lk_first);

  always_comb begin
    tag_index = 1'b0;
    tag_drain = 1'b0;
    if (wb_valid[0] && wb_tag_pending[0]) begin
      tag_drain = !tag_busy;
    end else if (wb_valid[1] && wb_tag_pending[1]) begin
      tag_index = 1'b1;
      tag_drain = !tag_busy;
    end
  end

  assign state_drain = wb_valid[0]
                       && !state_busy
                       && (!wb_tag_pending[0] || (tag_drain && !tag_index));

  assign tag_addr    = tag_busy ? s0_set : wb_set[tag_index];
  assign tag_wdata   = {10'd0, wb_tag[tag_index]};
  assign state_addr  = state_busy ? s1_set : wb_set[0];
  assign state_wdata = {5'd0, wb_state[0]};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_we[w]   = tag_drain && wb_way[tag_index] == 2'(w);
      tag_ce[w]   = tag_busy || tag_we[w];
      state_we[w] = state_drain && wb_way[0] == 2'(w);
      state_ce[w] = state_busy || state_we[w];
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    rsc_sram_sp #(.WIDTH(28)) u_tag_ram (
      .clk   (clk),
      .ce    (tag_ce[w]),
      .we    (tag_we[w]),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[w])
    );

    rsc_sram_sp #(.WIDTH(256)) u_state_ram (
      .clk   (clk),
      .ce    (state_ce[w]),
      .we    (state_we[w]),
      .addr  (state_addr),
      .wdata (state_wdata),
      .rdata (state_rdata[w])
    );
  end

  // SEL: override each way with the write-back entries of its set, youngest last
  logic [WAYS-1:0]    sel_match;
  logic [17:0]        sel_tag;
  logic [STATE_W-1:0] sel_state;
  logic [WAYS-1:0]    sel_valid;
  logic [WAYS-1:0]    sel_hits;
  logic               sel_hit;
  logic [1:0]         sel_hit_way;
  logic [1:0]         sel_free_way;
  logic               sel_full;
  logic [PLRU_W-1:0]  sel_tree;
  logic [1:0]         sel_victim;
  logic [1:0]         sel_way;

  // The set and tag compares against the write-back entries are registered
  // one stage early (s2_wb_live, s2_wb_tag_eq), so that the SEL stage starts
  // from flip-flops: only the way compare and the select remain in it.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      sel_match[w] = s2_tag_match[w];
      for (int i = 0; i < 2; i++) begin
        if (s2_wb_live[i] && wb_way[i] == 2'(w)) begin
          sel_match[w] = s2_wb_tag_eq[i];
        end
      end
    end
  end

  assign sel_valid = s2_valid;
  assign sel_hits  = sel_valid & sel_match;
  assign sel_hit   = |sel_hits;
  assign sel_full  = &sel_valid;
  assign sel_tree  = s2_tree;

  // Pick the hit way, else the lowest invalid way, else the pseudo-LRU victim
  always_comb begin
    sel_hit_way  = '0;
    sel_free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (sel_hits[w]) begin
        sel_hit_way = 2'(w);
      end
      if (!sel_valid[w]) begin
        sel_free_way = 2'(w);
      end
    end
    // A flush names a way below WAYS; the guard keeps an index past the last
    // way, which has no entry, out of the way select from any state.
    if (s2_flush && 32'(s2_way) < WAYS) begin
      sel_way = s2_way;
    end else if (sel_hit) begin
      sel_way = sel_hit_way;
    end else if (sel_full) begin
      sel_way = sel_victim;
    end else begin
      sel_way = sel_free_way;
    end
  end

  // Select the way first and override it afterwards, which keeps the
  // 251-bit path to one way mux and two entry muxes.
  always_comb begin
    sel_tag   = s2_way_tag[sel_way];
    sel_state = state_rdata[sel_way][STATE_W-1:0];
    for (int i = 0; i < 2; i++) begin
      if (s2_wb_live[i] && wb_way[i] == sel_way) begin
        sel_tag   = wb_tag[i];
        sel_state = wb_state[i];
      end
    end
  end

  // Context register
  logic undo_fire;
  logic undo_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_seg     <= 1'b0;
      ctx_flush   <= 1'b0;
      ctx_spoiled <= 1'b0;
    end else begin
      ctx_seg     <= s2_seg;
      ctx_flush   <= s2_flush;
      ctx_spoiled <= undo_fire;
    end
  end

  always_ff @(posedge clk) begin
    ctx_set     <= s2_set;
    ctx_way     <= sel_way;
    ctx_tag     <= s2_tag;
    ctx_way_tag <= sel_tag;
    ctx_hit     <= sel_hit;
    ctx_evict   <= !sel_hit && sel_full;
    ctx_state   <= sel_state;
  end

  // CHK
  logic               chk_segment;
  logic               integrity_bad;
  logic               integrity_pending;
  logic               flush_live;
  logic               buffer_ready;
  logic [51:0]        buffer_addr;
  logic               issue;
  action_e            action;
  logic               close;
  logic [2:0]         cause;
  logic               take_buffer;
  logic               drop_nobuf;
  logic               drop_noroom;
  logic [STATE_W-1:0] next_state;
  logic [16:0]        dst_offset;
  logic [6:0]         src_start;
  logic [16:0]        src_end;
  logic [23:0]        close_flow_id;
  logic [ENTRY_W-1:0] close_entry;
  logic [127:0]       close_cpl;
  logic [1:0]         ctx_age;

  assign chk_segment       = ctx_seg && hdr_valid;
  assign integrity_bad     = hdr.ended ? !hdr.end_ok : (end_valid && !end_ok);
  assign integrity_pending = !hdr.ended && !end_valid;
  // A way index past the last way has no entry: read its age as 0 rather
  // than as an out-of-range x.
  assign ctx_age           = 32'(ctx_way) < WAYS ? age_q[ctx_set][ctx_way] : 2'd0;

  // Test expiry again, because a segment may have touched or closed the flow
  // after the scan chose it, and an undo at the context edge leaves the
  // captured state stale.
  assign flush_live = valid_q[ctx_set][ctx_way]
                      && ctx_age[1]
                      && !ctx_spoiled;

  assign buffer_ready  = spare_valid || fb_valid;
  assign buffer_addr   = spare_valid ? spare_addr : fb_addr;
  assign close_flow_id = {ctx_way_tag, ctx_set};

  rsc_seg_check u_seg_check (
    .chk_segment   (chk_segment),
    .chk_flush     (ctx_flush),
    .hdr           (hdr),
    .integrity_bad (integrity_bad),
    .hit           (ctx_hit),
    .evict         (ctx_evict),
    .flush_live    (flush_live),
    .flow_state    (ctx_state),
    .room_wr       (room_wr),
    .room_cpl      (room_cpl),
    .room_close    (room_close),
    .room_close_open (room_close_open),
    .room_pass     (room_pass),
    .buffer_ready  (buffer_ready),
    .buffer_addr   (buffer_addr),
    .issue         (issue),
    .action        (action),
    .close         (close),
    .cause         (cause),
    .take_buffer   (take_buffer),
    .drop_nobuf    (drop_nobuf),
    .drop_noroom   (drop_noroom),
    .next_state    (next_state),
    .dst_offset    (dst_offset),
    .src_start     (src_start),
    .src_end       (src_end)
  );

  // Flush scan holds while its own lookup is in flight
  assign scan_hold = launch || flush_busy;

  // Leave the way of a frame in flight alone, because a long frame can see
  // two ticks and its flow may still be undone.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      scan_expired[w] = valid_q[scan_set][w]
                        && age_q[scan_set][w][1]
                        && !(undo_valid && undo_set == scan_set && undo_way == 2'(w));
    end
  end

  rsc_flush #(.WAYS(WAYS)) u_flush (
    .clk            (clk),
    .rst            (rst),
    .cfg_timeout_en (cfg_timeout_en),
    .cfg_timeout    (cfg_timeout),
    .tick           (tick),
    .scan_set       (scan_set),
    .scan_expired   (scan_expired),
    .scan_hold      (scan_hold),
    .flush_request  (flush_request),
    .flush_way      (flush_way),
    .close_state    (ctx_state),
    .close_flow_id  (close_flow_id),
    .close_cause    (cause),
    .close_entry    (close_entry),
    .close_cpl      (close_cpl)
  );

  // Operation to the packer
  logic       segment_op;
  logic       touch;
  logic       claim;
  logic       release_way;

  assign segment_op  = issue && ctx_seg;
  assign touch       = issue && (action == ACT_OPEN || action == ACT_APPEND);
  assign claim       = issue && action == ACT_OPEN;
  assign release_way = issue && close && action != ACT_OPEN;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid  <= 1'b0;
      op.action <= ACT_NONE;
      op.close  <= 1'b0;
    end else begin
      op_valid  <= issue;
      op.action <= action_e'(issue ? action : ACT_NONE);
      op.close  <= issue && close;
    end
  end

  // Load the wide fields every cycle, because op_valid qualifies them
  always_ff @(posedge clk) begin
    op.set         <= ctx_set;
    op.way         <= ctx_way;
    op.close_entry <= close_entry;
    op.close_cpl   <= close_cpl;
    op.buf_addr    <= take_buffer ? buffer_addr : ctx_state[195:144];
    op.dst_offset  <= dst_offset;
    op.src_start   <= src_start;
    op.src_end     <= src_end;
    op.buf_size    <= hdr.buf_size;
    op.flow_id     <= ctx_flush ? close_flow_id : {ctx_tag, ctx_set};
  end

  // Buffers: the spare goes first
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_pop      <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      fb_pop <= issue && take_buffer && !spare_valid;
      if (undo_fire && (undo_open || undo_pass)) begin
        spare_valid <= 1'b1;
      end else if (issue && take_buffer) begin
        spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (undo_fire && (undo_open || undo_pass)) begin
      spare_addr <= undo_buf;
    end
  end

  // Undo record, resolved by the end of the frame
  logic record;

  assign record    = segment_op && !integrity_bad && integrity_pending;
  assign undo_fire = end_valid && !end_ok && undo_valid;
  assign undo_done = end_valid && end_ok && undo_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      undo_valid <= 1'b0;
    end else if (record) begin
      undo_valid <= 1'b1;
    end else if (end_valid) begin
      undo_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record) begin
      undo_append <= action == ACT_APPEND;
      undo_open   <= action == ACT_OPEN;
      undo_pass   <= action == ACT_PASS;
      undo_nobuf  <= drop_nobuf;
      undo_noroom <= drop_noroom;
      undo_set    <= ctx_set;
      undo_way    <= ctx_way;
      undo_tag    <= ctx_tag;
      undo_age    <= ctx_age;
      undo_buf    <= buffer_addr;
      undo_state  <= ctx_state;
    end
  end

  // Write-back buffer update
  logic               push;
  logic               push_tag;
  logic [5:0]         push_set;
  logic [1:0]         push_way;
  logic [17:0]        push_tag_value;
  logic [STATE_W-1:0] push_state;
  logic               restore;

  assign restore        = undo_fire && undo_append;
  assign push           = touch || restore;
  assign push_tag       = claim;
  assign push_set       = touch ? ctx_set : undo_set;
  assign push_way       = touch ? ctx_way : undo_way;
  assign push_tag_value = touch ? ctx_tag : undo_tag;
  assign push_state     = touch ? next_state : undo_state;

  logic               keep_tag_pending [2];
  logic               next_valid     [2];
  logic               next_tag_pending [2];
  logic [5:0]         next_set       [2];
  logic [1:0]         next_way       [2];
  logic [17:0]        next_tag       [2];
  logic [STATE_W-1:0] next_wb_state  [2];
  logic               push_slot;
  logic               overflow;
  // The same update applied to the compares with the next SEL stage's set and
  // tag, for s2_wb_live and s2_wb_tag_eq
  logic               wb_set_eq      [2];
  logic               wb_tag_eq      [2];
  logic               push_set_eq;
  logic               push_tag_eq;
  logic               next_set_eq    [2];
  logic               next_tag_eq    [2];
  // The compares of both candidates for a new entry, kept as nets so that
  // synthesis does not move the late choice between them (touch) ahead of
  // the compare
  (* keep *) logic    ctx_set_eq;
  (* keep *) logic    ctx_tag_eq;
  (* keep *) logic    undo_set_eq;
  (* keep *) logic    undo_tag_eq;

  assign ctx_set_eq  = ctx_set == s1_set;
  assign ctx_tag_eq  = ctx_tag == s1_tag;
  assign undo_set_eq = undo_set == s1_set;
  assign undo_tag_eq = undo_tag == s1_tag;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      keep_tag_pending[i] = wb_tag_pending[i] && !(tag_drain && tag_index == 1'(i));
      next_valid[i]       = wb_valid[i];
      next_tag_pending[i] = keep_tag_pending[i];
      next_set[i]         = wb_set[i];
      next_way[i]         = wb_way[i];
      next_tag[i]         = wb_tag[i];
      next_wb_state[i]    = wb_state[i];
      wb_set_eq[i]        = wb_set[i] == s1_set;
      wb_tag_eq[i]        = wb_tag[i] == s1_tag;
      next_set_eq[i]      = wb_set_eq[i];
      next_tag_eq[i]      = wb_tag_eq[i];
    end
    push_set_eq = touch ? ctx_set_eq : undo_set_eq;
    push_tag_eq = touch ? ctx_tag_eq : undo_tag_eq;

    // Retire entry 0 once its state is written
    if (state_drain) begin
      next_set_eq[0]      = wb_set_eq[1];
      next_tag_eq[0]      = wb_tag_eq[1];
      next_valid[0]       = wb_valid[1];
      next_tag_pending[0] = keep_tag_pending[1];
      next_set[0]         = wb_set[1];
      next_way[0]         = wb_way[1];
      next_tag[0]         = wb_tag[1];
      next_wb_state[0]    = wb_state[1];
      next_valid[1]       = 1'b0;
    end

    // Append the new entry behind the remaining ones
    push_slot = next_valid[0];
    overflow  = push && next_valid[1];
    if (push) begin
      next_valid[push_slot]       = 1'b1;
      next_tag_pending[push_slot] = push_tag;
      next_set[push_slot]         = push_set;
      next_way[push_slot]         = push_way;
      next_tag[push_slot]         = push_tag_value;
      next_wb_state[push_slot]    = push_state;
      next_set_eq[push_slot]      = push_set_eq;
      next_tag_eq[push_slot]      = push_tag_eq;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        wb_valid[i] <= 1'b0;
      end else begin
        wb_valid[i] <= next_valid[i];
      end
      wb_tag_pending[i] <= next_tag_pending[i];
      wb_set[i]         <= next_set[i];
      wb_way[i]         <= next_way[i];
      wb_tag[i]         <= next_tag[i];
      wb_state[i]       <= next_wb_state[i];
    end
  end

  // SEL-stage compares with the write-back entries, taken one edge early
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        s2_wb_live[i] <= 1'b0;
      end else begin
        s2_wb_live[i] <= next_valid[i] && next_set_eq[i];
      end
      s2_wb_tag_eq[i] <= next_tag_eq[i];
    end
  end

  // The buffer never holds more than two entries, because every macro is
  // free at least every other edge and at most one entry arrives per edge.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!overflow && !(touch && restore));
    end
  end

  // The early compares equal the ones they replace from the first edge on
  logic sel_compares_seen;
  always_ff @(posedge clk) begin
    sel_compares_seen <= 1'b1;
    if (sel_compares_seen) begin
      for (int i = 0; i < 2; i++) begin
        assert (s2_wb_live[i] == (wb_valid[i] && wb_set[i] == s2_set));
        assert (s2_wb_tag_eq[i] == (wb_tag[i] == s2_tag));
      end
    end
  end

  // Pseudo-LRU victim and the path update that points away from a touched way
  logic [PLRU_W-1:0] path_tree;

  // The SEL stage's valid and pseudo-LRU flags, taken at the edge that starts
  // it: the flags of the next SEL stage's set with this edge's updates to
  // them applied, in the order of the flag registers below. The SEL stage
  // then starts from flip-flops instead of a 64-way select.
  logic [WAYS-1:0]   next_s2_valid;
  logic [PLRU_W-1:0] next_s2_tree;
  logic              undo_set_match;
  logic              ctx_set_match;

  assign undo_set_match = undo_set == s1_set;
  assign ctx_set_match  = ctx_set == s1_set;

  always_comb begin
    next_s2_valid = valid_q[s1_set];
    for (int w = 0; w < WAYS; w++) begin
      if (undo_fire && undo_open && undo_set_match && undo_way == 2'(w)) begin
        next_s2_valid[w] = 1'b0;
      end
      if (release_way && ctx_set_match && ctx_way == 2'(w)) begin
        next_s2_valid[w] = 1'b0;
      end
      if (claim && ctx_set_match && ctx_way == 2'(w)) begin
        next_s2_valid[w] = 1'b1;
      end
    end
    next_s2_tree = (touch && ctx_set_match) ? path_tree : plru_q[s1_set];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= '0;
      s2_tree  <= '0;
    end else begin
      s2_valid <= next_s2_valid;
      s2_tree  <= next_s2_tree;
    end
  end

  // The early flags equal the registers they replace whenever a lookup is in
  // the SEL stage
  always_ff @(posedge clk) begin
    if (!rst && (s2_seg || s2_flush)) begin
      assert (s2_valid == valid_q[s2_set]);
      assert (s2_tree == plru_q[s2_set]);
    end
  end

  // The length identities that the segment checker's limits rest on, for
  // every candidate segment at CHK
  always_ff @(posedge clk) begin
    if (!rst && chk_segment && hdr.candidate) begin
      assert ({2'd0, hdr.payload_len} + {12'd0, hdr.tcp_hdr_len} + (hdr.ipv6 ? 18'd0 : 18'd20)
              == {2'd0, hdr.ip_len});
      assert ({1'b0, hdr.payload_len} + {10'd0, hdr.hdr_len} == hdr.frame_len);
    end
  end

  if (WAYS == 4) begin : g_plru4
    assign sel_victim = sel_tree[0] ? {1'b1, sel_tree[2]} : {1'b0, sel_tree[1]};

    always_comb begin
      path_tree    = plru_q[ctx_set];
      path_tree[0] = !ctx_way[1];
      if (ctx_way[1]) begin
        path_tree[2] = !ctx_way[0];
      end else begin
        path_tree[1] = !ctx_way[0];
      end
    end
  end else begin : g_plru3
    assign sel_victim = sel_tree[0] ? (sel_tree[1] ? 2'd2 : 2'd1) : 2'd0;

    always_comb begin
      path_tree    = plru_q[ctx_set];
      path_tree[0] = ctx_way == 2'd0;
      if (ctx_way != 2'd0) begin
        path_tree[1] = ctx_way == 2'd1;
      end
    end
  end

  // Valid, age and pseudo-LRU flags

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 64; s++) begin
        valid_q[s] <= '0;
        plru_q[s]  <= '0;
        for (int w = 0; w < WAYS; w++) begin
          age_q[s][w] <= '0;
        end
      end
    end else begin
      if (tick) begin
        for (int s = 0; s < 64; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            if (valid_q[s][w] && age_q[s][w] != 2'd3) begin
              age_q[s][w] <= age_q[s][w] + 2'd1;
            end
          end
        end
      end
      if (restore) begin
        age_q[undo_set][undo_way] <= undo_age;
      end
      if (undo_fire && undo_open) begin
        valid_q[undo_set][undo_way] <= 1'b0;
      end
      if (release_way) begin
        valid_q[ctx_set][ctx_way] <= 1'b0;
      end
      if (claim) begin
        valid_q[ctx_set][ctx_way] <= 1'b1;
      end
      if (touch) begin
        age_q[ctx_set][ctx_way] <= 2'd0;
        plru_q[ctx_set]         <= path_tree;
      end
    end
  end

  // Counter events, held back until the frame has passed its integrity check
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_append      <= 1'b0;
      ev_open        <= 1'b0;
      ev_pass        <= 1'b0;
      ev_drop_nobuf  <= 1'b0;
      ev_drop_noroom <= 1'b0;
      ev_timeout     <= 1'b0;
      ev_evict       <= 1'b0;
    end else begin
      ev_append      <= (segment_op && !integrity_pending && action == ACT_APPEND) || (undo_done && undo_append);
      ev_open        <= (segment_op && !integrity_pending && action == ACT_OPEN) || (undo_done && undo_open);
      ev_pass        <= (segment_op && !integrity_pending && action == ACT_PASS) || (undo_done && undo_pass);
      ev_drop_nobuf  <= (segment_op && !integrity_pending && drop_nobuf) || (undo_done && undo_nobuf);
      ev_drop_noroom <= (segment_op && !integrity_pending && drop_noroom) || (undo_done && undo_noroom);
      ev_timeout     <= issue && ctx_flush;
      ev_evict       <= segment_op && close && cause == CAUSE_EVICT;
    end
  end

endmodule
