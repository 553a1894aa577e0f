// Rottnest-RSC top-level testbench

`timescale 1ns/1ps

module rsc_tb;
  import rsc_frame_pkg::*;
  import rsc_model_pkg::*;

  localparam real DMA_PERIOD = 1.0;
  localparam real CFG_PERIOD = 8.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real DRIVE = 0.15;
  localparam real RESET_GRACE = 40.0;

  real core_period = 1.0667;
  string test_name = "workload";
  int seed = 1;

  // Clocks, resets and test pins
  logic core_clk = 0;
  logic dma_clk = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic dma_rst_n = 0;
  logic cfg_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  // MAC stream
  logic rx_tvalid = 0;
  logic [255:0] rx_tdata = 0;
  logic [31:0] rx_tkeep = 0;
  logic rx_tlast = 0;
  logic [23:0] rx_flow_id = 0;
  logic [6:0] rx_l3_offset = 0;
  logic [6:0] rx_l4_offset = 0;

  // Host fabric
  logic wr_valid;
  logic wr_ready = 0;
  logic [63:0] wr_addr;
  logic [255:0] wr_data;
  logic [31:0] wr_strb;
  logic cpl_valid;
  logic cpl_ready = 0;
  logic [127:0] cpl_data;
  logic buf_valid = 0;
  logic buf_ready;
  logic [63:0] buf_addr = 0;

  // Register port
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  rsc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dma_clk(dma_clk),
    .dma_rst_n(dma_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_tvalid(rx_tvalid),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_flow_id(rx_flow_id),
    .rx_l3_offset(rx_l3_offset),
    .rx_l4_offset(rx_l4_offset),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_strb(wr_strb),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .buf_valid(buf_valid),
    .buf_ready(buf_ready),
    .buf_addr(buf_addr),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Clock generation, edges placed on an absolute grid so that no drift builds up
  initial begin
    real half;
    longint n = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0667;
    half = core_period / 2.0;
    #(0.2);
    forever begin
      core_clk = ~core_clk;
      n++;
      #(0.2 + n * half - $realtime);
    end
  end

  // Odd phase against the core clock
  initial begin
    longint n = 0;
    #(0.371);
    forever begin
      dma_clk = ~dma_clk;
      n++;
      #(0.371 + n * DMA_PERIOD / 2.0 - $realtime);
    end
  end

  initial begin
    #(0.93);
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_PERIOD / 2.0);
    end
  end

  initial begin
    #(2.1);
    forever begin
      scan_clk = ~scan_clk;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // Bench state
  rsc_model m;
  rsc_rand rng;
  int errors = 0;
  longint core_cycles = 0;
  bit mon_en = 0;
  int ctrl_shadow = 3;
  int buf_size_shadow = 16;
  int timeout_shadow = 16'h80;
  bit counters_exact = 1;
  bit safety_mode = 0;
  real tick_period = 0.0;

  always @(posedge core_clk)
    core_cycles++;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 30)
      $display("%0.3f ns: ERROR: %s", $realtime, msg);
    if (errors == 30)
      $display("%0.3f ns: further errors are counted only", $realtime);
  endfunction

  function automatic void note(string msg);
    $display("%0.3f ns: %s", $realtime, msg);
  endfunction

  // ---------------------------------------------------------------------------
  // Host memory and buffers

  class host_buf;
    int index;
    longint unsigned base;
    bit completed;
    bit lost;
    real t_xfer;
    real t_last_write = -1.0;
    int writes;
    bit rewritten;
    bit late_reported;
    int last_write_no = -1;
    real t_first_write = -1.0;
    real t_second_write = -1.0;
    longint unsigned top_address;
    byte unsigned d[];
    bit w[];
    logic [31:0] word_strobes[int];
    logic [31:0] word_rewrites[int];

    function void ensure(int n);
      if (n > d.size()) begin
        int size = d.size() * 2;
        if (size < n)
          size = n;
        if (size < 256)
          size = 256;
        d = new[size](d);
        w = new[size](w);
      end
    endfunction

    function bit written(int pos);
      return pos < w.size() && w[pos];
    endfunction
  endclass

  host_buf hb[int];
  int sup_count = 0;
  int sup_offer = 0;
  bit sup_en = 0;
  bit sup_taken = 0;
  real last_buf_xfer = -1.0;
  int ep_base[int];
  int ep_min[int];
  int cpl_total = 0;
  int cpl_cause_count[8];
  longint cpl_seg_sum = 0;
  int last_close_no[int unsigned];
  real last_timeout_cpl[int unsigned];
  int wr_total = 0;
  logic [127:0] cpl_of[int];
  int cpl_unwritten[int];
  int cpl_errors = 0;
  int unsigned watch_flow = 32'hFFFF_FFFF;
  int watch_buf = -1;
  real watch_write = -1.0;
  bit order_check = 0;
  int marker_write_no = -1;

  // Every buffer index has its own region above bit 40. A buffer starts 64 KB aligned, or
  // at a 4 KB page of its region while page_mode is set when it is first offered.
  bit page_mode = 0;
  int offer_page[int];
  int page_carries = 0;
  int page_appends = 0;

  function automatic longint unsigned buf_region(int i);
    return (64'hF0E1_D2C3_0000_0000 ^ (64'(i) << 40)) + 64'(i) * 64'h1_0000;
  endfunction

  function automatic int page_of(int i);
    if (offer_page.exists(i))
      return offer_page[i];
    return page_mode ? 15 - i % 4 : 0;
  endfunction

  function automatic longint unsigned buf_base(int i);
    return buf_region(i) + 64'(page_of(i)) * 64'h1000;
  endfunction

  // Buffer index of a host address, -1 when no supplied buffer holds it
  function automatic int buffer_at(longint unsigned addr);
    int i = int'((addr >> 40) ^ 64'hF0_E1D2);
    if (i < 0 || !hb.exists(i) || addr < hb[i].base || addr - hb[i].base >= 64'h1_0000)
      return -1;
    return i;
  endfunction

  // Epoch of a buffer index, -1 when it belongs to no known epoch
  function automatic int epoch_of(int idx);
    for (int e = m.epoch; e >= 0; e--) begin
      if (ep_base.exists(e) && ep_base[e] >= 0 && idx >= ep_base[e])
        return e;
    end
    return -1;
  endfunction

  function automatic int index_of(rsc_record r);
    if (!ep_base.exists(r.epoch) || ep_base[r.epoch] < 0)
      return -1;
    return ep_base[r.epoch] + r.slot;
  endfunction

  // Buffers kept for the next open or pass after an undone operation, which
  // failed frames may write again from offset 0
  bit held_key[longint];

  function automatic bit held_buffer(int idx);
    int e = epoch_of(idx);
    return e >= 0 && held_key.exists(m.key_of(e, idx - ep_base[e]));
  endfunction

  function automatic rsc_record record_of(int idx);
    int e = epoch_of(idx);
    longint k;
    if (e < 0)
      return null;
    k = m.key_of(e, idx - ep_base[e]);
    if (m.recs.exists(k))
      return m.recs[k];
    return null;
  endfunction

  // Free-buffer supply, one offer held until taken
  initial begin
    forever begin
      @(posedge dma_clk);
      #(DRIVE);
      if (sup_taken) begin
        sup_offer++;
        sup_taken = 0;
      end
      buf_valid = sup_en;
      if (!offer_page.exists(sup_offer))
        offer_page[sup_offer] = page_of(sup_offer);
      buf_addr = buf_base(sup_offer) | 64'((sup_offer * 32'h5A5) & 32'hFFF);
    end
  end

  // ---------------------------------------------------------------------------
  // First-write timing

  class fw_check;
    real t0;
    real deadline;
    int idx;
    int min_idx;
    int uid;
    bit done;
  endclass

  fw_check fw_q[$];
  int fw_passed = 0;
  bit fw_enable = 1;
  real last_wr_valid_seen = -1000.0;
  real last_beat_time = -1000.0;

  // ---------------------------------------------------------------------------
  // Host-side monitor

  logic [63:0] prev_wr_addr;
  logic [255:0] prev_wr_data;
  logic [31:0] prev_wr_strb;
  bit prev_wr_waiting = 0;
  logic [127:0] prev_cpl_data;
  bit prev_cpl_waiting = 0;
  real cpl_present = 0.0;
  real reset_seen = -1000.0;
  int dma_low_edges = 0;
  int cfg_low_edges = 0;

  typedef struct {
    int idx;
    logic [127:0] data;
  } held_cpl_t;
  held_cpl_t held_cpl[$];
  bit hold_cpl = 0;
  event release_event;
  bit releasing = 0;

  rsc_frame safety_sent[int unsigned][$];
  int delivered_uid[int];

  always @(posedge dma_clk) begin
    if (mon_en)
      dma_edge();
  end

  logic [31:0] rdata_expect = 0;
  bit rdata_known = 0;
  real reg_ack_rise = -1.0;

  // Record where each acknowledge starts
  always @(posedge reg_ack)
    reg_ack_rise = $realtime;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_low_edges++;
    else
      cfg_low_edges = 0;
    // The reset synchronizer clears at once and two plain stages follow it, so the register file's synchronous
    // reset clears reg_ack at the third low edge; this block samples before that edge's update, so judge from the fourth
    if (mon_en && cfg_low_edges >= 4 && reg_ack === 1'b1)
      fail("reg_ack high while cfg_rst_n is low");

    // Follow reg_rdata: zero after a cfg reset of legal length, then the value of the last acknowledge
    if (cfg_low_edges >= 4) begin
      rdata_known = 1;
      rdata_expect = 0;
    end
    if (rdata_known && cfg_rst_n && reg_ack === 1'b1)
      rdata_expect = reg_we === 1'b1 ? 32'd0 : reg_rdata;
    if (mon_en && rdata_known && (cfg_rst_n || cfg_low_edges >= 5) && reg_rdata !== rdata_expect)
      fail($sformatf("reg_rdata is %08h, expected %08h (zero after a cfg reset and for a write)", reg_rdata,
                     rdata_expect));
  end

  task automatic dma_edge();
    real now = $realtime;
    bit wv = wr_valid;
    bit wrd = wr_ready;
    logic [63:0] wa = wr_addr;
    logic [255:0] wd = wr_data;
    logic [31:0] ws = wr_strb;
    bit cv = cpl_valid;
    bit crd = cpl_ready;
    logic [127:0] cd = cpl_data;
    bit bv = buf_valid;
    bit br = buf_ready;
    bit recent_reset = now - reset_seen < RESET_GRACE;

    if (!dma_rst_n)
      dma_low_edges++;
    else
      dma_low_edges = 0;
    if (dma_low_edges >= 5 && (wv || cv || br))
      fail($sformatf("host outputs not quiet in dma reset: wr_valid %0d cpl_valid %0d buf_ready %0d",
                     wv, cv, br));

    // Stability of presented transfers
    if (prev_wr_waiting && !recent_reset &&
        (!wv || wa !== prev_wr_addr || wd !== prev_wr_data || ws !== prev_wr_strb))
      fail($sformatf("wr_ presentation changed before acceptance (address %016h)", prev_wr_addr));
    prev_wr_waiting = wv && !wrd;
    prev_wr_addr = wa;
    prev_wr_data = wd;
    prev_wr_strb = ws;
    if (prev_cpl_waiting && !recent_reset && (!cv || cd !== prev_cpl_data))
      fail("cpl_ presentation changed before acceptance");
    if (cv && !prev_cpl_waiting)
      cpl_present = now;
    prev_cpl_waiting = cv && !crd;
    prev_cpl_data = cd;

    // Buffer transfer
    if (bv && br) begin
      host_buf b = new();
      b.index = sup_offer;
      b.base = buf_base(sup_offer);
      b.t_xfer = now;
      hb[sup_offer] = b;
      sup_count++;
      sup_taken = 1;
      last_buf_xfer = now;
    end

    if (wv)
      last_wr_valid_seen = now;
    if (wv && wrd)
      host_write(wa, wd, ws, now);
    if (cv && crd)
      completion(cd, cpl_present, now);

    foreach (fw_q[k]) begin
      if (!fw_q[k].done && now > fw_q[k].deadline) begin
        fw_q[k].done = 1;
        fail($sformatf("first host write of frame %0d missing %0.3f ns after its first beat (limit %0.3f ns)",
                       fw_q[k].uid, now - fw_q[k].t0, fw_q[k].deadline - fw_q[k].t0));
      end
    end
    while (fw_q.size() > 0 && fw_q[0].done)
      void'(fw_q.pop_front());
  endtask

  task automatic host_write(logic [63:0] wa, logic [255:0] wd, logic [31:0] ws, real now);
    int idx;
    int off;
    host_buf b;
    rsc_record r;
    wr_total++;
    if (wa[4:0] != 0)
      fail($sformatf("host write address %016h is not 32-byte aligned", wa));
    idx = buffer_at(wa);
    if (idx < 0) begin
      fail($sformatf("host write to %016h, which is no supplied buffer", wa));
      return;
    end
    b = hb[idx];
    off = int'(wa - b.base);
    if (b.base[15:12] != 0 && wa[63:16] != b.base[63:16])
      page_carries++;
    if (b.completed) begin
      fail($sformatf("host write to %016h in buffer %0d after its completion", wa, idx));
      return;
    end
    if (b.lost) begin
      fail($sformatf("host write to %016h in buffer %0d, lost at a reset", wa, idx));
      return;
    end

    // Learn where the buffer order of a new epoch starts
    if (ep_base.exists(m.epoch) && ep_base[m.epoch] < 0 && idx >= ep_min[m.epoch]) begin
      ep_base[m.epoch] = idx;
      for (int k = ep_min[m.epoch]; k < idx; k++) begin
        if (hb.exists(k))
          hb[k].lost = 1;
      end
      note($sformatf("epoch %0d starts at buffer %0d", m.epoch, idx));
    end

    r = record_of(idx);
    b.ensure(off + 32);
    if (idx == watch_buf && watch_write < 0.0)
      watch_write = now;

    // Check that the payload writes of a buffer come in address order
    if (order_check && r != null && !held_buffer(idx)) begin
      bit header_only = !r.pass && r.segs >= 2;
      for (int i = 0; i < 32; i++) begin
        if (ws[i] && !r.rewrite_byte(off + i))
          header_only = 0;
      end
      if (!header_only) begin
        if (wa < b.top_address)
          fail($sformatf("host write to %016h in buffer %0d after a write to %016h", wa, idx, b.top_address));
        b.top_address = wa;
      end
    end

    // The close rewrite follows every payload write of its buffer
    if (r != null && !r.pass && r.segs >= 2 && !r.rewrite_exempt) begin
      bit header_again = 0;
      bit payload = 0;
      for (int i = 0; i < 32; i++) begin
        if (ws[i] && b.written(off + i) && r.rewrite_byte(off + i))
          header_again = 1;
        if (ws[i] && !r.rewrite_byte(off + i))
          payload = 1;
      end
      if (b.rewritten && payload && !b.late_reported) begin
        b.late_reported = 1;
        fail($sformatf("write at offset %0d of buffer %0d after its close rewrite (%s)", off, idx, r.describe()));
      end
      if (header_again && !payload)
        b.rewritten = 1;
    end
    check_strobes(b, r, wa, off, ws);
    for (int i = 0; i < 32; i++) begin
      if (ws[i]) begin
        if (off + i >= m.buf_size()) begin
          fail($sformatf("host write byte %0d of buffer %0d beyond the %0d-byte buffer", off + i, idx,
                         m.buf_size()));
        end else begin
          b.d[off + i] = wd[8 * i +: 8];
          b.w[off + i] = 1;
        end
      end
    end
    if (b.writes == 0)
      b.t_first_write = now;
    if (b.writes == 1)
      b.t_second_write = now;
    b.writes++;
    b.t_last_write = now;
    b.last_write_no = wr_total;

    foreach (fw_q[k]) begin
      if (!fw_q[k].done && now > fw_q[k].t0 &&
          (fw_q[k].idx == idx || (fw_q[k].idx < 0 && idx >= fw_q[k].min_idx))) begin
        fw_q[k].done = 1;
        fw_passed++;
      end
    end
  endtask

  // Two writes to one 32-byte word of an open buffer must enable disjoint bytes. The
  // exceptions are a close rewrite, which writes the header fields once more, bytes from
  // where a failed append was undone, and a buffer reused after an undone open or pass.
  int strobe_writes = 0;
  int strobe_shared = 0;
  int strobe_rewrites = 0;
  int strobe_overlaps = 0;

  function automatic void check_strobes(host_buf b, rsc_record r, logic [63:0] wa, int off, logic [31:0] ws);
    logic [31:0] earlier = b.word_strobes.exists(off) ? b.word_strobes[off] : 32'h0;
    logic [31:0] again = b.word_rewrites.exists(off) ? b.word_rewrites[off] : 32'h0;
    logic [31:0] overlap = ws & earlier;
    logic [31:0] header = 0;
    logic [31:0] undone = 0;
    bit reused = held_buffer(b.index);
    string why = "";
    strobe_writes++;

    // Find the bytes of this word that a rewrite or an undone append may write again.
    // Without a record the layout is unknown, so the three header words count.
    if (r == null) begin
      for (int i = 0; i < 32; i++)
        header[i] = off + i < 96;
    end else begin
      if (r.reused)
        reused = 1;
      for (int i = 0; i < 32; i++) begin
        if (!r.pass && r.segs >= 2)
          header[i] = r.rewrite_byte(off + i);
        if (r.undo_from >= 0)
          undone[i] = off + i >= r.undo_from;
      end
    end
    if (overlap == 0) begin
      if (earlier != 0)
        strobe_shared++;
    end else if (!reused) begin
      if ((ws & ~header) == 0 && (overlap & again) == 0) begin
        strobe_rewrites++;
        b.word_rewrites[off] = again | ws;
      end else if ((overlap & ~undone) != 0) begin
        why = (ws & ~header) == 0 ? "a header byte rewritten twice" : "not a close rewrite";
      end
    end
    if (why != "") begin
      strobe_overlaps++;
      fail($sformatf("host address %016h of buffer %0d written again with byte enables %08h over %08h, %s (%s)", wa,
                     b.index, ws, earlier, why, r == null ? "no record" : r.describe()));
    end
    b.word_strobes[off] = earlier | ws;
  endfunction

  function automatic string cpl_text(logic [127:0] cd);
    return $sformatf("address %016h length %0d segments %0d flow %06h cause %0d error %0d header %0d",
                     {cd[51:0], 12'h000}, cd[68:52], cd[84:69], cd[108:85], cd[111:109], cd[112],
                     cd[119:113]);
  endfunction

  task automatic completion(logic [127:0] cd, real present, real now);
    longint unsigned addr = {cd[51:0], 12'h000};
    int idx;
    host_buf b;
    cpl_total++;
    cpl_cause_count[cd[111:109]]++;
    if (cd[111:109] != CAUSE_SINGLE)
      cpl_seg_sum += cd[84:69];
    idx = buffer_at(addr);
    if (idx < 0 || hb[idx].base != addr) begin
      fail($sformatf("completion for no supplied buffer: %s", cpl_text(cd)));
      return;
    end
    b = hb[idx];
    if (b.completed) begin
      fail($sformatf("second completion of buffer %0d: %s", idx, cpl_text(cd)));
      return;
    end
    if (b.lost) begin
      fail($sformatf("completion of buffer %0d, lost at a reset: %s", idx, cpl_text(cd)));
      return;
    end
    if (b.t_last_write >= present)
      fail($sformatf("completion of buffer %0d presented at %0.3f ns, not after its last write at %0.3f ns",
                     idx, present, b.t_last_write));
    b.completed = 1;

    // A completion without the error flag needs every byte of its length written
    begin
      int unwritten = 0;
      int first_unwritten = -1;
      for (int i = 0; i < int'(cd[68:52]); i++) begin
        if (!b.written(i)) begin
          unwritten++;
          if (first_unwritten < 0)
            first_unwritten = i;
        end
      end
      cpl_of[idx] = cd;
      cpl_unwritten[idx] = unwritten;
      cpl_errors += int'(cd[112]);
      if (unwritten > 0 && !cd[112])
        fail($sformatf("completion of buffer %0d without the error flag, %0d bytes never written, first at %0d: %s",
                       idx, unwritten, first_unwritten, cpl_text(cd)));
    end

    // Check that passes and rewrite closes complete in the order of their last host writes, which carry the markers
    if (order_check) begin
      rsc_record r = record_of(idx);
      if (r != null && (r.pass || r.segs >= 2)) begin
        if (b.last_write_no <= marker_write_no)
          fail($sformatf("completion of buffer %0d (last host write %0d) after one whose last host write is %0d: %s",
                         idx, b.last_write_no, marker_write_no, cpl_text(cd)));
        else
          marker_write_no = b.last_write_no;
      end
    end
    if (hold_cpl) begin
      held_cpl_t h;
      h.idx = idx;
      h.data = cd;
      held_cpl.push_back(h);
      return;
    end
    check_completion(idx, cd);
  endtask

  // Compare one completion and its buffer with the model
  function automatic void check_completion(int idx, logic [127:0] cd);
    host_buf b = hb[idx];
    rsc_record r = record_of(idx);
    int len = cd[68:52];
    int segs = cd[84:69];
    int unsigned flow = cd[108:85];
    int cause = cd[111:109];
    bit err = cd[112];
    int hdr = cd[119:113];
    string what = "";
    if (cause == CAUSE_TIMEOUT)
      last_timeout_cpl[flow] = $realtime;
    if (flow == watch_flow)
      note($sformatf("completion of flow %06h: %s", flow, cpl_text(cd)));
    if (cd[127:120] != 0)
      fail($sformatf("completion bits 127:120 not zero: %s", cpl_text(cd)));
    if (r == null) begin
      if (safety_mode) begin
        string p = reconstruct(idx, cd);
        if (p != "")
          fail($sformatf("completion of buffer %0d matches no sent frames (%s): %s", idx, p, cpl_text(cd)));
      end else begin
        fail($sformatf("completion of buffer %0d that the model never used (epoch %0d, %0d buffers taken): %s", idx,
                       epoch_of(idx), m.next_slot, cpl_text(cd)));
      end
      b.d.delete();
      b.w.delete();
      b.word_strobes.delete();
      b.word_rewrites.delete();
      return;
    end

    // A flow idle for less than one tick period has not expired
    if (cause == CAUSE_TIMEOUT && tick_period > 0.0 && $realtime - r.t_touch < tick_period)
      fail($sformatf("timeout completion %0.1f ns after the flow's last segment, tick period %0.1f ns: %s",
                     $realtime - r.t_touch, tick_period, cpl_text(cd)));
    if (!r.closed) begin
      if (cause == CAUSE_TIMEOUT) begin
        if (!m.expire(r))
          fail($sformatf("timeout completion of a buffer that no open flow holds: %s", r.describe()));
      end else begin
        fail($sformatf("completion of a buffer still open in the model (%s): %s", r.describe(), cpl_text(cd)));
        r.done = 1;
        return;
      end
    end
    if (r.done) begin
      fail($sformatf("record completed twice: %s", r.describe()));
      return;
    end
    r.done = 1;
    if (len != r.len)
      what = {what, $sformatf(" length %0d/%0d", len, r.len)};
    if (segs != r.segs)
      what = {what, $sformatf(" segments %0d/%0d", segs, r.segs)};
    if (flow != r.flow_id)
      what = {what, $sformatf(" flow %06h/%06h", flow, r.flow_id)};
    if (cause != r.cause)
      what = {what, $sformatf(" cause %0d/%0d", cause, r.cause)};
    if (err != r.err)
      what = {what, $sformatf(" error %0d/%0d", err, r.err)};
    if (hdr != r.hdr_len)
      what = {what, $sformatf(" header %0d/%0d", hdr, r.hdr_len)};
    begin
      int unwritten = 0;
      int differ = 0;
      int first_unwritten = -1;
      int first_differ = -1;
      for (int i = 0; i < r.len && i < r.bytes.size(); i++) begin
        if (!b.written(i)) begin
          if (r.write_lost && !r.rewrite_byte(i))
            continue;
          unwritten++;
          if (first_unwritten < 0)
            first_unwritten = i;
        end else if (b.d[i] != r.bytes[i]) begin
          differ++;
          if (first_differ < 0)
            first_differ = i;
        end
      end
      if (unwritten > 0)
        what = {what, $sformatf(" %0d bytes never written, first at %0d", unwritten, first_unwritten)};
      if (differ > 0)
        what = {what, $sformatf(" %0d bytes differ, first at %0d (%02h/%02h)", differ, first_differ,
                                b.d[first_differ], r.bytes[first_differ])};
    end
    if (last_close_no.exists(r.flow_id) && last_close_no[r.flow_id] >= r.close_no)
      what = {what, $sformatf(" out of per-flow order (close %0d after %0d)", r.close_no,
                              last_close_no[r.flow_id])};
    last_close_no[r.flow_id] = r.close_no;
    if (what != "") begin
      fail($sformatf("completion mismatch (seen/expected)%s; expected %s; seen %s", what, r.describe(),
                     cpl_text(cd)));
    end else begin
      foreach (r.uids[k])
        delivered_uid[r.uids[k]] = 1;
    end
    b.d.delete();
    b.w.delete();
    b.word_strobes.delete();
    b.word_rewrites.delete();
  endfunction

  // Check the held completions in arrival order once a test releases them. Verilator
  // inlines every task at each call site, so the check has one caller here.
  initial begin
    held_cpl_t h;
    forever begin
      @(release_event);
      while (held_cpl.size() > 0) begin
        h = held_cpl.pop_front();
        check_completion(h.idx, h.data);
      end
      hold_cpl = 0;
      releasing = 0;
    end
  end

  task automatic release_completions();
    releasing = 1;
    -> release_event;
    wait (!releasing);
  endtask

  // Safety check: the buffer must be built from frames of its flow that were sent
  function automatic string reconstruct(int idx, logic [127:0] cd);
    host_buf b = hb[idx];
    int len = cd[68:52];
    int segs = cd[84:69];
    int unsigned flow = cd[108:85];
    int cause = cd[111:109];
    bit err = cd[112];
    int hdr = cd[119:113];
    int bs = m.buf_size();
    string reason = "no first segment";
    if (!safety_sent.exists(flow))
      return "flow never sent";
    if (cause == CAUSE_SINGLE) begin
      foreach (safety_sent[flow][k]) begin
        rsc_frame f = safety_sent[flow][k];
        int flen = f.data.size();
        bit ok;
        int missing = 0;
        if (f.delivered || hdr != 0 || segs != 1)
          continue;
        if (len != (flen > bs ? bs : flen) || (flen > bs && !err))
          continue;

        // A pass may lose payload writes other than its last, and then carries the error flag
        ok = 1;
        for (int i = 0; i < len && ok; i++) begin
          if (b.written(i))
            ok = b.d[i] == f.data[i];
          else
            missing++;
        end
        if (ok && err == (flen > bs || missing > 0)) begin
          f.delivered = 1;
          return "";
        end
      end
      return "no pass frame";
    end
    foreach (safety_sent[flow][k]) begin
      rsc_frame g = safety_sent[flow][k];
      rsc_info_t gi = parse(g, m.coalesce, bs);
      rsc_record r;
      int chain[$];
      int at;
      bit ok;
      if (g.delivered || !gi.cand || gi.bad || gi.hdr_len != hdr)
        continue;
      at = g.l3 + gi.iph + 4;
      if (b.written(at) && b.written(at + 3)) begin
        if ({b.d[at], b.d[at + 1], b.d[at + 2], b.d[at + 3]} != gi.seq)
          continue;
      end else if (!err) begin
        continue;
      end
      r = rec_open(g, gi);
      chain.push_back(k);
      for (int j = k + 1; j < safety_sent[flow].size() && chain.size() < segs; j++) begin
        rsc_frame h = safety_sent[flow][j];
        rsc_info_t hi = parse(h, m.coalesce, bs);
        if (h.delivered || hi.bad || !hi.cand || hi.seq != r.exp_seq)
          continue;
        if (rec_refusal(r, hi, bs) >= 0)
          break;
        rec_append(r, h, hi);
        chain.push_back(j);
      end
      if (chain.size() != segs || r.len != len || cause > CAUSE_EVICTION) begin
        reason = $sformatf("first segment %0d found, chain of %0d segments and %0d bytes", g.uid, chain.size(),
                           r.len);
        continue;
      end
      void'(rec_close(r, cause));
      ok = 1;
      for (int i = 0; i < len && ok; i++) begin
        if (b.written(i))
          ok = b.d[i] == r.bytes[i];
        else
          ok = err && !r.rewrite_byte(i);
        if (!ok)
          reason = $sformatf("chain from segment %0d, byte %0d %s", g.uid, i,
                             b.written(i) ? $sformatf("is %02h, expected %02h", b.d[i], r.bytes[i]) :
                                            "never written");
      end
      if (!ok)
        continue;
      foreach (chain[c])
        safety_sent[flow][chain[c]].delivered = 1;
      return "";
    end
    return reason;
  endfunction

  // ---------------------------------------------------------------------------
  // MAC stream driver

  rsc_frame tx_q[$];
  rsc_frame tx_cur;
  int tx_beat = 0;
  int tx_idle_run = 1000;
  int tx_gap_done = 0;
  bit rx_window = 0;
  bit tx_started_window = 0;
  int window_idle = 0;
  bit workload_window = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE);
      drive_cycle();
    end
  end

  task automatic drive_idle();
    rx_tvalid = 0;
    rx_tlast = 0;
    rx_tkeep = 32'(rng.next());
    rx_tdata = {8{rng.next()}};
    rx_flow_id = 24'(rng.next());
    tx_idle_run++;
    if (workload_window)
      window_idle++;
  endtask

  task automatic drive_cycle();
    if (tx_cur == null) begin
      if (tx_q.size() == 0 || tx_idle_run < tx_q[0].idle_before) begin
        drive_idle();
        return;
      end
      tx_cur = tx_q.pop_front();
      tx_beat = 0;
      tx_gap_done = 0;
      start_frame(tx_cur, tx_idle_run);
    end
    if (tx_cur.gap_after >= 0 && tx_beat == tx_cur.gap_after + 1 && tx_gap_done < tx_cur.gap_len) begin
      tx_gap_done++;
      drive_idle();
      return;
    end
    drive_beat(tx_cur, tx_beat);
    tx_idle_run = 0;
    last_beat_time = $realtime;
    tx_beat++;
    if (tx_beat == tx_cur.beats())
      tx_cur = null;
  endtask

  task automatic drive_beat(rsc_frame f, int beat);
    int n = f.data.size();
    int last = f.beats() - 1;
    logic [31:0] keep = 32'hFFFF_FFFF;
    if (beat == last && n % 32 != 0)
      keep = (32'h1 << (n % 32)) - 1;
    if (beat == f.hole_beat)
      keep[f.hole_lane] = 1'b0;
    for (int i = 0; i < 32; i++)
      rx_tdata[8 * i +: 8] = (32 * beat + i < n) ? f.data[32 * beat + i] : 8'h00;
    rx_tkeep = keep;
    rx_tlast = beat == last;
    rx_tvalid = 1;
    if (beat == 0) begin
      rx_flow_id = f.flow_id;
      rx_l3_offset = f.l3;
      rx_l4_offset = f.l4;
    end else begin
      rx_flow_id = 24'(rng.next());
      rx_l3_offset = 7'(rng.next());
      rx_l4_offset = 7'(rng.next());
    end
  endtask

  // The model sees each frame when its first beat goes out, which is stream order
  task automatic start_frame(rsc_frame f, int idle_run);
    f.t_capture = $realtime - DRIVE + core_period;
    if (rx_window && !f.probe)
      f.model_skip = 1;
    if (safety_mode) begin
      safety_sent[f.flow_id].push_back(f);
      f.model_skip = 1;
    end
    if (!f.model_skip && !f.defer && !f.probe)
      model_frame(f, idle_run, 1);
  endtask

  function automatic void model_frame(rsc_frame f, int idle_run, bit allow_fw);
    bit quiet;
    m.process(f);
    while (m.problems.size() > 0)
      fail($sformatf("model: %s", m.problems.pop_front()));
    track_lookup(f);
    if (m.last_rec != null && (m.last_action == A_OPEN || m.last_action == A_APPEND))
      m.last_rec.t_touch = f.t_capture;
    if (m.held_slot >= 0)
      held_key[m.key_of(m.epoch, m.held_slot)] = 1;

    // Restrict the first-write bound to frames that arrive into an idle block
    quiet = allow_fw && fw_enable && wr_ready && idle_run >= 40 && !rx_window &&
            f.t_capture - last_wr_valid_seen > 24.0 &&
            ((ctrl_shadow & 2) == 0 || timeout_shadow == 0 || m.open_flows() <= 1) &&
            (m.last_action == A_APPEND || m.last_action == A_OPEN || m.last_action == A_PASS) &&
            !m.last_rewrite_close && m.last_rec != null;
    if (quiet) begin
      fw_check c = new();
      c.t0 = f.t_capture;
      c.deadline = f.t_capture + 9.0 * core_period + 8.0 * DMA_PERIOD + 0.002;
      c.idx = index_of(m.last_rec);
      c.min_idx = ep_min.exists(m.epoch) ? ep_min[m.epoch] : 0;
      c.uid = f.uid;
      fw_q.push_back(c);
    end
  endfunction

  // Count lookups that follow the frame before by two cycles in its set, so that SEL must
  // take the way that frame wrote from the write-back buffer
  int bypass_same[WAYS];
  int bypass_other[WAYS];
  int prev_set = -1;
  int prev_way = -1;
  real prev_capture = -1000.0;

  function automatic void track_lookup(rsc_frame f);
    int s = f.flow_id & 63;
    if (prev_way >= 0 && s == prev_set && f.t_capture - prev_capture < 2.5 * core_period) begin
      if (m.last_action == A_APPEND && m.last_way == prev_way)
        bypass_same[prev_way]++;
      else
        bypass_other[prev_way]++;
    end
    prev_set = s;
    prev_way = m.last_way;
    prev_capture = f.t_capture;

    // Count appends that cross the point where a buffer's pages pass bit 16 of the address
    if (m.last_action == A_APPEND && m.last_rec != null) begin
      int idx = index_of(m.last_rec);
      if (idx >= 0 && page_of(idx) != 0) begin
        int line = 65536 - 4096 * page_of(idx);
        if (m.last_from < line && m.last_upto > line)
          page_appends++;
      end
    end
  endfunction

  task automatic send(rsc_frame f, int idle = 0);
    f.idle_before = idle;
    tx_q.push_back(f);
  endtask

  task automatic wait_tx();
    while (tx_q.size() > 0 || tx_cur != null)
      @(posedge core_clk);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // ---------------------------------------------------------------------------
  // Register port

  // An access raises reg_req one ns after the next cfg_clk edge, or at once when now is set
  task automatic reg_access(input bit we, input int addr, input int unsigned wdata,
                            output int unsigned rdata, input int limit = 12, input bit now = 0);
    int n = 0;
    if (!now) begin
      @(posedge cfg_clk);
      #(1.0);
    end
    reg_req = 1;
    reg_we = we;
    reg_addr = 12'(addr);
    reg_wdata = wdata;
    forever begin
      @(posedge cfg_clk);
      n++;
      if (reg_ack === 1'b1)
        break;
      if (n > 200) begin
        fail($sformatf("register access to %03h never acknowledged", addr));
        break;
      end
    end
    rdata = reg_rdata;
    if (limit >= 0 && n - 1 > limit)
      fail($sformatf("register %0s of %03h took %0d cycles, limit %0d", we ? "write" : "read", addr, n - 1,
                     limit));
    #(1.0);
    reg_req = 0;
  endtask

  function automatic int read_limit(int addr);
    return (addr >= 12'h100 && addr <= 12'h124) ? 12 : 3;
  endfunction

  task automatic reg_read(input int addr, output int unsigned value);
    reg_access(0, addr, 0, value, read_limit(addr));
  endtask

  task automatic reg_expect(int addr, int unsigned expect_value, string what);
    int unsigned v;
    reg_read(addr, v);
    if (v != expect_value)
      fail($sformatf("register %03h (%s) reads %08h, expected %08h", addr, what, v, expect_value));
  endtask

  // Settings change only while no flow is open, so the model follows at the acknowledge
  task automatic reg_write(int addr, int unsigned value, int limit = 12);
    int unsigned v;
    reg_access(1, addr, value, v, limit);
    case (addr)
      12'h004: begin
        ctrl_shadow = value & 3;
        m.coalesce = value[0];
      end
      12'h008: begin
        buf_size_shadow = value & 31;
        m.log2 = value & 31;
      end
      12'h00C:
        timeout_shadow = value & 16'hFFFF;
      default: ;
    endcase
  endtask

  task automatic read_counters(output longint unsigned c[COUNTERS]);
    for (int k = 0; k < COUNTERS; k++) begin
      int unsigned v;
      reg_read(12'h100 + 4 * k, v);
      c[k] = v;
    end
  endtask

  string counter_name[COUNTERS] = '{"RX_FRAMES", "APPENDED", "OPENED", "COMPLETIONS", "PASSED",
                                     "DROP_BAD", "DROP_NOBUF", "DROP_NOROOM", "TIMEOUTS", "EVICTIONS"};

  task automatic check_counters_exact(string where);
    longint unsigned c[COUNTERS];
    read_counters(c);
    for (int k = 0; k < COUNTERS; k++) begin
      if (c[k] != (m.cnt[k] & 64'hFFFF_FFFF))
        fail($sformatf("%s: counter %s reads %0d, model %0d", where, counter_name[k], c[k], m.cnt[k]));
    end
    note($sformatf("%s: counters rx %0d appended %0d opened %0d completions %0d passed %0d bad %0d nobuf %0d noroom %0d timeouts %0d evictions %0d",
                   where, c[0], c[1], c[2], c[3], c[4], c[5], c[6], c[7], c[8], c[9]));
  endtask

  task automatic check_counters_sum(string where, longint unsigned c[COUNTERS]);
    longint unsigned decided = c[C_APPENDED] + c[C_OPENED] + c[C_PASSED] + c[C_DROP_BAD] +
                               c[C_DROP_NOBUF] + c[C_DROP_NOROOM];
    if (decided != c[C_RX])
      fail($sformatf("%s: RX_FRAMES %0d but the decisions add up to %0d", where, c[C_RX], decided));
    note($sformatf("%s: counters rx %0d appended %0d opened %0d completions %0d passed %0d bad %0d nobuf %0d noroom %0d timeouts %0d evictions %0d",
                   where, c[0], c[1], c[2], c[3], c[4], c[5], c[6], c[7], c[8], c[9]));
  endtask

  // ---------------------------------------------------------------------------
  // Quiescence

  function automatic int pending_required();
    int n = 0;
    foreach (m.recs[k]) begin
      if (m.recs[k].closed && !m.recs[k].done && !m.recs[k].optional)
        n++;
    end
    return n;
  endfunction

  task automatic drain(string where, real limit_ns = 4000.0);
    real t_end = $realtime + limit_ns;
    wait_tx();
    while (pending_required() > 0 && $realtime < t_end)
      #(20.0);
    #(60.0);
    if (pending_required() > 0) begin
      int shown = 0;
      fail($sformatf("%s: %0d expected completions missing", where, pending_required()));
      foreach (m.recs[k]) begin
        if (m.recs[k].closed && !m.recs[k].done && !m.recs[k].optional && shown < 5) begin
          note($sformatf("  missing: %s", m.recs[k].describe()));
          shown++;
          m.recs[k].optional = 1;
        end
      end
    end
  endtask

  // Close every open flow by timeout and wait for all completions
  task automatic flush_flows(string where);
    int saved_ctrl = ctrl_shadow;
    real t_end;
    wait_tx();
    #(100.0);
    reg_write(12'h00C, 1);
    reg_write(12'h004, ctrl_shadow | 2);
    t_end = $realtime + 8000.0;

    // Wait four tick periods at least, so that flows the model does not know of close too
    #(4.0 * 256.0 * core_period);
    while ((m.open_flows() > 0 || pending_required() > 0) && $realtime < t_end)
      #(50.0);
    if (m.open_flows() > 0)
      fail($sformatf("%s: %0d flows still open after the timeout flush", where, m.open_flows()));
    drain(where);
    reg_write(12'h004, saved_ctrl);
    reg_write(12'h00C, 16'h80);
    note($sformatf("%s: all flows closed, %0d completions so far", where, cpl_total));
  endtask

  // Close every flow and restart the buffer order at the lowest buffer not yet
  // completed, so that a divergence in one phase is reported there only
  task automatic resync(string where);
    int lowest = -1;
    flush_flows(where);
    foreach (hb[k]) begin
      if (lowest < 0 && !hb[k].completed && !hb[k].lost)
        lowest = k;
    end
    if (lowest < 0)
      lowest = sup_count;
    m.new_epoch(0);
    ep_base[m.epoch] = lowest;
    ep_min[m.epoch] = lowest;
    note($sformatf("%s: epoch %0d resumes at buffer %0d of %0d", where, m.epoch, lowest, sup_count));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  real core_release = 0.0;
  real dma_release = 0.0;
  real cfg_release = 0.0;

  // Account for a core or host-fabric reset at its assertion
  function automatic void crossing_reset(bit core);
    int e;
    m.new_epoch(core);
    e = m.epoch;
    ep_base[e] = -1;
    ep_min[e] = sup_count;
    counters_exact = core ? 1 : 0;
    reset_seen = $realtime;
    tx_q.delete();
    rx_window = 1;
    foreach (fw_q[k])
      fw_q[k].done = 1;
  endfunction

  task automatic mark_lost(int below);
    #(RESET_GRACE);
    foreach (hb[k]) begin
      if (k < below && !hb[k].completed)
        hb[k].lost = 1;
    end
  endtask

  function automatic void cfg_defaults();
    ctrl_shadow = 3;
    buf_size_shadow = 16;
    timeout_shadow = 16'h80;
    m.coalesce = 1;
    m.log2 = 16;
  endfunction

  // Pulse any set of resets, each low for its own length in ns
  task automatic pulse_resets(bit core, bit dma, bit cfg, real core_ns, real dma_ns, real cfg_ns);
    real t0 = $realtime;
    if (core || dma) begin
      crossing_reset(core);
      fork
        mark_lost(ep_min[m.epoch]);
      join_none
    end
    if (cfg)
      cfg_defaults();
    if (core)
      core_rst_n = 0;
    if (dma)
      dma_rst_n = 0;
    if (cfg)
      cfg_rst_n = 0;
    fork
      if (core) begin
        #(core_ns);
        core_rst_n = 1;
        core_release = $realtime;
      end
      if (dma) begin
        #(dma_ns);
        dma_rst_n = 1;
        dma_release = $realtime;
      end
      if (cfg) begin
        #(cfg_ns);
        cfg_rst_n = 1;
        cfg_release = $realtime;
      end
    join
  endtask

  // Time after release until the domain takes transfers again
  function automatic real ready_bound(bit core, bit dma, bit cfg);
    real t = 0.0;
    real last = core_release;
    if (dma && dma_release > last)
      last = dma_release;
    if (cfg && cfg_release > last)
      last = cfg_release;

    // The core waits for the settings, so with resets pulsed together the last release counts
    if (core && last + 12.0 * CFG_PERIOD > t)
      t = last + 12.0 * CFG_PERIOD;
    if (dma && dma_release + 8.0 * DMA_PERIOD + 8.0 * core_period > t)
      t = dma_release + 8.0 * DMA_PERIOD + 8.0 * core_period;
    if (cfg && cfg_release + 4.0 * CFG_PERIOD > t)
      t = cfg_release + 4.0 * CFG_PERIOD;
    return t;
  endfunction

  // Check that the host side takes a free buffer again within the bound
  task automatic expect_buffer_transfer(real bound, string where);
    real t_before = last_buf_xfer;
    while ($realtime < bound + 3.0 && last_buf_xfer == t_before)
      @(posedge dma_clk);
    if (last_buf_xfer == t_before)
      fail($sformatf("%s: no free buffer taken by %0.3f ns", where, bound));
  endtask

  // Wait for the last release of a reset pulse that another thread applies
  task automatic wait_release(bit core, bit dma);
    wait ((!core || core_rst_n) && (!dma || dma_rst_n));
  endtask

  task automatic end_window(real bound);
    while ($realtime < bound + 2.0 * CFG_PERIOD)
      @(posedge core_clk);
    rx_window = 0;
  endtask

  // Frames that probe which cycle the core takes again; completions are held until
  // the accepted ones are known, then the model sees those in order
  task automatic probe_frames(real release_t, real bound, int count, int unsigned id_base, string where);
    rsc_frame probes[$];
    int first = -1;
    bit seen[int];
    hold_cpl = 1;
    rx_window = 0;
    for (int k = 0; k < count; k++) begin
      rsc_frame f = raw_frame(id_base + k, 64);
      f.probe = 1;
      probes.push_back(f);
      send(f, 1);
    end
    wait_tx();
    #(600.0);
    foreach (held_cpl[h]) begin
      int unsigned flow = held_cpl[h].data[108:85];
      int pos = int'(flow - id_base);
      if (pos >= 0 && pos < count)
        seen[pos] = 1;
    end
    for (int k = 0; k < count; k++) begin
      if (seen.exists(k) && first < 0)
        first = k;
      if (first >= 0 && k > first && !seen.exists(k))
        fail($sformatf("%s: probe frame %0d after the first accepted one %0d was lost", where, k, first));
    end
    if (first < 0)
      fail($sformatf("%s: no frame accepted after the reset", where));
    else if (probes[first].t_capture > bound + 4.0 * core_period)
      fail($sformatf("%s: first frame accepted at %0.3f ns, %0.3f ns after release (bound %0.3f ns)", where,
                     probes[first].t_capture, probes[first].t_capture - release_t, bound - release_t));
    else
      note($sformatf("%s: first accepted frame captured %0.3f ns after release", where,
                     probes[first].t_capture - release_t));
    if (first >= 0) begin
      for (int k = first; k < count; k++)
        model_frame(probes[k], 0, 0);
    end
    release_completions();
  endtask

  // ---------------------------------------------------------------------------
  // Start and end of every run

  task automatic start_bench(bit random_start);
    real t_core = 20.0;
    real t_dma = 20.0;
    real t_cfg = 40.0;
    int unsigned v;
    core_rst_n = 0;
    dma_rst_n = 0;
    cfg_rst_n = 0;
    ep_base[0] = 0;
    ep_min[0] = 0;
    wr_ready = 1;
    cpl_ready = 1;
    if (random_start) begin
      t_core = 4.0 * core_period + rng.range(0, 5000) / 1000.0;
      t_dma = 4.0 * DMA_PERIOD + rng.range(0, 5000) / 1000.0;
      t_cfg = 4.0 * CFG_PERIOD + rng.range(0, 9000) / 1000.0;
      note($sformatf("minimum resets from a random start: core %0.3f dma %0.3f cfg %0.3f ns", t_core, t_dma,
                     t_cfg));
    end
    #(2.0);
    fork
      begin
        #(t_core);
        core_rst_n = 1;
        core_release = $realtime;
      end
      begin
        #(t_dma);
        dma_rst_n = 1;
        dma_release = $realtime;
      end
      begin
        #(t_cfg);
        cfg_rst_n = 1;
        cfg_release = $realtime;
      end
      begin
        #(10.0);
        mon_en = 1;
        sup_en = 1;
      end
    join
    while ($realtime < core_release + 12.0 * CFG_PERIOD)
      @(posedge cfg_clk);
    for (int k = 0; k < 40; k++) begin
      reg_read(12'h010, v);
      if (v[0])
        break;
    end
    if (!v[0])
      fail("STATUS.CORE_READY never set after the start");
    note($sformatf("core ready, %0d free buffers taken", sup_count));
  endtask

  task automatic finish_bench();
    if (fw_passed == 0)
      fail("the first-write bound was never checked");
    note($sformatf("byte enables: %0d host writes checked, %0d words shared with disjoint enables, %0d header rewrites, %0d overlaps",
                   strobe_writes, strobe_shared, strobe_rewrites, strobe_overlaps));
    if (strobe_writes == 0)
      fail("the byte-enable check saw no host write");
    note($sformatf("first-write bound met by %0d frames; %0d host writes, %0d completions", fw_passed,
                   wr_total, cpl_total));
    #(20.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Test content

  function automatic int unsigned fid(int unsigned tag_value, int set_index);
    return (tag_value << 6) | (set_index & 63);
  endfunction

  // Send one frame into an idle block, so that the first-write bound applies
  task automatic send_isolated(rsc_frame f);
    wait_tx();
    #(60.0);
    send(f, 50);
    wait_tx();
    #(40.0);
  endtask

  // Flow whose way is the next pseudo-LRU victim of its set
  function automatic int victim_of(rsc_flow flows[$], int set_index);
    int w = m.victim(set_index);
    foreach (flows[k]) begin
      if ((flows[k].id >> 6) == m.tag[set_index][w])
        return k;
    end
    fail($sformatf("no bench flow holds way %0d of set %0d", w, set_index));
    return 0;
  endfunction

  // Corrupt a frame so that its IP length exceeds the received length
  function automatic rsc_frame truncated(rsc_frame f, int keep_len);
    rsc_frame t = new();
    t.data = new[keep_len];
    for (int i = 0; i < keep_len; i++)
      t.data[i] = f.data[i];
    t.flow_id = f.flow_id;
    t.l3 = f.l3;
    t.l4 = f.l4;
    t.uid = frame_uid++;
    return t;
  endfunction

  function automatic rsc_frame copy_frame(rsc_frame f);
    rsc_frame t = truncated(f, f.data.size());
    return t;
  endfunction

  task automatic test_workload();
    rsc_flow el[4];
    rsc_flow mice[20];
    rsc_frame wf[$];
    int beats = 0;
    int k = 0;
    int delivered = 0;
    real t_first;
    real t_last;
    real window;
    real gbps;
    start_bench(0);
    reg_write(12'h004, 1);
    el[0] = new_flow(fid(12'h101, 1), 0, 0, 1);
    el[1] = new_flow(fid(12'h102, 9), 0, 0, 0);
    el[2] = new_flow(fid(12'h103, 17), 1, 0, 1);
    el[3] = new_flow(fid(12'h104, 25), 1, 0, 0);
    foreach (mice[j])
      mice[j] = new_flow(fid(12'h200 + j, (j * 3 + 2) % 64), j % 3 == 0, j % 3, j % 2);
    note("phase: isolated first segment");
    send_isolated(mice[0].seg_len(1514));

    // Bulk mix: elephants on even slots, mice with pure ACKs and reordering on odd ones
    while (beats < 19200) begin
      if (k % 2 == 0) begin
        wf.push_back(el[(k / 2) % 4].seg_len(1514));
      end else begin
        int step = k / 2;
        rsc_flow mo = mice[step % 20];
        if (step % 23 == 22) begin
          wf.push_back(mo.pure_ack());
        end else if (step % 31 == 30) begin
          rsc_frame a = mo.seg_len(1514);
          rsc_frame b = mo.seg_len(1514);
          wf.push_back(b);
          wf.push_back(a);
          beats += a.beats();
        end else begin
          wf.push_back(mo.seg_len(1514));
        end
      end
      beats += wf[$].beats();
      k++;
    end
    note($sformatf("phase: sustained window of %0d frames, %0d beats, rx_tvalid high throughout", wf.size(),
                   beats));
    foreach (wf[j])
      send(wf[j], 0);
    wait_tx();
    t_first = wf[0].t_capture;
    t_last = wf[$].t_capture + (wf[$].beats() - 1) * core_period;
    window = t_last - t_first + core_period;
    if ($rtoi(window / core_period + 0.5) != beats)
      fail($sformatf("workload window has idle cycles: %0d beats in %0.1f cycles", beats, window / core_period));
    note("phase: timeout flush of the workload flows");
    flush_flows("workload");
    foreach (wf[j]) begin
      if (delivered_uid.exists(wf[j].uid))
        delivered += wf[j].beats();
    end
    gbps = 256.0 * delivered / window;
    note($sformatf("delivered %0d of %0d beats in %0.1f ns; coalesced closes: %0d single, %0d multi", delivered,
                   beats, window, m.single_closes, m.multi_closes));
    $display("FIGURE rx_gbps %0.2f", gbps);
    if (gbps < 239.5)
      fail($sformatf("workload rate %0.2f Gb/s is below 239.5", gbps));
    check_counters_exact("workload");
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  task automatic test_smallseg();
    rsc_flow flows[$];
    int count = 2400;
    int flow_count = 64 * (WAYS + 2);
    longint prev_start = 0;
    start_bench(0);
    reg_write(12'h004, 1);

    // Give every set two flows more than it has ways, so that most segments evict
    for (int f = 0; f < flow_count; f++) begin
      rsc_flow x = new_flow(fid(12'h300 + f / 64, f % 64), 0, 0, 0);
      flows.push_back(x);
    end
    note("phase: isolated first segment");
    send_isolated(flows[0].seg(11));
    note($sformatf("phase: %0d segments of 65 bytes over %0d flows, %0d a set, at the 200 Gb/s frame rate", count,
                   flow_count, WAYS + 2));
    for (int k = 1; k <= count; k++) begin
      longint start = longint'($ceil(k * 3.1875));
      rsc_frame f = flows[k % flow_count].seg(11);
      send(f, k == 1 ? 0 : int'(start - prev_start - 3));
      prev_start = start;
    end
    wait_tx();
    drain("smallseg");
    note("phase: timeout flush");
    flush_flows("smallseg");
    note($sformatf("coalesced closes: %0d single, %0d multi", m.single_closes, m.multi_closes));
    check_counters_exact("smallseg");
    if (m.cnt[C_DROP_NOROOM] != 0 || m.cnt[C_EVICTIONS] == 0)
      fail("smallseg expects evictions and no loss");
    budget_runs();
    budget_mixes();
  endtask

  // Frame starts of a burst: the 200 Gb/s frame rate rounded up or down, or back to back
  localparam int START_CEIL = 0;
  localparam int START_FLOOR = 1;
  localparam int START_BACK = 2;

  // The Write budget has the host side limit the listed mix after about 160 frames at the
  // line rate and about 80 at the peak rate
  localparam int HOST_LIMITED_FROM = 80;

  // Send a run of 65-byte segments at the 200 Gb/s frame rate, each closing a buffer of
  // two segments out of order and opening a new one. Completions are held until the run
  // has drained, and the flows whose buffers closed tell which frames were taken.
  task automatic budget_burst(rsc_flow flows[$], int count, string where, output int first_drop,
                              output int drops);
    burst_run(flows, count, where, 2, 0, 11, START_CEIL, first_drop, drops);
  endtask

  // Give every flow a buffer of one or two short segments, then send one segment of
  // each flow on the given schedule. The segment either closes the buffer out of order
  // and opens a new one, or carries FIN, which closes it as ineligible and passes the frame.
  task automatic burst_run(rsc_flow flows[$], int count, string where, int held, bit fin, int payload,
                           int schedule, output int first_drop, output int drops);
    rsc_frame burst[$];
    bit closed[int unsigned];
    string pattern = "";
    int unsigned noroom_before;
    int unsigned noroom_after;
    int writes_before;
    int writes_expected = 0;
    int lost_writes = 0;
    int held_last = -1;
    longint prev_start = 0;
    real t_end;
    first_drop = -1;
    drops = 0;

    // Open a buffer of the given segments in every flow
    for (int k = 0; k < count; k++) begin
      for (int j = 0; j < held; j++)
        send(flows[k].seg(held == 1 ? 10 : 11), 4);
    end
    wait_tx();
    #(300.0);
    if (!wr_ready || !cpl_ready)
      fail($sformatf("%s: host not ready before the run", where));
    reg_read(12'h11C, noroom_before);
    writes_before = wr_total;
    hold_cpl = 1;

    // Send the segments at the frame rate, 0.0375 cycles a byte with 20 bytes of gap
    for (int k = 0; k < count; k++) begin
      rsc_frame f;
      longint start;
      if (fin) begin
        f = flows[k].seg(payload, 8'h11);
      end else begin
        flows[k].seq += 32'd1000;
        f = flows[k].seg(payload);
      end
      f.defer = 1;
      burst.push_back(f);
      case (schedule)
        START_FLOOR:
          start = longint'(k) * (f.data.size() + 20) * 3 / 80;
        START_BACK:
          start = longint'(k) * f.beats();
        default:
          start = (longint'(k) * (f.data.size() + 20) * 3 + 79) / 80;
      endcase
      send(f, k == 0 ? 40 : int'(start - prev_start - f.beats()));
      prev_start = start;
    end
    wait_tx();
    note($sformatf("%s: %0d frames sent in %0.1f ns", where, count,
                   burst[$].t_capture - burst[0].t_capture + burst[$].beats() * core_period));

    // Wait until host writes and completions have stopped
    t_end = $realtime + 20000.0;
    while ((held_cpl.size() != held_last || $realtime - last_wr_valid_seen < 200.0) && $realtime < t_end) begin
      held_last = held_cpl.size();
      #(200.0);
    end

    // Model the taken frames in stream order and count the others
    foreach (held_cpl[h])
      closed[held_cpl[h].data[108:85]] = 1;
    foreach (burst[k]) begin
      if (closed.exists(burst[k].flow_id)) begin
        int s = burst[k].flow_id & 63;
        rsc_record old;
        bit window[3];
        old = null;
        window = '{0, 0, 0};
        for (int w = 0; w < WAYS; w++) begin
          if (m.valid[s][w] && m.tag[s][w] == burst[k].flow_id >> 6)
            old = m.way_rec[s][w];
        end
        if (old == null || old.segs != held) begin
          fail($sformatf("%s: frame %0d does not close a buffer of %0d segments", where, k, held));
        end else begin
          for (int pos = 0; pos < 96; pos++)
            window[pos / 32] |= old.rewrite_byte(pos);
        end
        writes_expected += window[0] + window[1] + window[2] + (burst[k].data.size() + 31) / 32;
        model_frame(burst[k], 0, 0);
        pattern = {pattern, "+"};

        // Once the host side limits the listed mix, a payload write that finds no room is
        // dropped and flagged in its buffer's completion. That is allowed only there.
        if (m.last_rec != null && index_of(m.last_rec) >= 0 && hb.exists(index_of(m.last_rec))) begin
          host_buf nb = hb[index_of(m.last_rec)];
          int missing = 0;
          for (int w = 0; w < (m.last_rec.len + 31) / 32; w++) begin
            bit seen = 0;
            for (int i = 32 * w; i < 32 * w + 32 && i < m.last_rec.len; i++)
              seen |= nb.written(i);
            missing += !seen;
          end
          if (missing > 0 && (fin || k < HOST_LIMITED_FROM))
            fail($sformatf("%s: %0d payload writes of frame %0d missing", where, missing, k));
          if (missing > 0) begin
            m.last_rec.err = 1;
            m.last_rec.write_lost = 1;
            lost_writes += missing;
          end
        end
      end else begin
        pattern = {pattern, "-"};
        drops++;
        if (first_drop < 0)
          first_drop = k;
        m.cnt[C_RX]++;
        m.cnt[C_DROP_NOROOM]++;
      end
    end
    release_completions();

    // Dropped frames leave no write behind, taken ones write exactly their own
    reg_read(12'h11C, noroom_after);
    if (noroom_after - noroom_before != drops)
      fail($sformatf("%s: %0d frames dropped but DROP_NOROOM rose by %0d", where, drops,
                     noroom_after - noroom_before));
    if (wr_total - writes_before != writes_expected - lost_writes)
      fail($sformatf("%s: %0d host writes, %0d expected for %0d taken frames", where, wr_total - writes_before,
                     writes_expected - lost_writes, count - drops));
    note($sformatf("%s: %0d of %0d frames taken, %0d dropped%s, DROP_NOROOM %0d to %0d, %0d host writes", where,
                   count - drops, count, drops, drops > 0 ? $sformatf(" (first at frame %0d)", first_drop) : "",
                   noroom_before, noroom_after, wr_total - writes_before));
    if (lost_writes > 0)
      note($sformatf("%s: %0d payload writes dropped where the host side limits the burst", where, lost_writes));
    note($sformatf("%s: frames taken (+) and dropped (-) in order: %s", where, pattern));
  endtask

  // Find the longest run that the write budget absorbs, then repeat a run of exactly
  // that length into the drained block
  task automatic budget_runs();
    rsc_flow flows[$];
    int count = 64 * WAYS;
    int first_drop;
    int drops;
    int again_first;
    int again_drops;
    note($sformatf("phase: %0d segments of 65 bytes, each closing a two-segment buffer and opening one", count));
    for (int k = 0; k < count; k++)
      flows.push_back(new_flow(fid(12'h3C0 + k / 64, k % 64), 0, 0, 0));
    budget_burst(flows, count, "write budget run", first_drop, drops);
    if (drops == 0)
      fail("write budget run: no frame dropped, the run should exceed the write budget");
    else
      $display("FIGURE r24_burst_frames %0d", first_drop);
    if (first_drop >= 0 && first_drop < 4)
      fail($sformatf("write budget run: frame %0d of the burst dropped, the first four must be taken", first_drop));
    flush_flows("write budget run");
    if (first_drop > 0) begin
      note($sformatf("phase: repeated run of %0d frames", first_drop));
      budget_burst(flows, first_drop, "repeated run", again_first, again_drops);
      if (again_drops != 0)
        fail($sformatf("repeated run: %0d of %0d frames dropped, first at frame %0d", again_drops, first_drop,
                       again_first));
      flush_flows("repeated run");
    end
    check_counters_exact("write budget");
  endtask

  // Bursts beside the measured run, one segment for each flow. The listed mix must keep
  // its first four frames at every phase of the frame starts and at the peak rate of
  // two-beat frames every two cycles. FIN segments that close one-segment buffers and
  // pass must all be taken at the line rate. Above it their count is only reported, and
  // the burst checks that every drop is counted.
  task automatic budget_mixes();
    rsc_flow flows[$];
    int count = 64 * WAYS;
    string names[7] = '{"65-byte closes, starts rounded down", "65-byte closes back to back",
                        "64-byte closes every two cycles", "65-byte FIN closes at the line rate",
                        "65-byte FIN closes back to back", "60-byte FIN closes back to back",
                        "64-byte FIN closes back to back"};
    int schedules[7] = '{START_FLOOR, START_BACK, START_BACK, START_FLOOR, START_BACK, START_BACK, START_BACK};
    int payloads[7] = '{11, 11, 10, 11, 11, 6, 10};
    for (int k = 0; k < count; k++)
      flows.push_back(new_flow(fid(12'h3C8 + k / 64, k % 64), 0, 0, 0));
    foreach (names[i]) begin
      bit fin = i >= 3;
      int first_drop;
      int drops;
      note($sformatf("phase: %0d %s", count, names[i]));
      burst_run(flows, count, names[i], fin ? 1 : 2, fin, payloads[i], schedules[i], first_drop, drops);
      if (!fin && first_drop >= 0 && first_drop < 4)
        fail($sformatf("%s: frame %0d of the burst dropped, the first four must be taken", names[i], first_drop));
      if (i == 3 && drops != 0)
        fail($sformatf("%s: %0d of %0d frames dropped, first at frame %0d", names[i], drops, count, first_drop));
      flush_flows(names[i]);
    end
    check_counters_exact("write budget mixes");
  endtask

  // Way of a set that holds a flow, -1 when it holds none
  function automatic int way_of(rsc_flow x);
    int s = x.id & 63;
    for (int w = 0; w < WAYS; w++) begin
      if (m.valid[s][w] && m.tag[s][w] == x.id >> 6)
        return w;
    end
    return -1;
  endfunction

  // With every way of the set open, touch the other ways, the pair partner of the
  // target first, so that the pseudo-LRU tree points at the target; then a miss evicts it
  task automatic steer_victims(rsc_flow flows[WAYS + 1], int set_index);
    for (int round = 0; round < 2; round++) begin
      for (int target = 0; target < WAYS; target++) begin
        int order[$];
        int partner = WAYS == 4 ? target ^ 1 : (target == 0 ? -1 : 3 - target);
        int outside = -1;
        if (partner >= 0)
          order.push_back(partner);
        for (int w = 0; w < WAYS; w++) begin
          if (w != target && w != partner)
            order.push_back(w);
        end
        foreach (order[k]) begin
          foreach (flows[i]) begin
            if (way_of(flows[i]) == order[k])
              send(flows[i].seg(i % 2 ? 20 : 10), 2);
          end
        end
        wait_tx();
        foreach (flows[i]) begin
          if (way_of(flows[i]) < 0)
            outside = i;
        end
        if (m.open_flows() < WAYS || m.victim(set_index) != target || outside < 0) begin
          fail($sformatf("steering left way %0d as the victim of set %0d, not way %0d", m.victim(set_index),
                         set_index, target));
          continue;
        end
        send(flows[outside].seg(outside % 2 ? 20 : 10), 2);
        wait_tx();
        if (way_of(flows[outside]) != target)
          fail($sformatf("model: flow %06h did not take way %0d", flows[outside].id, target));
      end
    end
  endtask

  // Two-beat segments of the flows in every way of one set, back to back, so that each
  // lookup reads the set while the write-back of the frame before is still pending
  task automatic bypass_ways();
    rsc_flow bb[WAYS];
    int same_before[WAYS];
    int other_before[WAYS];
    string counts = "";
    note($sformatf("phase: back-to-back two-beat segments in all %0d ways of one set", WAYS));
    for (int i = 0; i < WAYS; i++) begin
      bb[i] = new_flow(fid(12'h014 + i, 5), 0, i % 2, 0);
      send(bb[i].seg(10 - 4 * (i % 2)), 4);
    end
    wait_tx();
    #(100.0);
    same_before = bypass_same;
    other_before = bypass_other;

    // Each flow twice in a row, then the ways in turn
    foreach (bb[i]) begin
      send(bb[i].seg(10 - 4 * (i % 2)), 0);
      send(bb[i].seg(10 - 4 * (i % 2)), 0);
    end
    for (int k = 0; k < 8 * WAYS; k++) begin
      int i = k < 4 * WAYS ? k % WAYS : WAYS - 1 - k % WAYS;
      send(bb[i].seg(10 - 4 * (i % 2)), 0);
    end

    // A new flow takes the victim's way and is hit again two cycles later
    for (int k = 0; k < WAYS; k++) begin
      rsc_flow x = new_flow(fid(12'h018 + k, 5), 0, 0, 0);
      send(x.seg(10), 6);
      send(x.seg(10), 0);
      send(x.seg(10), 0);
    end
    wait_tx();
    #(200.0);
    for (int w = 0; w < WAYS; w++) begin
      int n = bypass_same[w] - same_before[w];
      counts = {counts, $sformatf(" %0d/%0d", n, bypass_other[w] - other_before[w])};
      if (n == 0)
        fail($sformatf("bypass: no append met a pending write-back of its own way %0d", w));
    end
    note($sformatf("bypass: lookups two cycles behind a write-back, same/other way, per way:%s", counts));
    check_counters_exact("bypass");
  endtask

  // Open a flow in every way of every set, append to each, then close each
  task automatic every_way_open();
    rsc_flow all[$];
    longint evictions_before = m.cnt[C_EVICTIONS];
    longint appended_before = m.cnt[C_APPENDED];
    note($sformatf("phase: %0d flows open at once, every way of every set", 64 * WAYS));
    for (int i = 0; i < 64 * WAYS; i++)
      all.push_back(new_flow(fid(12'h600 + i / 64, (5 * i) % 64), i % 3 == 1, i % 3, i % 2));
    foreach (all[i])
      send(all[i].seg(20 + i % 40), 1);
    wait_tx();
    #(200.0);
    if (m.open_flows() != 64 * WAYS)
      fail($sformatf("every way open: the model holds %0d flows, not %0d", m.open_flows(), 64 * WAYS));
    foreach (all[i])
      send(all[i].seg(30 + i % 50), 1);
    wait_tx();
    #(200.0);
    check_counters_exact("every way open");
    if (m.cnt[C_EVICTIONS] != evictions_before || m.cnt[C_APPENDED] - appended_before != 64 * WAYS)
      fail($sformatf("every way open: %0d evictions and %0d appends, expected none and %0d",
                     m.cnt[C_EVICTIONS] - evictions_before, m.cnt[C_APPENDED] - appended_before, 64 * WAYS));
    note($sformatf("every way open: %0d flows open and appended to", m.open_flows()));
    foreach (all[i])
      send(all[i].pure_ack(), 4);
    drain("every way open");
    if (m.open_flows() != 0)
      fail($sformatf("every way open: %0d flows left open", m.open_flows()));
    check_counters_exact("every way closed");
  endtask

  task automatic test_flows();
    rsc_flow a;
    rsc_flow two[3];
    rsc_flow rr[WAYS + 1];
    rsc_flow ev[$];
    int victims_before[WAYS];
    longint evictions_before;
    rsc_flow lru_a[$];
    rsc_flow lru_b[$];
    rsc_flow f;
    rsc_flow w;
    rsc_flow t;
    rsc_frame skip;
    int v;
    start_bench(0);
    reg_write(12'h004, 1);

    note("phase: isolated open and append");
    a = new_flow(fid(12'h010, 1), 0, 0, 1);
    send_isolated(a.seg(100));
    send_isolated(a.seg(200));

    note("phase: back-to-back two-beat segments");
    two[0] = new_flow(fid(12'h011, 2), 0, 0, 0);
    two[1] = new_flow(fid(12'h012, 3), 0, 1, 0);
    two[2] = new_flow(fid(12'h013, 4), 0, 2, 0);
    for (int k = 0; k < 24; k++)
      send(two[0].seg(10), 0);
    for (int k = 0; k < 30; k++)
      send(two[k % 3].seg(10 - 4 * (k % 3)), 0);
    wait_tx();
    #(200.0);
    check_counters_exact("two-beat segments");
    bypass_ways();

    note($sformatf("phase: %0d flows round robin in one set of %0d ways, then the victim steered to each way",
                   WAYS + 1, WAYS));
    victims_before = m.victims;
    evictions_before = m.cnt[C_EVICTIONS];
    foreach (rr[i])
      rr[i] = new_flow(fid(12'h020 + i, 7), 0, 0, i % 2);
    for (int r = 0; r < 12; r++) begin
      foreach (rr[i])
        send(rr[i].seg(i % 2 ? 20 : 10), 1);
    end
    wait_tx();
    steer_victims(rr, 7);
    #(200.0);
    check_counters_exact("round robin");
    begin
      string counts = "";
      for (int w = 0; w < WAYS; w++) begin
        int n = m.victims[w] - victims_before[w];
        counts = {counts, $sformatf(" %0d", n)};
        if (n == 0)
          fail($sformatf("round robin: way %0d of set 7 was never the pseudo-LRU victim", w));
      end
      note($sformatf("round robin: victims per way%s, %0d evictions from a full set of %0d", counts,
                     m.cnt[C_EVICTIONS] - evictions_before, WAYS));
      if (m.cnt[C_EVICTIONS] - evictions_before < 2 * WAYS)
        fail($sformatf("round robin: only %0d evictions", m.cnt[C_EVICTIONS] - evictions_before));
    end

    note("phase: evicted flow returns two cycles later");
    for (int i = 0; i <= WAYS; i++) begin
      rsc_flow x = new_flow(fid(12'h028 + i, 9), 0, 0, 0);
      ev.push_back(x);
    end
    for (int i = 0; i < WAYS; i++)
      send(ev[i].seg(10), 1);
    wait_tx();
    v = victim_of(ev, 9);
    send(ev[WAYS].seg(10), 8);
    send(ev[v].seg(10), 0);
    foreach (ev[i])
      send(ev[i].seg(10), 4);
    wait_tx();

    note("phase: close and segment of one flow in adjacent lookups");
    f = new_flow(fid(12'h030, 11), 0, 0, 0);
    for (int k = 0; k < 3; k++)
      send(f.seg(10), 0);
    skip = f.seg(10);
    send(f.seg(10), 4);
    send(f.seg(10), 0);
    send(f.seg(10, 8'h11), 4);
    send(f.seg(10), 0);
    send(f.seg(10), 4);
    send(f.seg(10, 8'h18), 2);
    send(f.seg(10), 2);

    note("phase: sequence and TSval wrap");
    w = new_flow(fid(12'h031, 12), 1, 1, 1);
    w.seq = 32'hFFFF_F800;
    w.tsval = 32'hFFFF_FFFE;
    for (int k = 0; k < 5; k++)
      send(w.seg(1000), 2);

    // Neither a dropped frame nor a pass that misses may move the pseudo-LRU
    // bits, so the next miss still evicts the victim of the last opens
    note("phase: pseudo-LRU after a dropped segment and a missing pass in full sets");
    for (int i = 0; i < WAYS; i++) begin
      rsc_flow x = new_flow(fid(12'h034 + i, 14), 0, 0, 0);
      rsc_flow y = new_flow(fid(12'h038 + i, 15), i % 2, 1, 1);
      lru_a.push_back(x);
      lru_b.push_back(y);
    end
    for (int i = 0; i < WAYS; i++) begin
      send(lru_a[i].seg(20), 2);
      send(lru_b[i].seg(20), 2);
    end
    wait_tx();
    v = victim_of(lru_a, 14);
    send(truncated(tcp_frame(lru_a[v].spec(60, 8'h10)), 80), 2);
    send(raw_frame(fid(12'h03C, 15), 90), 2);
    lru_a.push_back(new_flow(fid(12'h03D, 14), 0, 0, 0));
    lru_b.push_back(new_flow(fid(12'h03E, 15), 0, 0, 1));
    send(lru_a[WAYS].seg(20), 2);
    send(lru_b[WAYS].seg(20), 2);
    for (int i = 0; i <= WAYS; i++) begin
      send(lru_a[i].seg(30), 2);
      send(lru_b[i].seg(30), 2);
    end
    drain("flows");
    resync("flows");
    check_counters_exact("flows");
    every_way_open();

    note("phase: timeout close, return of the flow, and a lookup racing the flush");
    reg_write(12'h00C, 1);
    reg_write(12'h004, 3);
    t = new_flow(fid(12'h040, 20), 0, 0, 1);
    watch_flow = t.id;
    begin
      real tc;
      real expiry;
      real offset;
      int seg_first = 0;
      int flush_first = 0;
      rsc_frame s;
      rsc_record old;
      send(t.seg(100), 40);
      last_timeout_cpl[t.id] = 0.0;
      wait_tx();
      while (last_timeout_cpl[t.id] == 0.0 && $realtime < 20000.0)
        #(1.0);
      if (last_timeout_cpl[t.id] == 0.0)
        fail("flow never timed out");
      tc = last_timeout_cpl[t.id];
      send(t.seg(100), 0);
      while (last_timeout_cpl[t.id] == tc && $realtime < tc + 20000.0)
        #(1.0);
      expiry = last_timeout_cpl[t.id] - tc;
      note($sformatf("flow returning after its timeout close expires again %0.1f ns later", expiry));
      for (int trial = 0; trial < 12; trial++) begin
        offset = 26.0 - 3.0 * trial;
        tc = last_timeout_cpl[t.id];
        send(t.seg(100), 0);
        wait_tx();
        old = m.last_rec;
        s = t.seg(50);
        s.defer = 1;
        while ($realtime < tc + expiry - (offset + 4.0) * core_period)
          @(posedge core_clk);
        send(s, 0);
        wait_tx();
        note($sformatf("racing segment captured at %0.3f ns", s.t_capture));
        #(200.0 * core_period);
        if (old != null && old.closed)
          flush_first++;
        else
          seg_first++;
        note($sformatf("timeout race trial %0d, segment %0.0f cycles ahead of the expected completion: %s", trial,
                       offset, old != null && old.closed ? "flush first" : "segment first"));
        model_frame(s, 0, 0);
        while (last_timeout_cpl[t.id] < s.t_capture + 300.0 * core_period && $realtime < tc + 20000.0)
          #(1.0);
      end
      note($sformatf("timeout race: segment first in %0d trials, flush first in %0d", seg_first, flush_first));
      if (seg_first == 0 || flush_first == 0)
        note("timeout race did not produce both orders");
    end
    drain("timeouts");
    flush_flows("end");
    check_counters_exact("flows end");
  endtask

  // 64 KB buffers that start at a 4 KB page other than 0 of their region, so that the
  // packer's page sum carries into bit 16 part-way through the buffer
  task automatic page_crossing();
    rsc_flow pg[4];
    int appends_before = page_appends;
    int carries_before = page_carries;
    note("phase: 4 KB-aligned 64 KB buffers, appends across the carry into address bit 16");
    page_mode = 1;

    // Use up the 64 KB-aligned buffers that the block holds already
    while (page_of(ep_base[m.epoch] + m.next_slot) == 0 && m.next_slot < 64) begin
      send(raw_frame(fid(12'h0D8, 0), 64), 2);
      wait_tx();
    end
    foreach (pg[i])
      pg[i] = new_flow(fid(12'h0D0 + i, 24 + i), i / 2, i % 3, i % 2);
    for (int k = 0; k < 13; k++) begin
      foreach (pg[i])
        send(pg[i].seg(1448 - 7 * i + 3 * k), 0);
    end
    send(raw_frame(fid(12'h0D9, 28), 9000), 0);
    send(pg[0].seg(8000), 0);
    flush_flows("4 KB pages");
    page_mode = 0;
    note($sformatf("4 KB pages: %0d appends across the carry, %0d host writes above the start's 64 KB line",
                   page_appends - appends_before, page_carries - carries_before));
    if (page_appends - appends_before < 4 || page_carries == carries_before)
      fail("4 KB pages: no append crossed into the next 64 KB line of its buffer");
  endtask

  task automatic test_closes();
    rsc_flow big[4];
    rsc_flow lay[12];
    rsc_flow pad[3];
    rsc_flow ev[$];
    rsc_flow full[4];
    rsc_flow ecn_flows[6];
    int sizes[11] = '{1, 7, 31, 32, 33, 100, 1000, 1448, 5, 64, 17};
    int ecn_steps[18] = '{0, 0, 1, 1, 3, 3, 2, 2, 0, 0, 2, 2, 3, 3, 1, 1, 0, 0};
    int v;
    start_bench(0);
    reg_write(12'h004, 1);

    note("phase: isolated open");
    pad[0] = new_flow(fid(12'h070, 50), 0, 0, 0);
    send_isolated(pad[0].seg(1));

    note("phase: padded 60-byte segments");
    pad[1] = new_flow(fid(12'h071, 51), 0, 1, 0);
    pad[2] = new_flow(fid(12'h072, 52), 0, 0, 1);
    for (int k = 0; k < 6; k++) begin
      send(pad[0].seg(1 + k % 6), 3);
      send(pad[1].seg(1 + k % 2), 3);
      send(pad[2].seg(1), 3);
    end

    note("phase: layouts with unequal segments and each close cause");
    for (int i = 0; i < 12; i++)
      lay[i] = new_flow(fid(12'h060 + i, 40 + i), i / 6, (i / 2) % 3, i % 2);
    for (int j = 0; j < 4; j++) begin
      foreach (lay[i])
        send(lay[i].seg(sizes[(i + 3 * j) % 11]), 3);
    end
    foreach (lay[i]) begin
      case (i % 6)
        0: begin
          lay[i].seq += 100;
          send(lay[i].seg(50), 3);
        end
        1:
          send(lay[i].seg(30, 8'h11), 3);
        2: begin
          lay[i].ecn = 3;
          send(lay[i].seg(40), 3);
          lay[i].ecn = 2;
        end
        3: begin
          lay[i].vlan = (lay[i].vlan + 1) % 3;
          send(lay[i].seg(40), 3);
        end
        4: begin
          if (lay[i].ts) begin
            lay[i].tsval -= 100;
            send(lay[i].seg(40), 3);
          end else begin
            lay[i].ts = 1;
            send(lay[i].seg(40), 3);
          end
        end
        default:
          send(lay[i].pure_ack(), 3);
      endcase
    end
    for (int j = 0; j < 2; j++) begin
      foreach (lay[i])
        send(lay[i].seg(sizes[(i + j) % 11] + 3), 3);
    end

    // Step each ECN bit up and down in turn, so that every change closes the buffer
    note("phase: ECN changes in mid-flow, IPv4 with 0, 1 and 2 VLAN tags and IPv6");
    foreach (ecn_flows[i]) begin
      ecn_flows[i] = new_flow(fid(12'h0A0 + i, 20 + i), i / 3, i % 3, i % 2);
      ecn_flows[i].ecn = 0;
    end
    foreach (ecn_steps[j]) begin
      foreach (ecn_flows[i]) begin
        ecn_flows[i].ecn = ecn_steps[j];
        send(ecn_flows[i].seg(40 + 9 * i + j), 2);
      end
    end

    note("phase: evictions of coalesced buffers");
    for (int i = 0; i < WAYS + 2; i++) begin
      rsc_flow x = new_flow(fid(12'h080 + i, 55), i % 2, i % 3, i / 3);
      ev.push_back(x);
    end
    for (int i = 0; i < WAYS; i++) begin
      send(ev[i].seg(300), 3);
      send(ev[i].seg(301), 3);
    end
    wait_tx();
    send(ev[WAYS].seg(200), 3);
    send(ev[WAYS + 1].seg(200), 3);
    foreach (ev[i])
      send(ev[i].seg(100), 3);

    note("phase: 64 KB limits (IP length 65,535 and 65,536, buffer end)");
    big[0] = new_flow(fid(12'h050, 30), 0, 0, 1);
    big[1] = new_flow(fid(12'h051, 31), 0, 0, 1);
    big[2] = new_flow(fid(12'h052, 32), 1, 0, 1);
    big[3] = new_flow(fid(12'h053, 33), 1, 0, 1);
    for (int k = 0; k < 8; k++) begin
      foreach (big[i])
        send(big[i].seg(8000), 0);
    end
    send(big[0].seg(1470), 0);
    send(big[1].seg(1400), 0);
    send(big[2].seg(1450), 0);
    send(big[3].seg(1400), 0);
    send(big[0].seg(13), 3);
    send(big[1].seg(84), 3);
    send(big[2].seg(53), 3);
    send(big[3].seg(104), 3);
    foreach (big[i])
      send(big[i].seg(20), 3);

    // Close each flow right behind its own long segment, so that the close
    // meets that segment's last writes
    note("phase: closes right behind the flow's own long segment");
    for (int k = 0; k < 16; k++) begin
      rsc_flow cf = new_flow(fid(12'h0C0 + k, 40 + k % 8), k % 2, k % 3, k % 4 != 0);
      send(cf.seg(300 + 97 * k), 3);
      send(cf.seg(200 + 131 * k), 0);
      case (k % 4)
        0: begin
          cf.seq += 50;
          send(cf.seg(20), 0);
        end
        1:
          send(cf.pure_ack(), 0);
        2:
          send(cf.seg(20, 8'h11), 0);
        default: begin
          cf.ecn = 3;
          send(cf.seg(20), 0);
          cf.ecn = 2;
        end
      endcase
    end
    drain("closes");
    resync("closes");
    check_counters_exact("closes");

    // Let the write FIFO run empty behind a timeout rewrite, then send a pass.
    // Its entries arrive one per core cycle, so most of its first two host
    // writes must leave in consecutive dma cycles.
    note("phase: back-to-back host writes after a timeout rewrite");
    reg_write(12'h00C, 1);
    reg_write(12'h004, 3);
    begin
      int close_trials = 8;
      int back_to_back = 0;
      for (int k = 0; k < close_trials; k++) begin
        rsc_flow tf = new_flow(fid(12'h0B0 + k, 56 + k % 4), k % 2, k % 3, 1);
        rsc_frame pf = raw_frame(fid(12'h0B8 + k, 60 + k % 4), 320);
        real t_end;
        int idx;
        send(tf.seg(100), 2);
        send(tf.seg(100), 2);
        wait_tx();
        last_timeout_cpl[tf.id] = 0.0;
        t_end = $realtime + 3000.0;
        while (last_timeout_cpl[tf.id] == 0.0 && $realtime < t_end)
          #(5.0);
        if (last_timeout_cpl[tf.id] == 0.0)
          fail($sformatf("flow %06h never timed out", tf.id));
        #(40.0 + 1.0667 * k);
        send(pf, 0);
        wait_tx();
        #(60.0);
        idx = index_of(m.last_rec);
        if (idx < 0 || !hb.exists(idx) || hb[idx].t_second_write < 0.0) begin
          fail($sformatf("trial %0d: no host writes seen for the pass frame", k));
        end else begin
          real gap = hb[idx].t_second_write - hb[idx].t_first_write;
          note($sformatf("trial %0d: first two host writes %0.3f ns apart", k, gap));
          if (gap < 1.5 * DMA_PERIOD)
            back_to_back++;
        end
      end
      if (2 * back_to_back < close_trials)
        fail($sformatf("host writes back to back in only %0d of %0d frames after a timeout rewrite", back_to_back,
                       close_trials));
    end
    reg_write(12'h004, 1);
    reg_write(12'h00C, 16'h80);

    note("phase: buffer-full closes at 4 KB");
    reg_write(12'h008, 12);
    full[0] = new_flow(fid(12'h090, 60), 0, 0, 0);
    full[1] = new_flow(fid(12'h091, 61), 0, 1, 1);
    full[2] = new_flow(fid(12'h092, 62), 1, 2, 0);
    full[3] = new_flow(fid(12'h093, 63), 1, 0, 1);
    foreach (full[i]) begin
      send(full[i].seg(1400), 3);
      send(full[i].seg(1400), 3);
      send(full[i].seg(4096 - full[i].header() - 2800), 3);
      send(full[i].seg(100 + i), 3);
      send(full[i].seg(3000), 3);
      send(full[i].seg(1200), 3);
    end
    resync("4 KB");
    reg_write(12'h008, 16);
    page_crossing();
    check_counters_exact("closes end");
  endtask

  // Set each reserved bit and NS of TCP byte 12 in a segment that would otherwise be
  // appended: it must pass and close the flow as ineligible
  task automatic reserved_bits();
    int bits[4] = '{8'h08, 8'h04, 8'h02, 8'h01};
    int refused = 0;
    note("phase: TCP reserved bits and NS, each set in a segment that would be appended");
    foreach (bits[b]) begin
      rsc_flow rf = new_flow(fid(12'h138 + b, 48 + b), b % 2, b % 3, b < 2);
      rsc_frame y;
      rsc_info_t yi;
      int w;
      bit append_ok = 0;
      send(rf.seg(200), 2);
      send(rf.seg(200), 2);
      wait_tx();
      y = rf.seg(150);
      yi = parse(y, m.coalesce, m.buf_size());
      w = way_of(rf);
      if (w >= 0)
        append_ok = rec_refusal(m.way_rec[y.flow_id & 63][w], yi, m.buf_size()) < 0;
      if (!append_ok)
        fail($sformatf("reserved bits: segment of flow %06h would not be appended without bit %02h", rf.id,
                       bits[b]));
      y.data[y.l4 + 12] = y.data[y.l4 + 12] | 8'(bits[b]);
      send(y, 2);
      wait_tx();
      if (m.last_action == A_PASS && m.last_close_count == 1)
        refused++;
      else
        fail($sformatf("reserved bits: model did not pass segment %0d with bit %02h and close its flow", y.uid,
                       bits[b]));

      // The flow opens again, and a miss with the bit set passes alone
      send(rf.seg(120), 2);
      send(rf.seg(120), 2);
      y = tcp_frame(tcp_spec(fid(12'h13C + b, 48 + b), b % 2, b % 3, b >= 2, 9000, 80));
      y.data[y.l4 + 12] = y.data[y.l4 + 12] | 8'(bits[b]);
      send(y, 2);
    end
    wait_tx();
    note($sformatf("reserved bits: %0d of 4 segments passed and closed their flow", refused));
    drain("reserved bits");
    check_counters_exact("reserved bits");
  endtask

  task automatic test_pass();
    rsc_flow p;
    rsc_flow q;
    rsc_flow kf;
    rsc_flow j;
    rsc_frame x;
    tcp_spec_t s;
    int flag_set[9] = '{8'h02, 8'h12, 8'h11, 8'h14, 8'h30, 8'h50, 8'h90, 8'h00, 8'h08};
    start_bench(0);
    reg_write(12'h004, 1);

    note("phase: isolated pass-through");
    send_isolated(raw_frame(fid(12'h100, 0), 100));

    note("phase: frames outside the coalescing rules");
    send(raw_frame(fid(12'h101, 1), 200), 0);
    x = tcp_frame(tcp_spec(fid(12'h102, 2), 0, 0, 1, 1000, 100));
    x.data[x.l3 + 9] = 17;
    refresh_ip4_checksum(x);
    send(x, 0);
    send(tcp_frame(tcp_spec(fid(12'h103, 3), 0, 0, 0, 1000, 0)), 0);
    foreach (flag_set[i]) begin
      s = tcp_spec(fid(12'h104 + i, 4 + i), i % 2, i % 3, i % 2, 2000, 40);
      s.flags = flag_set[i];
      send(tcp_frame(s), 0);
    end
    x = tcp_frame(tcp_spec(fid(12'h110, 16), 0, 0, 0, 3000, 60));
    x.data[x.l3] = 8'h46;
    x.l4 = x.l3 + 24;
    send(x, 0);
    x = tcp_frame(tcp_spec(fid(12'h111, 17), 0, 1, 0, 3000, 60));
    x.data[x.l3 + 6] = 8'h20;
    refresh_ip4_checksum(x);
    send(x, 0);
    x = tcp_frame(tcp_spec(fid(12'h112, 18), 0, 0, 1, 3000, 60));
    x.data[x.l3 + 7] = 8'h08;
    refresh_ip4_checksum(x);
    send(x, 0);
    x = tcp_frame(tcp_spec(fid(12'h113, 19), 1, 0, 0, 3000, 60));
    x.data[x.l3 + 6] = 0;
    send(x, 0);
    x = tcp_frame(tcp_spec(fid(12'h114, 20), 0, 2, 1, 3000, 60));
    x.l4 = x.l4 + 1;
    send(x, 0);
    x = tcp_frame(tcp_spec(fid(12'h115, 21), 0, 2, 0, 3000, 60));
    x.l3 = 26;
    x.l4 = 46;
    send(x, 0);
    x = tcp_frame(tcp_spec(fid(12'h116, 22), 0, 0, 0, 3000, 60));
    x.data[x.l3] = 8'h65;
    send(x, 0);
    x = tcp_frame(tcp_spec(fid(12'h117, 23), 1, 1, 1, 3000, 60));
    x.data[x.l4 + 12] = 8'h60;
    send(x, 0);
    x = tcp_frame(tcp_spec(fid(12'h118, 24), 0, 0, 1, 3000, 60));
    x.data[x.l4 + 22] = 8'h05;
    send(x, 0);
    x = tcp_frame(tcp_spec(fid(12'h119, 25), 0, 1, 1, 3000, 60));
    x.data[x.l4 + 12] = 8'h70;
    send(x, 0);
    x = tcp_frame(tcp_spec(fid(12'h11A, 26), 1, 0, 1, 3000, 60));
    x.data[x.l3 - 1] = 8'h00;
    send(x, 0);
    for (int i = 0; i < 8; i++)
      send(raw_frame(fid(12'h120 + i, 27 + i), 33 + 67 * i), i % 2);

    note("phase: ineligible segment in mid-flow");
    p = new_flow(fid(12'h130, 40), 0, 0, 1);
    for (int k = 0; k < 3; k++)
      send(p.seg(500), 0);
    send(p.seg(300, 8'h19), 0);
    for (int k = 0; k < 3; k++)
      send(p.seg(400), 0);

    note("phase: CE-marked segment in mid-flow");
    q = new_flow(fid(12'h131, 41), 1, 0, 0);
    for (int k = 0; k < 3; k++)
      send(q.seg(700), 0);
    q.ecn = 3;
    send(q.seg(700), 0);
    q.ecn = 2;
    for (int k = 0; k < 3; k++)
      send(q.seg(700), 0);
    reserved_bits();
    resync("pass, mid-flow closes");

    note("phase: coalescing switched off with a flow open");
    kf = new_flow(fid(12'h132, 42), 0, 1, 1);
    send(kf.seg(100), 0);
    send(kf.seg(100), 0);
    wait_tx();
    #(100.0);
    reg_write(12'h004, 0);
    send(kf.seg(100), 0);
    send(tcp_frame(tcp_spec(fid(12'h133, 43), 0, 0, 1, 5000, 100)), 0);
    send(tcp_frame(tcp_spec(fid(12'h133, 43), 0, 0, 1, 5100, 100)), 0);
    wait_tx();
    #(100.0);
    reg_write(12'h004, 1);
    resync("pass");

    note("phase: jumbo frames against a 4 KB buffer");
    reg_write(12'h008, 12);
    j = new_flow(fid(12'h134, 44), 0, 0, 1);
    send(j.seg(1000), 0);
    send(j.seg(1000), 0);
    send(j.seg(9000 - j.header()), 0);
    send(raw_frame(fid(12'h135, 45), 4096), 0);
    send(raw_frame(fid(12'h136, 46), 4097), 0);
    send(raw_frame(fid(12'h137, 47), 9018), 0);
    send(j.seg(1000), 0);
    flush_flows("jumbo");
    reg_write(12'h008, 16);
    check_counters_exact("pass end");
  endtask

  task automatic test_errors();
    rsc_flow g;
    rsc_flow h;
    rsc_flow i_flow;
    rsc_flow k_flow;
    rsc_flow good_flow;
    rsc_flow y[$];
    rsc_frame x;
    rsc_frame good;
    tcp_spec_t s;
    int v;
    start_bench(0);
    reg_write(12'h004, 1);

    note("phase: isolated open");
    g = new_flow(fid(12'h140, 1), 0, 0, 1);
    send_isolated(g.seg(300));
    send(g.seg(300), 0);

    note("phase: runts");
    send(raw_frame(fid(12'h141, 2), 20), 1);
    send(raw_frame(fid(12'h142, 3), 32), 1);
    send(truncated(tcp_frame(tcp_spec(fid(12'h143, 4), 0, 0, 0, 100, 50)), 30), 0);
    send(raw_frame(fid(12'h144, 5), 33), 0);

    note("phase: truncated frames");
    x = tcp_frame(tcp_spec(fid(12'h145, 6), 0, 0, 0, 100, 10));
    x.data[x.l3 + 3] = x.data[x.l3 + 3] + 8'd20;
    refresh_ip4_checksum(x);
    send(x, 0);
    send(truncated(tcp_frame(tcp_spec(fid(12'h146, 7), 1, 0, 1, 100, 200)), 90), 0);
    s = g.spec(200, 8'h10);
    send(truncated(tcp_frame(s), 150), 0);
    send(g.seg(200), 0);
    s = g.spec(200, 8'h10);
    s.seq += 7;
    send(truncated(tcp_frame(s), 140), 0);
    send(g.seg(200), 0);
    send(g.seg(200), 0);
    h = new_flow(fid(12'h147, 8), 1, 1, 0);
    send(h.seg(400), 0);
    send(h.seg(400), 0);
    send(truncated(h.seg(300, 8'h12), 200), 0);
    send(raw_frame(fid(12'h148, 9), 150), 0);
    send(h.seg(400), 0);

    note("phase: rx_tkeep holes");
    x = raw_frame(fid(12'h149, 10), 180);
    x.hole_beat = 1;
    x.hole_lane = 7;
    send(x, 0);
    i_flow = new_flow(fid(12'h14A, 11), 0, 2, 0);
    send(i_flow.seg(500), 0);
    s = i_flow.spec(150, 8'h10);
    x = tcp_frame(s);
    x.hole_beat = x.beats() - 1;
    x.hole_lane = 2;
    send(x, 0);
    send(i_flow.seg(150), 0);
    x = tcp_frame(tcp_spec(fid(12'h14B, 12), 0, 0, 1, 100, 200));
    x.hole_beat = 0;
    x.hole_lane = 31;
    send(x, 0);

    note("phase: rx_tvalid gaps inside frames");
    k_flow = new_flow(fid(12'h14C, 13), 1, 0, 1);
    send(k_flow.seg(600), 0);
    s = k_flow.spec(200, 8'h10);
    x = tcp_frame(s);
    x.gap_after = 4;
    x.gap_len = 2;
    send(x, 0);
    send(k_flow.seg(200), 0);
    x = raw_frame(fid(12'h14D, 14), 90);
    x.gap_after = 0;
    send(x, 0);
    send(k_flow.seg(200), 1);

    note("phase: bad frame that evicts a flow");
    for (int i = 0; i <= WAYS; i++) begin
      rsc_flow n = new_flow(fid(12'h150 + i, 62), i % 2, 0, 1);
      y.push_back(n);
    end
    for (int i = 0; i < WAYS; i++) begin
      send(y[i].seg(100), 0);
      send(y[i].seg(100), 0);
    end
    wait_tx();
    v = victim_of(y, 62);
    send(truncated(y[WAYS].seg(300), 200), 0);
    send(y[v].seg(100), 0);
    send(y[v].seg(100), 0);
    drain("errors");
    check_counters_exact("errors");

    // Each failed pass must give back its write and completion reservations
    note("phase: 70 pass frames of 5 to 7 beats that fail integrity, then good traffic");
    for (int k = 0; k < 70; k++) begin
      int unsigned id = fid(12'h160 + k, k);
      case (k % 4)
        0: begin
          s = tcp_spec(id, k % 2, k % 3, 1, 7000 + k, 200);
          s.flags = 8'h12;
          send(truncated(tcp_frame(s), 150), 1);
        end
        1: begin
          x = raw_frame(id, 150);
          x.hole_beat = 4;
          x.hole_lane = 2;
          send(x, 1);
        end
        2: begin
          x = raw_frame(id, 200);
          x.hole_beat = 3;
          x.hole_lane = 17;
          send(x, 1);
        end
        default: begin
          x = raw_frame(id, 200);
          x.gap_after = 4;
          send(x, 1);
        end
      endcase
    end
    good_flow = new_flow(fid(12'h1B0, 33), 0, 1, 1);
    for (int k = 0; k < 12; k++) begin
      send(raw_frame(fid(12'h1B1 + k, 3 * k), 96 + 40 * k), 1);
      if (k % 2 == 0)
        send(good_flow.seg(120 + k), 1);
    end
    send(good_flow.pure_ack(), 1);
    drain("failed passes");
    check_counters_exact("failed passes");
    flush_flows("errors");
    check_counters_exact("errors end");
  endtask

  // Toggle cpl_ready while 2-beat pass frames arrive back to back
  task automatic cpl_stalls(int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(posedge dma_clk);
      #(DRIVE);
      cpl_ready = (k % 56) >= 14;
    end
    @(posedge dma_clk);
    #(DRIVE);
    cpl_ready = 1;
  endtask

  // Send a frame whose acceptance is learnt from DROP_NOROOM, and model it only if it was taken
  task automatic send_counted(rsc_frame f, output bit taken);
    int unsigned v;
    f.defer = 1;
    send(f, 2);
    wait_tx();
    #(60.0);
    reg_read(12'h11C, v);
    taken = v == m.cnt[C_DROP_NOROOM];
    if (taken) begin
      model_frame(f, 0, 0);
    end else begin
      m.cnt[C_RX]++;
      m.cnt[C_DROP_NOROOM]++;
      if (v != m.cnt[C_DROP_NOROOM])
        fail($sformatf("DROP_NOROOM reads %0d, model %0d", v, m.cnt[C_DROP_NOROOM]));
    end
  endtask

  // Fill the completion FIFO with passes while cpl_ready is low. Once a pass has
  // been dropped for room, a close needs the same missing entry and must be
  // dropped, while an open or an append needs none and must be taken.
  task automatic completion_room();
    rsc_flow ca = new_flow(fid(12'h3A0, 20), 0, 0, 1);
    rsc_flow cb = new_flow(fid(12'h3A1, 21), 1, 1, 0);
    rsc_frame f;
    bit taken = 1;
    int accepted = 0;
    note("phase: completion room used up with cpl_ready low");
    send(ca.seg(100), 2);
    wait_tx();
    #(200.0);
    @(posedge dma_clk);
    #(DRIVE);
    cpl_ready = 0;
    #(50.0);
    for (int k = 0; k < 40 && taken; k++) begin
      send_counted(raw_frame(fid(12'h3A8 + k, k), 64), taken);
      if (taken)
        accepted++;
    end
    note($sformatf("completion room: %0d passes taken before the first drop", accepted));
    if (taken)
      fail("completion room: no pass dropped with cpl_ready low");
    if (accepted < 16)
      fail($sformatf("completion room: only %0d passes taken, the completion FIFO has 16 entries", accepted));

    // Out-of-order segment: it closes the open buffer of ca
    ca.seq += 1000;
    f = ca.seg(100);
    ca.seq -= 1100;
    send_counted(f, taken);
    if (taken)
      fail("completion room: a close was taken after a pass had been dropped for completion room");

    // Open and append without a close
    send_counted(cb.seg(100), taken);
    if (!taken)
      fail("completion room: an open that closes nothing was dropped");
    send_counted(ca.seg(100), taken);
    if (!taken)
      fail("completion room: an append was dropped");
    @(posedge dma_clk);
    #(DRIVE);
    cpl_ready = 1;
    flush_flows("completion room");
    check_counters_exact("completion room");
  endtask

  // Host ready levels, one value per dma_clk cycle
  bit pattern_run = 0;
  string pattern_name[4] = '{"high", "1,0,1,0", "0,1,1,0", "random"};

  function automatic bit pattern_level(int pattern, int k);
    case (pattern)
      1: return k % 2 == 0;
      2: return k % 4 == 1 || k % 4 == 2;
      3: return rng.next() % 2 == 1;
      default: return 1;
    endcase
  endfunction

  task automatic ready_patterns(int wr_pattern, int cpl_pattern);
    int k = 0;
    while (pattern_run) begin
      @(posedge dma_clk);
      #(DRIVE);
      wr_ready = pattern_level(wr_pattern, k);
      cpl_ready = pattern_level(cpl_pattern, k);
      k++;
    end
    @(posedge dma_clk);
    #(DRIVE);
    wr_ready = 1;
    cpl_ready = 1;
  endtask

  // Bursts of back-to-back frames at line rate, each followed by a pause in
  // which the host side catches up at half rate. Flows 5 to 7 share the set of
  // flow 0, so that some opens evict.
  task automatic line_rate_bursts(int unsigned tag_base, int bursts);
    rsc_flow fl[8];
    int n = 0;
    for (int i = 0; i < 8; i++) begin
      int set_index = i < 5 ? (tag_base + 13 * i) % 64 : tag_base % 64;
      fl[i] = new_flow(fid(tag_base + i, set_index), i % 2, i % 3, i != 3);
    end
    for (int b = 0; b < bursts; b++) begin
      for (int k = 0; k < 9; k++) begin
        rsc_flow x = fl[(3 * b + k) % 8];
        case (n % 13)
          2, 9:
            send(raw_frame(fid(tag_base + 16 + n, n % 64), 64 + 29 * (n % 7)), 0);
          5:
            send(x.pure_ack(), 0);
          11: begin
            x.seq += 7;
            send(x.seg(30 + n % 50), 0);
          end
          12:
            send(x.seg_len(b % 3 == 0 ? 1514 : 600), 0);
          default:
            send(x.seg(1 + (37 * n) % 160), 0);
        endcase
        n++;
      end

      // Two-beat passes back to back, one completion every two cycles
      if (b % 2 == 1) begin
        for (int k = 0; k < 6; k++)
          send(raw_frame(fid(tag_base + 40 + n + k, (n + k) % 64), 64), 0);
        n += 6;
      end
      wait_tx();
      #(90.0);
    end

    // Close every flow with a pure ACK, spaced so that the closes never
    // outrun the write FIFO input
    foreach (fl[i])
      send(fl[i].pure_ack(), 4);
  endtask

  // Drop and raise wr_ready and cpl_ready in consecutive dma_clk cycles while
  // frames arrive at line rate
  task automatic ready_toggling();
    int wr_patterns[7] = '{1, 2, 3, 0, 0, 0, 3};
    int cpl_patterns[7] = '{0, 0, 0, 1, 2, 3, 3};
    int wr0;
    int cpl0;
    bit saved_fw = fw_enable;

    // The first-write bound assumes a host that takes every write
    fw_enable = 0;
    order_check = 1;
    foreach (wr_patterns[p]) begin
      string where = $sformatf("wr_ready %s, cpl_ready %s", pattern_name[wr_patterns[p]],
                               pattern_name[cpl_patterns[p]]);
      note($sformatf("phase: %s under bursts at line rate", where));
      wr0 = wr_total;
      cpl0 = cpl_total;
      pattern_run = 1;
      fork
        ready_patterns(wr_patterns[p], cpl_patterns[p]);
      join_none
      line_rate_bursts(12'h5C0 + 16 * p, 6);
      drain(where);
      pattern_run = 0;
      #(10.0);
      if (m.open_flows() != 0)
        fail($sformatf("%s: %0d flows left open", where, m.open_flows()));
      note($sformatf("%s: %0d host writes, %0d completions", where, wr_total - wr0, cpl_total - cpl0));
    end
    order_check = 0;
    fw_enable = saved_fw;
    check_counters_exact("ready toggling");
  endtask

  // Evict a single-segment buffer while wr_ready is low. Its marker-only close
  // rides on the first write of the opening frame, so the completion must wait
  // until that write is accepted.
  task automatic eviction_under_stall();
    note("phase: evictions of single-segment buffers with wr_ready low");
    for (int trial = 0; trial < 6; trial++) begin
      rsc_flow ev[$];
      rsc_record victim;
      int set_index = 20 + 7 * trial;
      int idx;
      for (int i = 0; i <= WAYS; i++)
        ev.push_back(new_flow(fid(12'h3C0 + 8 * trial + i, set_index), (i + trial) % 2, (i + trial) % 3, i != 1));
      for (int i = 0; i < WAYS; i++)
        send(ev[i].seg(20 + 30 * i + trial), 1);
      wait_tx();
      #(100.0);
      victim = m.way_rec[set_index][m.victim(set_index)];
      idx = victim == null ? -1 : index_of(victim);
      if (idx < 0 || !hb.exists(idx) || victim.segs != 1) begin
        fail($sformatf("trial %0d: no single-segment victim in set %0d", trial, set_index));
        continue;
      end
      @(posedge dma_clk);
      #(DRIVE);
      wr_ready = 0;
      send(ev[WAYS].seg(40 + 50 * trial), 0);
      wait_tx();
      #(80.0);
      if (hb[idx].completed)
        fail($sformatf("trial %0d: completion of evicted buffer %0d before the write it rides on was accepted",
                       trial, idx));
      @(posedge dma_clk);
      #(DRIVE);
      wr_ready = 1;
      foreach (ev[i])
        send(ev[i].pure_ack(), 1);
      drain($sformatf("eviction trial %0d", trial));
    end
    check_counters_exact("evictions with wr_ready low");
  endtask

  // Flows of the replaced-close runs, and the buffers expected to carry the error flag
  rsc_flow flow_by_id[int unsigned];
  int lost_buffers = 0;

  // Fill sets with flows that each hold a buffer of two segments
  task automatic fill_sets(int first_set, int sets, int unsigned tag_base);
    for (int s = 0; s < sets; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        rsc_flow x = new_flow(fid(tag_base + 8 * s + w, first_set + s), (s + w) % 2, (s + w) % 3, w != 1);
        flow_by_id[x.id] = x;
        send(x.seg(40 + 30 * w), 2);
        send(x.seg(20 + 10 * (s % 5)), 2);
      end
    end
    wait_tx();
    #(200.0);
  endtask

  // Expect the error flag on a buffer that lost payload writes, and return the bytes lost
  function automatic int expect_lost(rsc_record r, int idx);
    int lost = 0;
    if (r == null || idx < 0 || !hb.exists(idx))
      return 0;
    for (int i = 0; i < r.len; i++) begin
      if (!hb[idx].written(i) && !r.rewrite_byte(i))
        lost++;
    end
    if (lost > 0 && !r.write_lost) begin
      r.err = 1;
      r.write_lost = 1;
      lost_buffers++;
    end
    return lost;
  endfunction

  // Tell whether a frame of a burst was taken, before the model takes it. An append reserves
  // nothing and an open that closes nothing needs only a buffer, so both are always taken. A
  // frame that closes a buffer was taken if that buffer completed, unless the buffer that its
  // open would use holds bytes of another frame.
  function automatic bit burst_taken(rsc_frame f);
    rsc_info_t info = parse(f, m.coalesce, m.buf_size());
    int s = f.flow_id & 63;
    int hit = -1;
    int used = 0;
    int idx;
    rsc_record closing = null;
    for (int w = 0; w < WAYS; w++) begin
      if (m.valid[s][w] && m.tag[s][w] == f.flow_id >> 6)
        hit = w;
      used += int'(m.valid[s][w]);
    end
    if (hit >= 0) begin
      if (rec_refusal(m.way_rec[s][hit], info, m.buf_size()) < 0)
        return 1;
      closing = m.way_rec[s][hit];
    end else if (used == WAYS) begin
      closing = m.way_rec[s][m.victim(s)];
    end
    if (closing == null)
      return 1;
    idx = index_of(closing);
    if (idx < 0 || !hb.exists(idx) || !hb[idx].completed)
      return 0;
    idx = ep_base[m.epoch] + (m.held_slot >= 0 ? m.held_slot : m.next_slot);
    if (hb.exists(idx)) begin
      for (int k = 0; k < f.l3 + info.iplen && k < f.data.size(); k++) begin
        if (hb[idx].written(k) && hb[idx].d[k] != f.data[k])
          return 0;
      end
    end
    return 1;
  endfunction

  // Send frames back to back behind an idle gap and hold their completions until the host
  // side is quiet, then model the frames that were taken. With stalled set, a closed buffer
  // that lost payload writes must complete with the error flag.
  task automatic replaced_burst(rsc_frame frames[$], bit stalled, output int drops);
    int held_last = -1;
    real t_end;
    drops = 0;
    hold_cpl = 1;
    foreach (frames[k]) begin
      frames[k].defer = 1;
      send(frames[k], k == 0 ? 40 : 0);
    end
    wait_tx();

    // Wait for the stall to end and the host writes and completions to stop
    t_end = $realtime + 20000.0;
    while ((held_cpl.size() != held_last || !wr_ready || $realtime - last_wr_valid_seen < 60.0) &&
           $realtime < t_end) begin
      held_last = held_cpl.size();
      #(30.0);
    end

    // Model the taken frames in stream order and count the others
    foreach (frames[k]) begin
      if (burst_taken(frames[k])) begin
        model_frame(frames[k], 0, 0);
      end else begin
        drops++;
        m.cnt[C_RX]++;
        m.cnt[C_DROP_NOROOM]++;
      end
    end
    if (stalled) begin
      foreach (held_cpl[h])
        void'(expect_lost(record_of(held_cpl[h].idx), held_cpl[h].idx));
    end
    release_completions();
  endtask

  // Three opens that each evict a buffer of two segments, back to back, leave the write port
  // two entries behind. Flow Y's first segment then evicts in the fourth set, so that its first
  // write passes the close of the buffer that it replaces, and Y's next segment follows at
  // once. Both of Y's segments must be written whole. With lost set, the buffer that Y replaces
  // is flow X's, whose third segment lost its payload writes while wr_ready was low, and X's
  // completion must carry the error flag.
  task automatic passed_close(string where, int first_set, int unsigned tag_base, bit lost, int y_first,
                              int y_next);
    int lengths[3] = '{322, 230, 316};
    int sx = first_set + 3;
    rsc_flow x;
    rsc_flow fill;
    rsc_flow mates[$];
    rsc_flow y;
    rsc_frame burst[$];
    rsc_record xr = null;
    rsc_record yr = null;
    int x_idx = -1;
    int y_idx = -1;
    int x_lost = 0;
    int drops;
    note($sformatf("phase: %s", where));
    fill_sets(first_set, lost ? 3 : 4, tag_base);
    if (lost) begin
      x = new_flow(fid(tag_base + 32, sx), 0, 0, 1);
      send(x.seg(250), 2);
      send(x.seg(249), 2);
      for (int w = 1; w < WAYS; w++) begin
        mates.push_back(new_flow(fid(tag_base + 32 + w, sx), w % 2, w % 3, 1));
        send(mates[$].seg(80), 2);
        send(mates[$].seg(60), 2);
      end
      fill = new_flow(fid(tag_base + 40, first_set + 4), 0, 0, 0);
      wait_tx();
      #(200.0);

      // Fill the write FIFO with wr_ready low, then append X's third segment
      @(posedge dma_clk);
      #(DRIVE);
      wr_ready = 0;
      for (int k = 0; k < 3; k++)
        send(fill.seg_len(1514), 2);
      send(x.seg(390), 0);
      wait_tx();
      #(100.0);
      @(posedge dma_clk);
      #(DRIVE);
      wr_ready = 1;
      #(100.0);
      while ($realtime - last_wr_valid_seen < 60.0)
        #(30.0);
      if (way_of(x) >= 0)
        xr = m.way_rec[sx][way_of(x)];
      x_idx = index_of(xr);
      x_lost = expect_lost(xr, x_idx);
      if (way_of(fill) >= 0) begin
        rsc_record fr = m.way_rec[first_set + 4][way_of(fill)];
        void'(expect_lost(fr, index_of(fr)));
      end
      note($sformatf("%s: X's third segment lost %0d bytes with wr_ready low", where, x_lost));
      if (x_lost == 0)
        fail($sformatf("%s: X lost no payload write, the stall did not fill the write FIFO", where));

      // Point the set's pseudo-LRU tree at X
      foreach (mates[i])
        send(mates[i].seg(40), 2);
      wait_tx();
      #(100.0);
      if (way_of(x) < 0 || m.victim(sx) != way_of(x))
        fail($sformatf("%s: X is not the victim of set %0d", where, sx));
    end

    // Send the evictions and Y's two segments back to back
    y = new_flow(fid(tag_base + 48, sx), 0, 1, 1);
    for (int i = 0; i < 3; i++) begin
      rsc_flow fresh = new_flow(fid(tag_base + 56 + i, first_set + i), i == 1, i, i != 2);
      burst.push_back(fresh.seg_len(lengths[i]));
    end
    burst.push_back(y.seg_len(y_first));
    burst.push_back(y.seg_len(y_next));
    replaced_burst(burst, 0, drops);
    if (way_of(y) >= 0)
      yr = m.way_rec[sx][way_of(y)];
    y_idx = index_of(yr);

    // Close Y and the flows of X's set
    send(y.pure_ack(), 4);
    if (lost) begin
      send(x.pure_ack(), 4);
      foreach (mates[i])
        send(mates[i].pure_ack(), 4);
      send(fill.pure_ack(), 4);
    end
    drain(where);

    // Check Y's buffer, and X's error flag
    if (yr == null || yr.segs != 2) begin
      if (drops == 0)
        fail($sformatf("%s: Y does not hold a buffer of two segments, and no frame was dropped", where));
      note($sformatf("%s: %0d of %0d frames dropped for room", where, drops, burst.size()));
    end else if (!cpl_of.exists(y_idx)) begin
      fail($sformatf("%s: Y's buffer %0d never completed", where, y_idx));
    end else begin
      logic [127:0] cd = cpl_of[y_idx];
      note($sformatf("%s: %0d frames dropped; Y: %s, %0d bytes never written", where, drops, cpl_text(cd),
                     cpl_unwritten[y_idx]));
      if (cd[84:69] != 2 || cd[68:52] != y_first + y_next - y.header() || cd[112] || cpl_unwritten[y_idx] != 0)
        fail($sformatf("%s: Y must complete with 2 segments, %0d bytes all written and no error flag", where,
                       y_first + y_next - y.header()));
    end
    if (lost) begin
      if (!cpl_of.exists(x_idx)) begin
        fail($sformatf("%s: X's buffer %0d never completed", where, x_idx));
      end else begin
        logic [127:0] cd = cpl_of[x_idx];
        note($sformatf("%s: X: %s, %0d bytes never written", where, cpl_text(cd), cpl_unwritten[x_idx]));
        if (!cd[112] || cd[84:69] != 3 || cpl_unwritten[x_idx] != x_lost)
          fail($sformatf("%s: X must complete with 3 segments, the error flag and its %0d lost bytes", where,
                         x_lost));
        if (drops == 0 && cd[111:109] != CAUSE_EVICTION)
          fail($sformatf("%s: X was not closed by Y's eviction", where));
      end
    end
  endtask

  // Bursts of four to six frames back to back, each in a set of its own, most of them new
  // flows that evict a buffer of two or more segments from one of sixteen sets. The last frame
  // can instead be the next segment of the new flow before it, or a segment of a flow that an
  // earlier burst opened. With stalls set, wr_ready falls for 50 to 400 ns in two bursts of three, and a
  // buffer that lost payload writes must complete with the error flag. Without them, every
  // taken frame must be written whole.
  task automatic eviction_bursts(string where, int first_set, int unsigned tag_base, int bursts, bit stalls);
    rsc_rand pick = new(tag_base);
    rsc_flow young[$];
    int frames = 0;
    int drops_total = 0;
    int stalled = 0;
    int pairs = 0;
    int next_tag = 0;
    int lost_before = lost_buffers;
    int errors_before = cpl_errors;
    longint evictions_before = m.cnt[C_EVICTIONS];
    longint appends_before = m.cnt[C_APPENDED];
    bit saved_fw = fw_enable;

    // The first-write bound assumes a host that takes every write
    fw_enable = !stalls && fw_enable;
    note($sformatf("phase: %s", where));
    fill_sets(first_set, 16, tag_base);
    for (int b = 0; b < bursts; b++) begin
      rsc_frame burst[$];
      rsc_flow last_new = null;
      bit busy[int];
      int count = pick.range(4, 6);
      bit pair = !stalls && pick.range(0, 1) == 1;
      int delay = pick.range(0, 40);
      int low = pick.range(50, 400);
      int drops;
      for (int k = 0; k < count; k++) begin
        int s = first_set + pick.range(0, 15);
        while (busy.exists(s))
          s = first_set + (s - first_set + 1) % 16;
        if (k == count - 1 && pair && last_new != null) begin
          burst.push_back(last_new.seg_len(pick.range(200, 600)));
          pairs++;
        end else if (k == count - 1 && young.size() > 0 && pick.range(0, 1) == 1 &&
                     !busy.exists(young[0].id & 63)) begin
          burst.push_back(young[0].seg_len(pick.range(200, 600)));
          void'(young.pop_front());
        end else begin
          rsc_flow nf = new_flow(fid(tag_base + 128 + next_tag, s), pick.range(0, 1), pick.range(0, 2),
                                 pick.range(0, 1));
          next_tag++;
          busy[s] = 1;
          flow_by_id[nf.id] = nf;

          // Give every flow of the set a second segment, so that the victim's close is a rewrite
          for (int w = 0; w < WAYS; w++) begin
            if (m.valid[s][w] && m.way_rec[s][w].segs < 2 && flow_by_id.exists(m.way_rec[s][w].flow_id))
              send(flow_by_id[m.way_rec[s][w].flow_id].seg(pick.range(20, 200)), 2);
          end
          burst.push_back(nf.seg_len(pick.range(200, 600)));
          last_new = nf;
          young.push_back(nf);
        end
      end
      while (young.size() > 16)
        void'(young.pop_front());
      wait_tx();
      if (stalls && pick.range(0, 2) != 0) begin
        stalled++;
        fork
          begin
            #(delay);
            @(posedge dma_clk);
            #(DRIVE);
            wr_ready = 0;
            #(low);
            @(posedge dma_clk);
            #(DRIVE);
            wr_ready = 1;
          end
        join_none
      end
      replaced_burst(burst, stalls, drops);
      frames += burst.size();
      drops_total += drops;
    end

    // Expect the error flag on the open buffers that lost writes, then close every flow
    if (stalls) begin
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (m.valid[s][w])
            void'(expect_lost(m.way_rec[s][w], index_of(m.way_rec[s][w])));
        end
      end
    end
    fw_enable = saved_fw;
    flush_flows(where);
    note($sformatf("%s: %0d frames in %0d bursts, %0d with wr_ready low, %0d ending in the new flow's next segment",
                   where, frames, bursts, stalled, pairs));
    note($sformatf("%s: %0d dropped for room, %0d evictions, %0d appends, %0d buffers with lost writes", where,
                   drops_total, m.cnt[C_EVICTIONS] - evictions_before, m.cnt[C_APPENDED] - appends_before,
                   lost_buffers - lost_before));
    if (m.cnt[C_EVICTIONS] - evictions_before < frames / 2)
      fail($sformatf("%s: only %0d of %0d frames evicted a buffer", where, m.cnt[C_EVICTIONS] - evictions_before,
                     frames));
    if (stalls && lost_buffers == lost_before)
      fail($sformatf("%s: no buffer lost a payload write, the stalls did not fill the write FIFO", where));
    if (!stalls && cpl_errors != errors_before)
      fail($sformatf("%s: %0d completions carry the error flag with the host ready throughout", where,
                     cpl_errors - errors_before));
  endtask

  // Closes of replaced buffers that wait behind the open's writes
  task automatic passed_closes();
    passed_close("Y's append behind a passed close", 8, 32'h1000, 0, 279, 425);
    passed_close("X's lost writes behind a passed close", 12, 32'h1100, 1, 279, 425);
    eviction_bursts("evictions back to back", 20, 32'h1200, 120, 0);
    eviction_bursts("evictions back to back with wr_ready stalls", 40, 32'h1400, 120, 1);
    check_counters_exact("passed closes");
  endtask

  task automatic test_backpressure();
    rsc_flow z;
    rsc_flow sf[$];
    longint unsigned c0[COUNTERS];
    longint unsigned c1[COUNTERS];
    int cpl0;
    int cause0[8];
    longint seg0;
    int sent0;
    int phase_frames = 0;
    start_bench(0);
    reg_write(12'h004, 1);

    note("phase: isolated pass-through");
    send_isolated(raw_frame(fid(12'h160, 0), 64));

    note("phase: short cpl_ready stalls under pass-through at the two-cycle rate");
    for (int k = 0; k < 300; k++)
      send(raw_frame(fid(12'h161 + k, k), 64), 0);
    fork
      cpl_stalls(700);
    join_none
    wait_tx();
    drain("completion stalls");

    note("phase: no free buffer");
    z = new_flow(fid(12'h2A0, 3), 0, 0, 1);
    send(z.seg(200), 0);
    send(z.seg(200), 0);
    wait_tx();
    #(100.0);
    sup_en = 0;
    #(300.0);
    m.limited = 1;
    m.available = sup_count - m.next_slot;
    note($sformatf("supply stopped with %0d free buffers in the block", m.available));
    for (int k = 0; k < 30; k++) begin
      send(raw_frame(fid(12'h2B0 + k, 10 + k), 100), 0);
      if (k % 3 == 0)
        send(z.seg(100), 0);
      if (k == 25) begin
        z.seq += 5;
        send(z.seg(100), 0);
        z.seq -= 105;
        send(z.seg(100), 0);
      end
    end
    wait_tx();
    #(300.0);
    if (m.cnt[C_DROP_NOBUF] == 0)
      fail("no frame was dropped for want of a buffer");
    sup_en = 1;
    #(300.0);
    m.limited = 0;
    for (int k = 0; k < 5; k++) begin
      send(raw_frame(fid(12'h2D0 + k, 40 + k), 100), 0);
      send(z.seg(100), 0);
    end
    drain("no buffer");
    flush_flows("no buffer");
    check_counters_exact("before the write stall");
    completion_room();
    ready_toggling();
    eviction_under_stall();
    passed_closes();

    note("phase: wr_ready low for 2 us with timeouts due (safety checks only)");
    read_counters(c0);
    cpl0 = cpl_total;
    cause0 = cpl_cause_count;
    seg0 = cpl_seg_sum;
    reg_write(12'h00C, 1);
    reg_write(12'h004, 3);
    fw_enable = 0;
    safety_mode = 1;
    for (int i = 0; i < 24; i++) begin
      rsc_flow n = new_flow(fid(12'h2E0 + i, (i * 5) % 64), i % 2, i % 3, i % 4 != 0);
      sf.push_back(n);
    end
    for (int k = 0; k < 110; k++) begin
      if (k % 9 == 8)
        send(sf[k % 24].pure_ack(), 0);
      else if (k % 4 == 1)
        send(sf[k % 24].seg(200 + 13 * k), 0);
      else
        send(sf[k % 24].seg_len(1514), 0);
      phase_frames++;
      if (k == 20)
        send(raw_frame(fid(12'h2FF, 63), 300), 0);
    end
    phase_frames++;
    fork
      begin
        #(500.0);
        @(posedge dma_clk);
        #(DRIVE);
        wr_ready = 0;
        #(2000.0);
        @(posedge dma_clk);
        #(DRIVE);
        wr_ready = 1;
      end
    join_none
    wait_tx();
    #(3000.0);
    while (wr_ready == 0)
      #(100.0);
    #(6000.0);
    read_counters(c1);
    for (int k = 0; k < COUNTERS; k++)
      c1[k] = (c1[k] - c0[k]) & 64'hFFFF_FFFF;
    check_counters_sum("write stall", c1);
    if (c1[C_RX] != phase_frames)
      fail($sformatf("write stall: RX_FRAMES grew by %0d for %0d frames", c1[C_RX], phase_frames));
    if (c1[C_COMPLETIONS] != cpl_total - cpl0)
      fail($sformatf("write stall: COMPLETIONS grew by %0d, %0d completions seen", c1[C_COMPLETIONS],
                     cpl_total - cpl0));
    if (c1[C_OPENED] + c1[C_PASSED] != cpl_total - cpl0)
      fail($sformatf("write stall: %0d buffers opened or passed, %0d completed", c1[C_OPENED] + c1[C_PASSED],
                     cpl_total - cpl0));
    if (c1[C_APPENDED] + c1[C_OPENED] != cpl_seg_sum - seg0)
      fail($sformatf("write stall: %0d segments taken, %0d in completions", c1[C_APPENDED] + c1[C_OPENED],
                     cpl_seg_sum - seg0));
    if (c1[C_PASSED] != cpl_cause_count[CAUSE_SINGLE] - cause0[CAUSE_SINGLE] ||
        c1[C_TIMEOUTS] != cpl_cause_count[CAUSE_TIMEOUT] - cause0[CAUSE_TIMEOUT] ||
        c1[C_EVICTIONS] != cpl_cause_count[CAUSE_EVICTION] - cause0[CAUSE_EVICTION])
      fail("write stall: pass, timeout or eviction counters disagree with the completions");
    if (c1[C_DROP_BAD] != 0 || c1[C_DROP_NOBUF] != 0)
      fail("write stall: unexpected integrity or buffer drops");
    note($sformatf("write stall: %0d frames, %0d dropped for room, %0d completions", phase_frames,
                   c1[C_DROP_NOROOM], cpl_total - cpl0));
  endtask

  // Background traffic of a few flows and pass-through frames
  task automatic background(int unsigned tag_base, int frames);
    rsc_flow fl[4];
    for (int i = 0; i < 4; i++)
      fl[i] = new_flow(fid(tag_base + i, (tag_base + 5 * i) % 64), i % 2, i % 3, i != 2);
    for (int k = 0; k < frames; k++) begin
      if (k % 5 == 4)
        send(raw_frame(fid(tag_base + 8 + k, (tag_base + k) % 64), k % 2 ? 64 : 150), 1);
      else
        send(fl[k % 4].seg(k % 3 == 0 ? 40 : 120), 1 + (k % 7 == 0));
    end
  endtask

  // Deterministic traffic after a reset, closed by pure ACKs so that no timeout is needed
  task automatic check_traffic(int unsigned tag_base, string where);
    rsc_flow fl[3];
    for (int i = 0; i < 3; i++)
      fl[i] = new_flow(fid(tag_base + i, (tag_base * 3 + 7 * i) % 64), i == 1, i, i != 0);
    for (int k = 0; k < 3; k++) begin
      foreach (fl[i])
        send(fl[i].seg(90 + 17 * k + i), 1);
    end
    send(raw_frame(fid(tag_base + 4, (tag_base + 1) % 64), 77), 1);
    foreach (fl[i])
      send(fl[i].pure_ack(), 4);
    drain(where);
  endtask

  // A long frame starts in the first core cycle after the release of a core or host
  // fabric reset and has a gap once the block is ready. The whole frame is discarded,
  // so the host sees only the writes and completions of the three frames after it.
  task automatic gap_after_release(bit core, int length, int gap_after, int gap_len, int unsigned tag_value);
    rsc_frame cut;
    rsc_frame after[3];
    real t_fall;
    real t_release;
    int writes_before;
    int completions_before;
    int writes_expected = 0;
    string kind = core ? "core" : "dma";
    string where = $sformatf("%s reset, %0d-byte frame from the release with a %0d-cycle gap after beat %0d", kind,
                             length, gap_len, gap_after);
    note({"phase: ", where});
    wait_tx();
    #(200.0);
    writes_before = wr_total;
    completions_before = cpl_total;

    // Release just after a core edge, so that the frame's first beat is captured at the next one
    @(posedge core_clk);
    #(0.05);
    t_fall = $realtime;
    t_release = t_fall + (core ? 4.0 * core_period : 4.0 * DMA_PERIOD) + 0.01;
    fork
      pulse_resets(core, !core, 0, 4.0 * core_period + 0.01, 4.0 * DMA_PERIOD + 0.01, 0.0);
      begin
        while ($realtime + core_period <= t_release)
          @(posedge core_clk);
        cut = raw_frame(fid(tag_value, 7), length);
        cut.gap_after = gap_after;
        cut.gap_len = gap_len;
        cut.model_skip = 1;
        send(cut, 0);
        rx_window = 0;
        foreach (after[i]) begin
          after[i] = raw_frame(fid(tag_value, 8 + i), 64 + 36 * i);
          writes_expected += after[i].beats();
          send(after[i], 0);
        end
      end
    join
    wait_tx();
    if (cut.t_capture < t_release || cut.t_capture > t_release + core_period)
      fail($sformatf("%s: frame captured %0.3f ns after the release, not in the first core cycle", where,
                     cut.t_capture - t_release));
    if (after[0].t_capture < ready_bound(core, !core, 0))
      fail($sformatf("%s: the frames after the cut one started before the block must be ready", where));
    drain(where);
    #(200.0);
    if (wr_total - writes_before != writes_expected || cpl_total - completions_before != 3)
      fail($sformatf("%s: %0d host writes and %0d completions, expected %0d and 3 for the frames after it", where,
                     wr_total - writes_before, cpl_total - completions_before, writes_expected));
    else
      note($sformatf("%s: frame discarded, %0d host writes and 3 completions for the frames after it", where,
                     writes_expected));

    // The core takes first beats until it sees the host side's reset, 3 dma_clk plus 3 core_clk edges after the
    // fall, so a frame captured before then is counted in RX_FRAMES and lost with the reset
    if (!core && cut.t_capture <= t_fall + 3.0 * DMA_PERIOD + 3.0 * core_period) begin
      int unsigned received;
      reg_read(12'h100, received);
      if (received == m.cnt[C_RX] + 1) begin
        m.cnt[C_RX]++;
        note($sformatf("%s: frame captured %0.3f ns after the fall, before the core saw the reset, counted in RX_FRAMES",
                       where, cut.t_capture - t_fall));
      end
    end
    check_counters_exact(where);
  endtask

  task automatic test_resets();
    rsc_flow r[4];
    real bound;
    int unsigned v;
    rsc_frame jumbo;
    start_bench(0);
    reg_write(12'h004, 1);

    note("phase: isolated open");
    for (int i = 0; i < 4; i++)
      r[i] = new_flow(fid(12'h170 + i, 2 * i + 1), i % 2, i % 3, 1);
    send_isolated(r[0].seg(200));
    for (int k = 0; k < 8; k++)
      send(r[k % 4].seg(300), 0);
    wait_tx();

    note("phase: cfg reset in mid-traffic with a register read waiting");
    for (int k = 0; k < 40; k++)
      send(r[k % 4].seg(200 + k), k % 3);
    #(60.0);
    fork
      pulse_resets(0, 0, 1, 0.0, 0.0, 5.0 * CFG_PERIOD + 1.3);
      begin
        #(10.0);
        reg_access(0, 12'h000, 0, v, -1);
        if (v != 32'h5253_4301)
          fail($sformatf("ID read across a cfg reset returned %08h", v));
        if ($realtime < cfg_release)
          fail("register access acknowledged during the cfg reset");
        else if (reg_ack_rise > cfg_release + 9.0 * CFG_PERIOD)
          fail($sformatf("register access held over a cfg reset acknowledged %0.1f ns after release",
                         reg_ack_rise - cfg_release));
      end
    join
    while ($realtime < cfg_release + 4.0 * CFG_PERIOD)
      @(posedge cfg_clk);
    reg_expect(12'h010, 1, "STATUS right after cfg reset");
    reg_expect(12'h004, 3, "CTRL after cfg reset");
    reg_expect(12'h008, 16, "BUF_SIZE after cfg reset");
    reg_expect(12'h00C, 16'h80, "TIMEOUT after cfg reset");
    reg_write(12'h004, 1);
    drain("cfg reset");

    note("phase: core reset in mid-traffic, accesses right after it");
    background(12'h180, 50);
    #(150.0);
    // Start the buffer and frame checks at the release itself, beside the
    // register accesses, so that their own latency does not delay the checks.
    fork
      pulse_resets(1, 0, 0, 8.0 * core_period + 0.3, 0.0, 0.0);
      begin
        #(4.0);
        reg_access(0, 12'h100, 0, v, 12);
        if (v != 0)
          fail($sformatf("RX_FRAMES read during core reset returned %0d", v));
        reg_access(1, 12'h00C, 16'h55, v, 12);
        @(posedge cfg_clk);
        #(1.0);
        reg_access(0, 12'h000, 0, v, 3);
        if (v != 32'h5253_4301)
          fail($sformatf("ID read after core reset returned %08h", v));
        reg_expect(12'h00C, 16'h55, "TIMEOUT written during core reset");
        reg_write(12'h00C, 16'h80);
      end
      begin
        #(4.0);
        wait_release(1, 0);
        bound = ready_bound(1, 0, 0);
        fork
          expect_buffer_transfer(bound, "core reset");
          probe_frames(core_release, bound, 50, fid(12'h1A0, 0), "core reset");
        join
      end
    join
    check_traffic(12'h1C0, "after core reset");
    resync("core reset phase");

    note("phase: dma reset in mid-traffic");
    background(12'h190, 50);
    #(150.0);
    fork
      pulse_resets(0, 1, 0, 0.0, 8.0 * DMA_PERIOD + 0.4, 0.0);
      begin
        #(3.0);
        reg_access(0, 12'h000, 0, v, 3);
        if (v != 32'h5253_4301)
          fail($sformatf("ID read during dma reset returned %08h", v));
      end
      begin
        #(3.0);
        wait_release(0, 1);
        bound = ready_bound(0, 1, 0);
        fork
          expect_buffer_transfer(bound, "dma reset");
          probe_frames(dma_release, bound, 20, fid(12'h1B0, 0), "dma reset");
        join
      end
    join
    check_traffic(12'h1D0, "after dma reset");
    resync("dma reset phase");

    note("phase: core reset released in the middle of a frame");
    background(12'h1E0, 10);
    wait_tx();
    #(100.0);
    jumbo = raw_frame(fid(12'h1F0, 3), 9000);
    fork
      pulse_resets(1, 0, 0, 60.0, 0.0, 0.0);
      begin
        #(35.0);
        jumbo.model_skip = 1;
        rx_window = 0;
        send(jumbo, 0);
        send(raw_frame(fid(12'h1F1, 4), 64), 0);
        send(raw_frame(fid(12'h1F2, 5), 100), 0);
      end
    join
    if (jumbo.t_capture > core_release - 5.0)
      fail("jumbo frame did not start before the reset release");
    wait_tx();
    if (last_beat_time < ready_bound(1, 0, 0))
      fail("jumbo frame ended before the core could be ready");
    check_traffic(12'h1F8, "after the cut frame");
    resync("cut frame");

    // Gap positions and lengths across both resets
    for (int k = 0; k < 8; k++)
      gap_after_release(k % 2, 3100 + 55 * k, 60 + 20 * (k / 2) / 3, 1 + k % 3, 12'h2F0 + k);
    flush_flows("resets");
    check_counters_exact("resets end");
  endtask

  // Wait for a transfer of the given kind at the host ports
  task automatic wait_transfer(int kind);
    int w0 = wr_total;
    int c0 = cpl_total;
    int b0 = sup_count;
    real t_end = $realtime + 2000.0;
    while ($realtime < t_end) begin
      @(posedge dma_clk);
      if ((kind == 0 && wr_total != w0) || (kind == 1 && cpl_total != c0) || (kind == 2 && sup_count != b0))
        return;
    end
    fail($sformatf("no transfer of kind %0d to trigger the reset on", kind));
  endtask

  task automatic test_reset_min();
    string kinds[4] = '{"core", "dma", "cfg", "all"};
    string triggers[3] = '{"host write", "completion", "free buffer"};
    int seeds = 1;
    // +seeds=N runs the 24 trials of each trial seed from +seed to +seed + N - 1 in turn, so that one run
    // covers several seeds' orders of reset kinds, triggers and delays; each seed's trials take tags of their own
    void'($value$plusargs("seeds=%d", seeds));
    start_bench(1);
    reg_write(12'h004, 1);
    note("phase: isolated open");
    send_isolated(raw_frame(fid(12'h200, 0), 100));
    for (int k = 0; k < 24 * seeds; k++) begin
      int trial_seed = seed + k / 24;
      int kind = (k % 24 + trial_seed) % 4;
      int trig = ((k % 24) / 4 + trial_seed) % 3;
      real delay = (((k % 24) * 5 + trial_seed * 3) % 12) * DMA_PERIOD + rng.range(0, 999) / 1000.0;
      bit core = kind == 0 || kind == 3;
      bit dma = kind == 1 || kind == 3;
      bit cfg = kind == 2 || kind == 3;
      note($sformatf("phase: trial %0d, %s reset at minimum length, %0.3f ns after a %s", k, kinds[kind], delay,
                     triggers[trig]));
      background(12'h210 + 16 * (k % 24) + 32'h1000 * (k / 24), 30);
      #(80.0);
      wait_transfer(trig);
      #(delay);
      pulse_resets(core, dma, cfg, 4.0 * core_period + 0.01, 4.0 * DMA_PERIOD + 0.01, 4.0 * CFG_PERIOD + 0.01);
      if (core || dma) begin
        real bound = ready_bound(core, dma, cfg);
        fork
          expect_buffer_transfer(bound, kinds[kind]);
          end_window(bound);
        join
      end
      // A write requested before the cfg side's crossing exchange has completed is bounded from the release
      if (cfg) begin
        bit early = $realtime < cfg_release + 8.0 * CFG_PERIOD;
        reg_write(12'h004, 1, early ? -1 : 12);
        if (early && reg_ack_rise > cfg_release + 15.0 * CFG_PERIOD)
          fail($sformatf("CTRL write after a cfg reset acknowledged %0.1f ns after the release", reg_ack_rise -
                         cfg_release));
      end
      check_traffic(12'h400 + 16 * (k % 24) + 32'h1000 * (k / 24), $sformatf("trial %0d", k));
      resync($sformatf("trial %0d", k));
    end
    if (counters_exact) begin
      check_counters_exact("reset_min end");
    end else begin
      longint unsigned c[COUNTERS];
      read_counters(c);
      check_counters_sum("reset_min end", c);
    end
  endtask

  // Two reads with reg_req held high between them
  task automatic back_to_back_reads();
    int n = 0;
    int unsigned first;
    @(posedge cfg_clk);
    #(1.0);
    reg_req = 1;
    reg_we = 0;
    reg_addr = 12'h000;
    while (n < 40) begin
      @(posedge cfg_clk);
      n++;
      if (reg_ack === 1'b1)
        break;
    end
    first = reg_rdata;
    #(1.0);
    reg_addr = 12'h008;
    n = 0;
    while (n < 40) begin
      @(posedge cfg_clk);
      n++;
      if (reg_ack === 1'b1)
        break;
    end
    if (first != 32'h5253_4301 || reg_rdata != buf_size_shadow)
      fail($sformatf("back-to-back reads returned %08h and %08h", first, reg_rdata));
    #(1.0);
    reg_req = 0;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
  endtask

  // Hold cfg_rst_n low for four cfg_clk edges and release it one ns after the fourth
  task automatic cfg_reset_alone();
    @(posedge cfg_clk);
    #(1.0);
    pulse_resets(0, 0, 1, 0.0, 0.0, 4.0 * CFG_PERIOD);
  endtask

  // Wait so that reg_req, raised next, is first sampled the given number of cfg_clk
  // cycles after the first edge that follows the release
  task automatic cfg_cycles_after_release(int cycles);
    repeat (cycles) begin
      @(posedge cfg_clk);
      #(1.0);
    end
  endtask

  // After a cfg reset alone the core keeps running and counting, so counter reads
  // requested right after the release return the counts
  task automatic cfg_reset_reads();
    note("phase: counter reads 0 to 4 cfg_clk cycles after a cfg reset alone");
    for (int k = 0; k < 10; k++) begin
      int addr = k % 2 ? 12'h108 : 12'h100;
      int delay = k / 2;
      int unsigned expect_value = 32'(m.cnt[k % 2 ? C_OPENED : C_RX]);
      int unsigned v;
      real t_release;
      cfg_reset_alone();
      t_release = cfg_release;
      cfg_cycles_after_release(delay);

      // A counter read requested before the cfg side's crossing exchange has completed is
      // acknowledged at most 13 cycles after the release
      reg_access(0, addr, 0, v, -1, 1);
      if (v != expect_value)
        fail($sformatf("%s read %0d cfg_clk cycles after a cfg reset returned %0d, expected %0d",
                       counter_name[addr[5:2]], delay, v, expect_value));
      else if (reg_ack_rise > t_release + 13.0 * CFG_PERIOD)
        fail($sformatf("%s read %0d cfg_clk cycles after a cfg reset acknowledged %0.1f ns after the release",
                       counter_name[addr[5:2]], delay, reg_ack_rise - t_release));
      else
        note($sformatf("%s read %0d cfg_clk cycles after a cfg reset: %0d, acknowledged %0.0f ns after the release",
                       counter_name[addr[5:2]], delay, v, reg_ack_rise - t_release));
    end
    reg_write(12'h004, 1);
  endtask

  // A BUF_SIZE write from 16 KB to 4 KB requested 0 to 4 cfg_clk cycles after a cfg reset
  // alone. Two-beat segments of one flow, whose buffer ends 6 bytes short of 4 KB, arrive
  // back to back throughout: each is appended while the size is above 4 KB and closes the
  // buffer as full at 4 KB. Every segment captured after the acknowledge must be handled
  // at 4 KB, and none whose CHK precedes the request.
  task automatic cfg_reset_size_write();
    note("phase: BUF_SIZE writes 0 to 4 cfg_clk cycles after a cfg reset alone");
    for (int delay = 0; delay < 5; delay++) begin
      rsc_flow x = new_flow(fid(12'h270 + delay, 36 + delay), 0, 0, 0);
      rsc_frame probes[$];
      bit stop = 0;
      int unsigned v;
      int full_at = -1;
      int after_ack = -1;
      int before_request = -1;
      real t_request;
      real t_ack;
      string where = $sformatf("BUF_SIZE write %0d cfg_clk cycles after a cfg reset", delay);
      reg_write(12'h008, 14);
      send(x.seg(1400), 2);
      send(x.seg(1400), 2);
      send(x.seg(4090 - x.header() - 2800), 2);
      wait_tx();
      #(200.0);
      hold_cpl = 1;
      fork
        begin
          while (!stop) begin
            rsc_frame f = x.seg(10);
            f.defer = 1;
            probes.push_back(f);
            send(f, 0);
            while (tx_q.size() != 0)
              @(posedge core_clk);
          end
        end
        begin
          #(20.0);
          cfg_reset_alone();
          cfg_cycles_after_release(delay);
          t_request = $realtime;
          reg_access(1, 12'h008, 12, v, -1, 1);
          t_ack = reg_ack_rise;
          if (t_ack > cfg_release + 15.0 * CFG_PERIOD)
            fail($sformatf("%s: acknowledged %0.1f ns after the release", where, t_ack - cfg_release));
          #(30.0);
          stop = 1;
        end
      join
      wait_tx();
      #(300.0);

      // Find the segment that closed the buffer as full
      foreach (held_cpl[h]) begin
        if (held_cpl[h].data[108:85] == x.id && held_cpl[h].data[111:109] == CAUSE_FULL)
          full_at = int'(held_cpl[h].data[84:69]) - 3;
      end
      // A segment whose CHK, four cycles after its first beat at the latest, precedes the request keeps the old size
      foreach (probes[k]) begin
        if (after_ack < 0 && probes[k].t_capture > t_ack)
          after_ack = k;
        if (probes[k].t_capture + 4.0 * core_period < t_request)
          before_request = k;
      end
      if (full_at < 0 || full_at >= probes.size()) begin
        fail($sformatf("%s: no segment closed the buffer as full", where));
        full_at = probes.size();
      end else if (after_ack >= 0 && full_at > after_ack) begin
        fail($sformatf("%s: segment %0d, captured %0.1f ns after the acknowledge, was appended at a size above 4 KB",
                       where, after_ack, probes[after_ack].t_capture - t_ack));
      end else if (full_at <= before_request) begin
        fail($sformatf("%s: segment %0d, captured %0.1f ns before the request, was handled at 4 KB", where,
                       full_at, t_request - probes[full_at].t_capture));
      end else begin
        note($sformatf("%s: acknowledged %0.1f ns after the request, 4 KB from the segment captured %0.1f ns after it",
                       where, t_ack - t_request, probes[full_at].t_capture - t_request));
      end

      // Model the segments at the size that each one met
      foreach (probes[k]) begin
        m.log2 = k < full_at ? 14 : 12;
        model_frame(probes[k], 0, 0);
      end
      m.log2 = 12;
      buf_size_shadow = 12;
      release_completions();
      send(x.pure_ack(), 2);
      drain(where);
    end
    reg_write(12'h004, 1);
    reg_write(12'h008, 16);
    check_counters_exact("BUF_SIZE after a cfg reset");
  endtask

  // A BUF_SIZE write from 4 KB to 64 KB while a 5,000-byte candidate starts 19 to 30 core
  // cycles after reg_req rises, of a fresh flow and of an open one. The frame is handled
  // at one size, either as a pass cut at 4 KB or as a segment at 64 KB.
  task automatic size_change_frames();
    note("phase: 5,000-byte candidates across BUF_SIZE writes from 4 KB to 64 KB");
    reg_write(12'h008, 12);
    for (int t = 0; t < 24; t++) begin
      bit open_flow = t >= 12;
      int offset = 19 + t % 12;
      rsc_flow x = new_flow(fid(12'h2C0 + t, 30 + t), 0, 0, 0);
      rsc_frame f;
      int unsigned v;
      int pass_idx = -1;
      int beyond = 0;
      real t_request;
      string kind = open_flow ? "open" : "fresh";
      string where;
      if (open_flow) begin
        send(x.seg(100), 2);
        wait_tx();
        #(60.0);
      end
      f = x.seg_len(5000);
      f.defer = 1;
      m.log2 = 16;
      hold_cpl = 1;
      fork
        reg_access(1, 12'h008, 16, v, 12);
        begin
          @(posedge reg_req);
          t_request = $realtime;
          repeat (offset - 1)
            @(posedge core_clk);
          send(f, 0);
        end
      join
      wait_tx();
      #(100.0);
      where = $sformatf("%s flow, frame captured %0.1f ns after the BUF_SIZE request", kind, f.t_capture - t_request);

      // A pass of the frame means 4 KB, which it must keep for its writes
      foreach (held_cpl[h]) begin
        if (held_cpl[h].data[108:85] == x.id && held_cpl[h].data[111:109] == CAUSE_SINGLE)
          pass_idx = held_cpl[h].idx;
      end
      if (pass_idx >= 0) begin
        for (int i = 4096; i < hb[pass_idx].w.size(); i++)
          beyond += hb[pass_idx].w[i];
        if (beyond > 0)
          fail($sformatf("%s: the pass wrote %0d bytes beyond the 4 KB buffer", where, beyond));
      end
      if (pass_idx >= 0)
        note($sformatf("%s: passed at 4 KB", where));
      else
        note($sformatf("%s: taken at 64 KB", where));
      m.log2 = pass_idx >= 0 ? 12 : 16;
      model_frame(f, 0, 0);
      m.log2 = 16;
      buf_size_shadow = 16;
      release_completions();
      if (way_of(x) >= 0)
        send(x.pure_ack(), 2);
      drain(where);
      reg_write(12'h008, 12);
    end
    reg_write(12'h008, 16);
    check_counters_exact("BUF_SIZE changes under a frame");
  endtask

  task automatic test_regs();
    int unsigned v;
    int unlisted[8] = '{12'h014, 12'h018, 12'h020, 12'h0FC, 12'h128, 12'h200, 12'h800, 12'hFFC};
    rsc_flow a;
    rsc_flow e[$];
    rsc_flow fl;
    start_bench(0);

    note("phase: reset values");
    reg_expect(12'h000, 32'h5253_4301, "ID");
    reg_expect(12'h004, 3, "CTRL");
    reg_expect(12'h008, 16, "BUF_SIZE");
    reg_expect(12'h00C, 16'h80, "TIMEOUT");
    reg_expect(12'h010, 1, "STATUS");
    for (int k = 0; k < COUNTERS; k++)
      reg_expect(12'h100 + 4 * k, 0, counter_name[k]);
    foreach (unlisted[k])
      reg_expect(unlisted[k], 0, "unlisted");

    note("phase: writes and read-back");
    for (int k = 0; k < 4; k++) begin
      reg_write(12'h004, k);
      reg_expect(12'h004, k, "CTRL");
    end
    reg_write(12'h004, 32'hFFFF_FFFC);
    reg_expect(12'h004, 0, "CTRL, bits outside the fields");
    reg_write(12'h004, 32'hFFFF_FFFF);
    reg_expect(12'h004, 3, "CTRL, bits outside the fields");
    reg_write(12'h008, 12);
    reg_expect(12'h008, 12, "BUF_SIZE");
    reg_write(12'h008, 31);
    reg_expect(12'h008, 31, "BUF_SIZE");
    reg_write(12'h008, 32'hFFFF_FFED);
    reg_expect(12'h008, 13, "BUF_SIZE, bits outside the field");
    reg_write(12'h008, 16);
    reg_write(12'h00C, 16'h1234);
    reg_expect(12'h00C, 16'h1234, "TIMEOUT");
    reg_write(12'h00C, 32'hFFFF_ABCD);
    reg_expect(12'h00C, 16'hABCD, "TIMEOUT, bits outside the field");
    reg_write(12'h00C, 0);
    reg_expect(12'h00C, 0, "TIMEOUT");
    reg_write(12'h00C, 16'h80);
    reg_write(12'h004, 1);
    reg_write(12'h000, 32'h1234_5678);
    reg_expect(12'h000, 32'h5253_4301, "ID after a write");
    reg_write(12'h010, 0);
    reg_expect(12'h010, 1, "STATUS after a write");
    for (int k = 0; k < COUNTERS; k++) begin
      reg_write(12'h100 + 4 * k, 32'hFFFF_FFFF);
      reg_expect(12'h100 + 4 * k, 0, {counter_name[k], " after a write"});
    end
    foreach (unlisted[k]) begin
      reg_write(unlisted[k], 32'hFFFF_FFFF);
      reg_expect(unlisted[k], 0, "unlisted after a write");
    end
    back_to_back_reads();

    note("phase: traffic for every counter");
    a = new_flow(fid(12'h220, 1), 0, 0, 1);
    send_isolated(a.seg(100));
    for (int k = 0; k < 4; k++)
      send(a.seg(100), 0);
    send(raw_frame(fid(12'h221, 2), 100), 0);
    send(raw_frame(fid(12'h222, 3), 20), 0);
    for (int i = 0; i <= WAYS; i++) begin
      rsc_flow n = new_flow(fid(12'h230 + i, 4), 0, 0, 0);
      e.push_back(n);
    end
    for (int r = 0; r < 2; r++) begin
      foreach (e[i])
        send(e[i].seg(30), 0);
    end
    wait_tx();
    #(100.0);
    sup_en = 0;
    #(300.0);
    m.limited = 1;
    m.available = sup_count - m.next_slot;
    for (int k = 0; k < m.available + 3; k++)
      send(raw_frame(fid(12'h240 + k, 5), 70), 0);
    wait_tx();
    #(200.0);
    sup_en = 1;
    #(300.0);
    m.limited = 0;
    flush_flows("counters");
    check_counters_exact("counters");
    cfg_reset_reads();
    cfg_reset_size_write();
    size_change_frames();

    note("phase: buffer sizes");
    for (int k = 0; k < 3; k++) begin
      int code = k == 0 ? 11 : 12 + k;
      int size = k == 0 ? 4096 : (4096 << k);
      reg_write(12'h008, code);
      reg_expect(12'h008, code, "BUF_SIZE");
      fl = new_flow(fid(12'h250 + k, 10 + k), k == 1, k, 1);
      begin
        int room = size - fl.header();
        while (room > 1600) begin
          send(fl.seg(1500), 0);
          room -= 1500;
        end
        send(fl.seg(room), 0);
        send(fl.seg(1), 0);
      end
      send(raw_frame(fid(12'h258 + k, 20 + k), size + 1), 0);
      flush_flows($sformatf("BUF_SIZE %0d", code));
    end
    for (int k = 0; k < 2; k++) begin
      int code = k == 0 ? 15 : 17;
      reg_write(12'h008, code);
      reg_expect(12'h008, code, "BUF_SIZE");
      send(raw_frame(fid(12'h260 + k, 30 + k), 32769), 0);
      fl = new_flow(fid(12'h262 + k, 32 + k), 0, 0, 0);
      send(fl.seg(30000), 0);
      send(fl.seg(2714), 0);
      send(fl.seg(10), 0);
      flush_flows($sformatf("BUF_SIZE %0d", code));
    end
    reg_write(12'h008, 16);
    check_counters_exact("regs end");
  endtask

  // Probe a flow after it must have timed out: the model closes it, so the
  // segment opens a fresh buffer, and an append instead shows up at its completion
  task automatic probe_expired(rsc_flow x, inout rsc_record r, input real deadline);
    while ($realtime < deadline)
      @(posedge core_clk);
    if (r != null && !r.closed && !m.expire(r))
      fail($sformatf("flow %06h has no open buffer to expire", x.id));
    send(x.seg(30), 0);
    wait_tx();
    r = m.last_rec;
  endtask

  // Flow A holds a buffer of two segments and expires, while two-beat frames back to back
  // leave the scan no slot for its flush. They fail integrity at CHK, so they write
  // nothing. Flow B of another set is open and was touched 80 cycles before its segment,
  // which closes B (out of order, or FIN with a pass) a few cycles after the stream ends,
  // where A's flush takes the first free slot. Every FIFO is empty, so B's frame is taken.
  task automatic close_after_flush(int gaps[$]);
    note("phase: closes whose CHK falls just after a timeout flush");
    reg_write(12'h00C, 1);
    tick_period = 256.0 * core_period;
    foreach (gaps[k]) begin
      for (int v = 0; v < 2; v++) begin
        rsc_flow a = new_flow(fid(12'h3E0 + 2 * k + v, 44), 0, 0, 0);
        rsc_flow b = new_flow(fid(12'h3F0 + 2 * k + v, 45), 0, 0, 0);
        rsc_frame f;
        rsc_frame last;
        bit taken = 0;
        int lead;
        int unsigned noroom_before;
        int unsigned noroom_after;
        real t_end;
        string kind = v ? "FIN" : "out-of-order segment";
        string where;
        wait_tx();
        #(100.0);
        send(a.seg(100), 0);
        send(a.seg(100), 0);
        wait_tx();
        #(60.0);
        watch_buf = index_of(m.last_rec);
        watch_write = -1.0;
        reg_read(12'h11C, noroom_before);

        // Two tick periods and the scan at half speed cover A's expiry
        for (int j = 0; j < 340; j++) begin
          last = raw_frame(fid(12'h3D8, 50 + j % 4), 64);
          last.hole_beat = 1;
          last.hole_lane = 3;
          send(last, 0);
          if (j == 300) begin
            send(b.seg(10), 0);
            send(b.seg(10), 0);
          end
        end
        if (v) begin
          f = b.seg(10, 8'h11);
        end else begin
          b.seq += 32'd1000;
          f = b.seg(10);
        end
        f.defer = 1;
        hold_cpl = 1;
        send(f, gaps[k]);
        wait_tx();
        where = $sformatf("%s of flow %06h after %0d idle cycles", kind, b.id, gaps[k]);
        if (watch_write >= 0.0 && watch_write < last.t_capture) begin
          fail($sformatf("%s: flow %06h closed by timeout during the stream", where, a.id));
        end
        t_end = $realtime + 2.0 * tick_period;
        while (watch_write < 0.0 && $realtime < t_end)
          #(5.0);
        #(100.0);

        // B is taken if its buffer completed. Close B at once, so that it cannot expire.
        foreach (held_cpl[h]) begin
          if (held_cpl[h].data[108:85] == b.id && held_cpl[h].data[111:109] != CAUSE_SINGLE)
            taken = 1;
        end
        lead = $rtoi((watch_write - f.t_capture) / core_period + 0.5);
        if (watch_write >= 0.0)
          where = $sformatf("%s, %0d cycles before the rewrite of flow %06h", where, lead, a.id);
        if (taken) begin
          model_frame(f, 0, 0);
        end else begin
          m.cnt[C_RX]++;
          m.cnt[C_DROP_NOROOM]++;
        end
        release_completions();
        if (way_of(b) >= 0)
          send(b.pure_ack(), 2);
        drain(where);
        reg_read(12'h11C, noroom_after);
        if (watch_write < 0.0)
          fail($sformatf("%s: flow %06h never closed by timeout", where, a.id));
        else if (taken)
          note({where, ": taken"});
        else
          fail($sformatf("%s: dropped with every FIFO empty, DROP_NOROOM %0d to %0d", where, noroom_before,
                         noroom_after));
      end
    end
    watch_buf = -1;
    reg_write(12'h00C, 16'h80);
    tick_period = 0.0;
    check_counters_exact("closes after a flush");
  endtask

  task automatic test_timeouts();
    rsc_flow keep[$];
    rsc_record recs[$];
    int scan_cycles = 128;
    start_bench(0);
    reg_write(12'h004, 1);

    note("phase: isolated pass-through");
    send_isolated(raw_frame(fid(12'h300, 0), 100));

    note("phase: flows touched within every tick period stay open");
    reg_write(12'h00C, 2);
    reg_write(12'h004, 3);
    tick_period = 2.0 * 256.0 * core_period;

    // Fill set 21 and leave one way of set 22 free
    for (int i = 0; i < WAYS; i++)
      keep.push_back(new_flow(fid(12'h310 + i, 21), i % 2, i % 3, i != 1));
    for (int i = 0; i < WAYS - 1; i++)
      keep.push_back(new_flow(fid(12'h318 + i, 22), 0, 2 - i, 1));
    for (int r = 0; r < 12; r++) begin
      if (r > 0)
        #(0.6 * tick_period);
      foreach (keep[i])
        send(keep[i].seg(50 + r), 1);
      wait_tx();
    end

    // Touch the flows an eighth of a tick period apart, so that one touch
    // falls shortly before a tick and its flow expires after one period
    foreach (keep[i]) begin
      #(tick_period / 8.0);
      send(keep[i].seg(40), 0);
      wait_tx();
      recs.push_back(m.last_rec);
    end
    if (m.cnt[C_TIMEOUTS] != 0 || m.open_flows() != keep.size())
      fail("flows touched within every tick period were closed");
    for (int r = 0; r < 2; r++) begin
      note($sformatf("phase: idle flows expire within two tick periods and the scan, round %0d", r));
      foreach (keep[i])
        probe_expired(keep[i], recs[i], recs[i].t_touch + 2.0 * tick_period + (scan_cycles + 64) * core_period);

      // Shift the touches by half a step against the ticks for the next round
      if (r == 0) begin
        foreach (keep[i]) begin
          while ($realtime < recs[i].t_touch + 0.5625 * tick_period)
            @(posedge core_clk);
          send(keep[i].seg(40), 0);
          wait_tx();
          recs[i] = m.last_rec;
        end
      end
    end
    drain("idle flows");

    // A flow whose long last frame sees two ticks expires while that frame is
    // still being written; its close must follow the buffer's last write
    note("phase: timeouts at the end of a long last frame");
    reg_write(12'h00C, 1);
    tick_period = 256.0 * core_period;
    for (int k = 0; k < 64; k++) begin
      rsc_flow j = new_flow(fid(12'h340 + k, (5 * k + 3) % 64), k % 2, k % 3, k % 4 != 3);
      if (k % 4 != 3)
        send(j.seg(200), 2);
      send(j.seg(16800 + 32 * k), 1);
      wait_tx();
      #((100 + (k * 37) % 64) * core_period);
    end
    drain("long frames");
    tick_period = 0.0;
    flush_flows("timeouts");
    close_after_flush('{0, 1, 2, 3, 4});
    check_counters_exact("timeouts end");
  endtask

  // Closes that an open has passed, followed by short frames and by opens that close at once

  // Tell from the host writes whether a frame of a burst was taken, before the model takes it.
  // An append is always taken. Any other frame starts the next buffer, so it was taken if that
  // buffer holds its bytes and no others. Compare the payload only, because a later frame of the
  // burst can close the buffer and rewrite its header. The drop counter then checks the count.
  function automatic bit frame_written(rsc_frame f);
    rsc_info_t info = parse(f, m.coalesce, m.buf_size());
    int s = f.flow_id & 63;
    int idx = ep_base[m.epoch] + (m.held_slot >= 0 ? m.held_slot : m.next_slot);
    int first = info.pay_len > 0 ? info.hdr_len : 0;
    int seen = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (m.valid[s][w] && m.tag[s][w] == f.flow_id >> 6 && rec_refusal(m.way_rec[s][w], info, m.buf_size()) < 0)
        return 1;
    end
    if (!hb.exists(idx))
      return 0;
    for (int k = first; k < f.l3 + info.iplen && k < f.data.size(); k++) begin
      if (hb[idx].written(k)) begin
        if (hb[idx].d[k] != f.data[k])
          return 0;
        seen++;
      end
    end
    return seen > 0;
  endfunction

  // Send frames with the given idle cycles before each and hold their completions until the
  // host side is quiet, then model the frames that were taken. Read the drop counter after
  // every burst, so that a frame taken but never written is reported at its own burst.
  task automatic gapped_burst(rsc_frame frames[$], int gaps[$], output int drops);
    int held_last = -1;
    int unsigned noroom;
    real t_end;
    drops = 0;
    hold_cpl = 1;

    // Let the frames sent before the burst settle
    wait_tx();
    #(20.0);
    foreach (frames[k]) begin
      frames[k].defer = 1;
      send(frames[k], gaps[k]);
    end
    wait_tx();

    // Wait for the host writes and completions to stop
    t_end = $realtime + 20000.0;
    while ((held_cpl.size() != held_last || $realtime - last_wr_valid_seen < 60.0) && $realtime < t_end) begin
      held_last = held_cpl.size();
      #(30.0);
    end

    // Model the taken frames in stream order
    foreach (frames[k]) begin
      if (frame_written(frames[k])) begin
        model_frame(frames[k], 0, 0);
      end else begin
        drops++;
        m.cnt[C_RX]++;
        m.cnt[C_DROP_NOROOM]++;
      end
    end
    reg_read(12'h100 + 4 * C_DROP_NOROOM, noroom);
    if (noroom != (m.cnt[C_DROP_NOROOM] & 64'hFFFF_FFFF))
      fail($sformatf("older closes: DROP_NOROOM reads %0d after a burst of %0d frames, model %0d", noroom,
                     frames.size(), m.cnt[C_DROP_NOROOM]));
    release_completions();
  endtask

  // Flow of the bench that holds a way of the set, or null
  function automatic rsc_flow resident(int s, int w);
    if (!m.valid[s][w] || m.way_rec[s][w] == null || !flow_by_id.exists(m.way_rec[s][w].flow_id))
      return null;
    return flow_by_id[m.way_rec[s][w].flow_id];
  endfunction

  // Whether the model knows the pseudo-LRU victim of a full set
  function automatic bit victim_known(int s);
    bit [2:0] b = m.plru[s];
    bit [2:0] k = m.plru_known[s];
    for (int w = 0; w < WAYS; w++) begin
      if (!m.valid[s][w])
        return 0;
    end
    if (WAYS == 3)
      return k[0] && (b[0] == 0 || k[1]);
    return k[0] && (b[0] == 0 ? k[1] : k[2]);
  endfunction

  function automatic rsc_flow any_resident(rsc_rand pick, int first_set, int sets, int avoid);
    for (int n = 0; n < 4 * sets; n++) begin
      int s = first_set + pick.range(0, sets - 1);
      rsc_flow f = resident(s, pick.range(0, WAYS - 1));
      if (f != null && s != avoid)
        return f;
    end
    return null;
  endfunction

  function automatic bit single_segment(rsc_flow f);
    int s = f.id & 63;
    for (int w = 0; w < WAYS; w++) begin
      if (m.valid[s][w] && m.way_rec[s][w] != null && m.way_rec[s][w].flow_id == f.id)
        return m.way_rec[s][w].segs < 2;
    end
    return 0;
  endfunction

  // Segment that skips ahead of the flow's next sequence number
  function automatic rsc_frame skipped(rsc_flow f, int len);
    f.seq += 32'(7 + len % 50);
    return f.seg_len(len);
  endfunction

  function automatic int pick_len(rsc_rand pick, int kind);
    case (kind)
      0: return pick.range(64, 96);
      1: return pick.range(97, 400);
      2: return pick.range(401, 900);
      default: return pick.range(901, 1514);
    endcase
  endfunction

  // One try: evictions that fill the elastic stage, then flow X's append and X's segment out of
  // order, whose close the open's first write passes, then a short frame G1 and a frame G2 that
  // opens and closes, each behind 0 to 4 idle cycles
  // A focused try takes two to five evictions ahead, no frame of X, a two-beat append of the plain
  // flow as G1 and a pure ACK of the last eviction's victim as G2, all back to back, so that the pass
  // is decided while the victim's close may still wait for room.
  task automatic older_try(rsc_rand pick, int first_set, int sets, int plain_set, int unsigned tag_base,
                           ref int next_tag, ref int drops_total, input bit focus = 0);
    rsc_frame burst[$];
    int gaps[$];
    rsc_flow x;
    rsc_flow p;
    rsc_flow z;
    int sx;
    int lead = pick.range(0, 3) == 0 ? pick.range(0, 1) : pick.range(2, 5);
    bit short_lead = pick.range(0, 1);
    bit own_close = pick.range(0, 2) != 0;
    int g1_kind = pick.range(0, 4);
    int g2_kind = pick.range(0, 5);
    int lead_set = -1;
    rsc_flow lead_victim;
    int drops;
    if (focus) begin
      lead = pick.range(2, 5);
      own_close = 0;
      g1_kind = 0;
      g2_kind = 5;
    end
    x = any_resident(pick, first_set, sets, -1);
    if (x == null)
      return;
    sx = x.id & 63;
    p = resident(plain_set + pick.range(0, 3), pick.range(0, WAYS - 1));

    // Give X and the plain flow a second segment first, because a buffer that the burst both
    // appends to and closes is rewritten before the model takes the append. Repeat while a
    // full buffer makes the extra segment open a new one.
    for (int round = 0; round < 3; round++) begin
      if (single_segment(x))
        send(x.seg(pick.range(20, 200)), 2);
      if (p != null && single_segment(p))
        send(p.seg(pick.range(10, 40)), 2);
      wait_tx();
    end

    // Evict ahead, each in a set of its own
    for (int k = 0; k < lead; k++) begin
      int s = first_set + pick.range(0, sets - 1);
      rsc_flow nf;
      if (s == sx)
        continue;

      // Give every flow of the set a second segment, so that the victim's close is a rewrite
      for (int w = 0; w < WAYS; w++) begin
        rsc_flow f = resident(s, w);
        if (f != null && single_segment(f))
          send(f.seg(pick.range(20, 200)), 2);
      end
      nf = new_flow(fid(tag_base + next_tag, s), pick.range(0, 1), pick.range(0, 2), pick.range(0, 1));
      next_tag++;
      flow_by_id[nf.id] = nf;
      lead_set = s;
      lead_victim = victim_known(s) ? resident(s, m.victim(s)) : null;
      burst.push_back(nf.seg_len(short_lead ? pick.range(200, 600) : pick_len(pick, pick.range(1, 3))));
      gaps.push_back(burst.size() == 1 ? 40 : 0);
    end

    // X's append, then X's segment out of order
    if (own_close && pick.range(0, 3) != 0) begin
      burst.push_back(x.seg_len(pick_len(pick, pick.range(1, 3))));
      gaps.push_back(burst.size() == 1 ? 40 : 0);
    end
    if (own_close || burst.size() == 0) begin
      burst.push_back(skipped(x, pick_len(pick, pick.range(1, 3))));
      gaps.push_back(burst.size() == 1 ? 40 : (pick.range(0, 4) != 0 ? 0 : pick.range(1, 2)));
    end

    // G1, a frame of two or three beats
    z = any_resident(pick, first_set, sets, sx);
    case (g1_kind)
      0, 1: begin
        if (p != null)
          burst.push_back(p.seg_len(g1_kind == 0 ? pick.range(60, 64) : pick.range(65, 96)));
      end
      2: begin
        if (z != null)
          burst.push_back(z.pure_ack());
      end
      3: begin
        if (p != null)
          burst.push_back(skipped(p, pick.range(60, 96)));
      end
      default: begin
        burst.push_back(x.seg_len(pick.range(x.header() + 1, 96)));
      end
    endcase
    if (burst.size() > gaps.size())
      gaps.push_back(focus || pick.range(0, 1) == 0 ? 0 : pick.range(1, 4));

    // G2, a frame that opens and closes
    case (g2_kind)
      0: begin
        int s = first_set + pick.range(0, sets - 1);
        rsc_flow nf = new_flow(fid(tag_base + next_tag, s), pick.range(0, 1), pick.range(0, 2), pick.range(0, 1));
        next_tag++;
        flow_by_id[nf.id] = nf;
        burst.push_back(nf.seg_len(pick_len(pick, pick.range(0, 3))));
      end
      1: begin
        rsc_flow other = any_resident(pick, first_set, sets, sx);
        if (other != null)
          burst.push_back(skipped(other, pick_len(pick, pick.range(0, 3))));
      end
      2: begin
        burst.push_back(skipped(x, pick_len(pick, pick.range(0, 3))));
      end
      3: begin
        rsc_flow nf = new_flow(fid(tag_base + next_tag, sx), pick.range(0, 1), pick.range(0, 2), pick.range(0, 1));
        next_tag++;
        flow_by_id[nf.id] = nf;
        burst.push_back(nf.seg_len(pick_len(pick, pick.range(0, 3))));
      end
      4: begin
        if (p != null)
          burst.push_back(skipped(p, pick.range(60, 96)));
      end
      default: begin
        // A pure ACK (a pass) of a flow of the last set evicted ahead, which may be the flow that
        // the eviction closes, so that its pass can meet that flow's held close
        if (lead_set >= 0) begin
          rsc_flow v = focus && lead_victim != null ? lead_victim : resident(lead_set, pick.range(0, WAYS - 1));
          if (v != null)
            burst.push_back(v.pure_ack());
        end
      end
    endcase
    if (burst.size() > gaps.size())
      gaps.push_back(focus || pick.range(0, 1) == 0 ? 0 : pick.range(1, 4));

    // Add a third frame that opens and closes in one try of three
    if (!focus && pick.range(0, 2) == 0) begin
      rsc_flow other = any_resident(pick, first_set, sets, -1);
      if (other != null) begin
        burst.push_back(skipped(other, pick_len(pick, pick.range(0, 3))));
        gaps.push_back(pick.range(0, 4));
      end
    end
    gapped_burst(burst, gaps, drops);
    drops_total += drops;
  endtask

  // The host takes every write, so every taken frame must be written whole and no completion
  // may carry the error flag
  task automatic older_sweep();
    int tries = 300;
    int focus_tries = 200;
    int sweep_seed = 1;
    int next_tag = 0;
    int drops_total = 0;
    int first_set = 8;
    int sets = 16;
    int plain_set = 40;
    int errors_before;
    longint evictions_before;
    rsc_rand pick;
    void'($value$plusargs("tries=%d", tries));
    void'($value$plusargs("focus_tries=%d", focus_tries));
    void'($value$plusargs("sweep_seed=%d", sweep_seed));
    // The new flows' tags start at 3000h + 1000h x the sweep seed and must stay within the 18 tag bits
    if (sweep_seed < 0 || sweep_seed > 60) begin
      fail($sformatf("older closes: sweep seed %0d is outside 0 to 60, where the new flows' tags would wrap",
                     sweep_seed));
      return;
    end
    pick = new(32'h5100 + sweep_seed);
    start_bench(0);
    reg_write(12'h004, 1);
    send_isolated(raw_frame(fid(12'h160, 0), 64));
    fw_enable = 0;
    note($sformatf("phase: older closes, %0d tries, sweep seed %0d", tries, sweep_seed));

    // Fill sets with mixed flows, and open plain flows for the short frames
    fill_sets(first_set, sets, 32'h2000);
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        rsc_flow f = new_flow(fid(32'h2400 + 8 * s + w, plain_set + s), 0, 0, 0);
        flow_by_id[f.id] = f;
        send(f.seg(30), 2);
      end
    end
    wait_tx();
    #(200.0);
    errors_before = cpl_errors;
    evictions_before = m.cnt[C_EVICTIONS];

    for (int t = 0; t < tries; t++) begin
      older_try(pick, first_set, sets, plain_set, 32'h3000 + 32'h1000 * sweep_seed, next_tag, drops_total);
      if (t % 50 == 49)
        note($sformatf("older closes: %0d tries, %0d frames dropped for room, %0d errors so far", t + 1, drops_total,
                       errors));
    end
    note($sformatf("phase: focused older closes, %0d tries", focus_tries));
    for (int t = 0; t < focus_tries; t++) begin
      older_try(pick, first_set, sets, plain_set, 32'h3000 + 32'h1000 * sweep_seed, next_tag, drops_total, 1);
      if (t % 50 == 49)
        note($sformatf("focused older closes: %0d tries, %0d frames dropped for room, %0d errors so far", t + 1,
                       drops_total, errors));
    end
    flush_flows("older closes");
    if (next_tag >= 32'h1000)
      fail($sformatf("older closes: %0d new flows, more than the 1000h tags that a sweep seed has", next_tag));
    note($sformatf("older closes: %0d evictions, %0d frames dropped for room", m.cnt[C_EVICTIONS] - evictions_before,
                   drops_total));
    if (m.cnt[C_EVICTIONS] - evictions_before < tries)
      fail($sformatf("older closes: only %0d evictions in %0d tries", m.cnt[C_EVICTIONS] - evictions_before, tries));
    if (cpl_errors != errors_before)
      fail($sformatf("older closes: %0d completions carry the error flag with the host ready throughout",
                     cpl_errors - errors_before));
    check_counters_exact("older closes");
  endtask

  task automatic run_test();
    case (test_name)
      "workload":
        test_workload();
      "smallseg":
        test_smallseg();
      "flows":
        test_flows();
      "closes":
        test_closes();
      "pass":
        test_pass();
      "errors":
        test_errors();
      "backpressure":
        test_backpressure();
      "resets":
        test_resets();
      "reset_min":
        test_reset_min();
      "regs":
        test_regs();
      "timeouts":
        test_timeouts();
      "older_sweep":
        older_sweep();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    real limit = 400000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%f", limit));
    rng = new(seed);
    m = new();
    while (m.problems.size() > 0)
      fail($sformatf("model: %s", m.problems.pop_front()));
    fork
      begin
        #(limit);
        $display("ERROR: watchdog expired in test %s", test_name);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none
    note($sformatf("test %s seed %0d core period %0.4f ns", test_name, seed, core_period));
    run_test();
    finish_bench();
  end

endmodule
