// Rottnest-RSC reference model

package rsc_model_pkg;
  import rsc_frame_pkg::*;

  localparam int SETS = 64;
  localparam int WAYS = rsc_pkg::CTX_WAYS;

  // Counter order follows the register map from 0x100
  localparam int C_RX = 0;
  localparam int C_APPENDED = 1;
  localparam int C_OPENED = 2;
  localparam int C_COMPLETIONS = 3;
  localparam int C_PASSED = 4;
  localparam int C_DROP_BAD = 5;
  localparam int C_DROP_NOBUF = 6;
  localparam int C_DROP_NOROOM = 7;
  localparam int C_TIMEOUTS = 8;
  localparam int C_EVICTIONS = 9;
  localparam int COUNTERS = 10;

  localparam int A_APPEND = 0;
  localparam int A_OPEN = 1;
  localparam int A_PASS = 2;
  localparam int A_DROP_BAD = 3;
  localparam int A_DROP_NOBUF = 4;

  localparam int CAUSE_TIMEOUT = 0;
  localparam int CAUSE_ORDER = 1;
  localparam int CAUSE_INELIGIBLE = 2;
  localparam int CAUSE_LENGTH = 3;
  localparam int CAUSE_FULL = 4;
  localparam int CAUSE_EVICTION = 5;
  localparam int CAUSE_SINGLE = 6;

  typedef struct {
    int len;
    int beats;
    bit runt;
    bit bad;
    bit is_ip;
    bit ipv6;
    bit cand;
    bit ts;
    int vlan;
    int iplen;
    int iph;
    int tcp_len;
    int hdr_len;
    int pay_len;
    int ecn;
    int flags;
    int win;
    int unsigned seq;
    int unsigned ack;
    int unsigned tsval;
    int unsigned tsecr;
  } rsc_info_t;

  function automatic int get8(rsc_frame f, int pos);
    return (pos >= 0 && pos < f.data.size()) ? int'(f.data[pos]) : 0;
  endfunction

  function automatic int get16(rsc_frame f, int pos);
    return (get8(f, pos) << 8) | get8(f, pos + 1);
  endfunction

  function automatic int unsigned get32(rsc_frame f, int pos);
    return {8'(get8(f, pos)), 8'(get8(f, pos + 1)), 8'(get8(f, pos + 2)), 8'(get8(f, pos + 3))};
  endfunction

  function automatic int ones_add(int a, int b);
    int s = (a & 16'hFFFF) + (b & 16'hFFFF);
    return (s & 16'hFFFF) + (s >> 16);
  endfunction

  // Decode the fields that the block reads, at their fixed places behind the L3 offset
  function automatic rsc_info_t parse(rsc_frame f, bit coalesce, int buf_size);
    rsc_info_t i;
    int l3 = f.l3;
    int etype;
    int version;
    int doff;
    int l4;
    i.len = f.data.size();
    i.beats = f.beats();
    i.runt = i.beats <= 1;
    etype = get16(f, l3 - 2);
    version = get8(f, l3) >> 4;
    i.is_ip = (l3 == 14 || l3 == 18 || l3 == 22) &&
              ((etype == 16'h0800 && version == 4) || (etype == 16'h86DD && version == 6));
    i.ipv6 = i.is_ip && version == 6;
    i.vlan = (l3 - 14) / 4;
    i.iph = i.ipv6 ? 40 : 20;
    i.iplen = i.ipv6 ? 40 + get16(f, l3 + 4) : get16(f, l3 + 2);
    i.bad = i.runt || (f.hole_beat >= 0) || (f.gap_after >= 0 && f.gap_after < i.beats - 1) ||
            (i.is_ip && i.len < l3 + i.iplen);
    l4 = l3 + i.iph;
    doff = get8(f, l4 + 12) >> 4;
    i.ts = doff == 8 && get32(f, l4 + 20) == 32'h0101080A;
    i.tcp_len = i.ts ? 32 : 20;
    i.hdr_len = l4 + i.tcp_len;
    i.pay_len = i.iplen - i.iph - i.tcp_len;
    i.ecn = i.ipv6 ? (get8(f, l3 + 1) >> 4) & 3 : get8(f, l3 + 1) & 3;
    i.flags = get8(f, l4 + 13);
    i.win = get16(f, l4 + 14);
    i.seq = get32(f, l4 + 4);
    i.ack = get32(f, l4 + 8);
    i.tsval = get32(f, l4 + 24);
    i.tsecr = get32(f, l4 + 28);
    i.cand = coalesce && i.is_ip;
    if (i.ipv6)
      i.cand &= get8(f, l3 + 6) == 6;
    else
      i.cand &= (get8(f, l3) & 15) == 5 && (get16(f, l3 + 6) & 16'h3FFF) == 0 && get8(f, l3 + 9) == 6;
    i.cand &= f.l4 == l4;
    i.cand &= doff == 5 || i.ts;
    i.cand &= (get8(f, l4 + 12) & 8'h0F) == 0;
    i.cand &= (i.flags & 8'h10) != 0 && (i.flags & ~8'h18 & 8'hFF) == 0;
    i.cand &= i.pay_len >= 1;
    i.cand &= l3 + i.iplen <= buf_size;
    return i;
  endfunction

  // Expected contents and completion of one host buffer
  class rsc_record;
    longint key;
    int epoch;
    int slot;
    int unsigned flow_id;
    bit pass;
    byte unsigned bytes[];
    int len;
    int segs;
    int cause;
    bit err;
    int hdr_len;
    bit closed;
    bit optional;
    bit done;
    bit rewrite_exempt;
    bit reused;
    bit write_lost;
    int undo_from = -1;
    int close_no;
    int uids[$];
    int beats;
    int l3;
    bit ipv6;
    int vlan;
    bit ts;
    int tcp_len;
    int ecn;
    int unsigned exp_seq;
    int unsigned ack;
    int unsigned tsval;
    int unsigned tsecr;
    int win;
    bit psh;
    int count;
    int csum_sum;
    real t_touch;

    function string describe();
      return $sformatf("flow %06h epoch %0d slot %0d %s segs %0d len %0d cause %0d err %0d hdr %0d",
                       flow_id, epoch, slot, pass ? "pass" : "coalesced", segs, len, cause, err,
                       hdr_len);
    endfunction

    // Byte offsets that a close rewrite may write a second time
    function bit rewrite_byte(int pos);
      int l4 = l3 + (ipv6 ? 40 : 20);
      if (pass || segs < 2)
        return 0;
      if (!ipv6 && (pos == l3 + 2 || pos == l3 + 3 || pos == l3 + 10 || pos == l3 + 11))
        return 1;
      if (ipv6 && (pos == l3 + 4 || pos == l3 + 5))
        return 1;
      if (pos >= l4 + 8 && pos < l4 + 12)
        return 1;
      if (pos >= l4 + 13 && pos < l4 + 16)
        return 1;
      if (ts && pos >= l4 + 24 && pos < l4 + 32)
        return 1;
      return 0;
    endfunction
  endclass

  function automatic void rec_put16(rsc_record r, int pos, int value);
    r.bytes[pos] = 8'(value >> 8);
    r.bytes[pos + 1] = 8'(value);
  endfunction

  function automatic void rec_put32(rsc_record r, int pos, int unsigned value);
    r.bytes[pos] = 8'(value >> 24);
    r.bytes[pos + 1] = 8'(value >> 16);
    r.bytes[pos + 2] = 8'(value >> 8);
    r.bytes[pos + 3] = 8'(value);
  endfunction

  // Start a coalesced buffer with a whole segment up to its IP length
  function automatic rsc_record rec_open(rsc_frame f, rsc_info_t i);
    rsc_record r = new();
    int upto = f.l3 + i.iplen;
    r.flow_id = f.flow_id;
    r.bytes = new[upto];
    for (int k = 0; k < upto; k++)
      r.bytes[k] = f.data[k];
    r.segs = 1;
    r.hdr_len = i.hdr_len;
    r.l3 = f.l3;
    r.ipv6 = i.ipv6;
    r.vlan = i.vlan;
    r.ts = i.ts;
    r.tcp_len = i.tcp_len;
    r.ecn = i.ecn;
    r.exp_seq = i.seq + 32'(i.pay_len);
    r.ack = i.ack;
    r.tsval = i.tsval;
    r.tsecr = i.tsecr;
    r.win = i.win;
    r.psh = (i.flags & 8'h08) != 0;
    r.count = i.pay_len;
    r.csum_sum = ones_add(~get16(f, f.l3 + 10) & 16'hFFFF, ~i.iplen & 16'hFFFF);
    r.len = r.hdr_len + r.count;
    r.uids.push_back(f.uid);
    r.beats = i.beats;
    return r;
  endfunction

  function automatic rsc_record rec_pass(rsc_frame f, rsc_info_t i, int buf_size);
    rsc_record r = new();
    int upto = i.len > buf_size ? buf_size : i.len;
    r.flow_id = f.flow_id;
    r.pass = 1;
    r.bytes = new[upto];
    for (int k = 0; k < upto; k++)
      r.bytes[k] = f.data[k];
    r.len = upto;
    r.segs = 1;
    r.cause = CAUSE_SINGLE;
    r.err = i.len > buf_size;
    r.hdr_len = 0;
    r.uids.push_back(f.uid);
    r.beats = i.beats;
    return r;
  endfunction

  // Close cause for a candidate that hits the record, or -1 when it appends
  function automatic int rec_refusal(rsc_record r, rsc_info_t i, int buf_size);
    int new_count = r.count + i.pay_len;
    int new_iplen = (r.ipv6 ? 0 : 20) + r.tcp_len + new_count;
    if (!i.cand)
      return CAUSE_INELIGIBLE;
    if (i.seq != r.exp_seq)
      return CAUSE_ORDER;
    if (i.vlan != r.vlan || i.ipv6 != r.ipv6 || i.ts != r.ts || i.ecn != r.ecn)
      return CAUSE_INELIGIBLE;
    if (i.ts && $signed(i.tsval - r.tsval) < 0)
      return CAUSE_INELIGIBLE;
    if (new_iplen > 65535)
      return CAUSE_LENGTH;
    if (r.hdr_len + new_count > buf_size)
      return CAUSE_FULL;
    return -1;
  endfunction

  function automatic void rec_append(rsc_record r, rsc_frame f, rsc_info_t i);
    int at = r.hdr_len + r.count;
    byte unsigned old[] = r.bytes;
    r.bytes = new[at + i.pay_len];
    for (int k = 0; k < at; k++)
      r.bytes[k] = old[k];
    for (int k = 0; k < i.pay_len; k++)
      r.bytes[at + k] = f.data[i.hdr_len + k];
    r.count += i.pay_len;
    r.segs++;
    r.exp_seq = i.seq + 32'(i.pay_len);
    r.ack = i.ack;
    r.win = i.win;
    r.tsval = i.tsval;
    r.tsecr = i.tsecr;
    r.psh |= (i.flags & 8'h08) != 0;
    r.len = r.hdr_len + r.count;
    r.uids.push_back(f.uid);
    r.beats += i.beats;
  endfunction

  // Rewrite the first header. The IPv4 checksum is recomputed in full and must equal
  // the incremental form kept in the state word.
  function automatic string rec_close(rsc_record r, int cause);
    string problem = "";
    r.cause = cause;
    r.closed = 1;
    if (!r.pass && r.segs >= 2) begin
      int l4 = r.l3 + (r.ipv6 ? 40 : 20);
      if (!r.ipv6) begin
        int new_len = 20 + r.tcp_len + r.count;
        int incremental = ~ones_add(r.csum_sum, new_len) & 16'hFFFF;
        int unsigned sum = 0;
        int full;
        rec_put16(r, r.l3 + 2, new_len);
        for (int k = 0; k < 20; k += 2) begin
          if (k != 10)
            sum += {r.bytes[r.l3 + k], r.bytes[r.l3 + k + 1]};
        end
        while (sum >> 16)
          sum = (sum & 16'hFFFF) + (sum >> 16);
        full = int'(~sum & 16'hFFFF);
        if (full != incremental)
          problem = $sformatf("IPv4 checksum: full %04h, incremental %04h", full, incremental);
        rec_put16(r, r.l3 + 10, full);
      end else begin
        rec_put16(r, r.l3 + 4, r.tcp_len + r.count);
      end
      rec_put32(r, l4 + 8, r.ack);
      r.bytes[l4 + 13] = r.psh ? 8'h18 : 8'h10;
      rec_put16(r, l4 + 14, r.win);
      if (r.ts) begin
        rec_put32(r, l4 + 24, r.tsval);
        rec_put32(r, l4 + 28, r.tsecr);
      end
    end
    return problem;
  endfunction

  class rsc_model;
    bit coalesce = 1;
    int log2 = 16;
    bit valid[SETS][WAYS];
    int unsigned tag[SETS][WAYS];
    rsc_record way_rec[SETS][WAYS];
    bit [2:0] plru[SETS];
    bit [2:0] plru_known[SETS];
    int epoch;
    int next_slot;
    int held_slot = -1;
    bit limited;
    int available;
    longint cnt[COUNTERS];
    int close_count[int unsigned];
    rsc_record recs[longint];
    string problems[$];
    int last_action;
    rsc_record last_rec;
    bit last_rewrite_close;
    int last_close_count;
    int single_closes;
    int multi_closes;
    bit took_held;
    int last_way;
    int last_from;
    int last_upto;
    int victims[WAYS];

    function new();
      if (WAYS != 3 && WAYS != 4)
        problems.push_back($sformatf("the pseudo-LRU tree is defined for 3 or 4 ways, not %0d", WAYS));
      reset_table(1);
    endfunction

    function int buf_size();
      int l = log2 < 12 ? 12 : (log2 > 16 ? 16 : log2);
      return 1 << l;
    endfunction

    function void reset_table(bit known);
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          valid[s][w] = 0;
          way_rec[s][w] = null;
        end
        plru[s] = 0;
        plru_known[s] = known ? 3'b111 : 3'b000;
      end
    endfunction

    // Drop every flow and start a new buffer order; closed records not yet
    // completed may now be lost
    function void new_epoch(bit core_reset);
      foreach (recs[k]) begin
        if (recs[k].closed && !recs[k].done)
          recs[k].optional = 1;
      end
      reset_table(core_reset);
      epoch++;
      next_slot = 0;
      held_slot = -1;
      if (core_reset) begin
        for (int c = 0; c < COUNTERS; c++)
          cnt[c] = 0;
      end
    endfunction

    function longint key_of(int e, int s);
      return (longint'(e) << 32) | longint'(s);
    endfunction

    // Pick the victim from the tree of three or four ways
    function int victim(int s);
      bit [2:0] b = plru[s];
      bit [2:0] k = plru_known[s];
      if (WAYS == 3) begin
        if (!k[0] || (b[0] == 1 && !k[1]))
          problems.push_back($sformatf("pseudo-LRU state of set %0d is not known to the bench", s));
        if (b[0] == 0)
          return 0;
        return b[1] ? 2 : 1;
      end
      if (!k[0] || (b[0] == 0 && !k[1]) || (b[0] == 1 && !k[2]))
        problems.push_back($sformatf("pseudo-LRU state of set %0d is not known to the bench", s));
      if (b[0] == 0)
        return b[1] ? 1 : 0;
      return b[2] ? 3 : 2;
    endfunction

    // Point every bit on the way's path away from it
    function void touch(int s, int w);
      if (WAYS == 3) begin
        plru[s][0] = (w == 0);
        plru_known[s][0] = 1;
        if (w != 0) begin
          plru[s][1] = (w == 1);
          plru_known[s][1] = 1;
        end
      end else if (w < 2) begin
        plru[s][0] = 1;
        plru[s][1] = (w == 0);
        plru_known[s][0] = 1;
        plru_known[s][1] = 1;
      end else begin
        plru[s][0] = 0;
        plru[s][2] = (w == 2);
        plru_known[s][0] = 1;
        plru_known[s][2] = 1;
      end
    endfunction

    function bit have_buffer();
      return held_slot >= 0 || !limited || available > 0;
    endfunction

    function int take();
      int s;
      took_held = held_slot >= 0;
      if (held_slot >= 0) begin
        s = held_slot;
        held_slot = -1;
      end else begin
        s = next_slot++;
        if (limited)
          available--;
      end
      return s;
    endfunction

    function void store(rsc_record r, int slot);
      r.epoch = epoch;
      r.slot = slot;
      r.key = key_of(epoch, slot);
      recs[r.key] = r;
    endfunction

    function void close(rsc_record r, int cause);
      string p = rec_close(r, cause);
      if (p != "")
        problems.push_back(p);
      if (!close_count.exists(r.flow_id))
        close_count[r.flow_id] = 0;
      r.close_no = ++close_count[r.flow_id];
      cnt[C_COMPLETIONS]++;
      if (cause == CAUSE_TIMEOUT)
        cnt[C_TIMEOUTS]++;
      if (cause == CAUSE_EVICTION)
        cnt[C_EVICTIONS]++;
      if (!r.pass) begin
        if (r.segs >= 2)
          multi_closes++;
        else
          single_closes++;
      end
    endfunction

    // One accepted frame, in stream order
    function void process(rsc_frame f);
      rsc_info_t i = parse(f, coalesce, buf_size());
      int s = f.flow_id & 63;
      int unsigned t = f.flow_id >> 6;
      int hw = -1;
      int cause;
      int action;
      int way;
      bit undo;
      bit [2:0] plru_before;
      rsc_record r;
      rsc_record closing;
      int closing_way = -1;
      int saved_count;
      int saved_segs;
      int unsigned saved_seq;
      int unsigned saved_ack;
      int unsigned saved_tsval;
      int unsigned saved_tsecr;
      int saved_win;
      bit saved_psh;
      int saved_beats;
      byte unsigned saved_bytes[];

      cnt[C_RX]++;
      last_rec = null;
      last_rewrite_close = 0;
      last_close_count = 0;
      last_way = -1;
      last_from = 0;
      last_upto = 0;

      // Runts and short bad frames change nothing
      if (i.bad && i.beats < 4) begin
        cnt[C_DROP_BAD]++;
        last_action = A_DROP_BAD;
        return;
      end
      undo = i.bad;

      for (int w = 0; w < WAYS; w++) begin
        if (valid[s][w] && tag[s][w] == t)
          hw = w;
      end

      // Decision at CHK
      if (i.cand) begin
        if (hw >= 0) begin
          cause = rec_refusal(way_rec[s][hw], i, buf_size());
          if (cause < 0) begin
            action = A_APPEND;
          end else begin
            action = A_OPEN;
            closing = way_rec[s][hw];
            closing_way = hw;
          end
        end else begin
          action = A_OPEN;
          cause = CAUSE_EVICTION;
        end
      end else begin
        action = A_PASS;
        if (hw >= 0) begin
          closing = way_rec[s][hw];
          closing_way = hw;
          cause = CAUSE_INELIGIBLE;
        end
      end

      if (action != A_APPEND && !have_buffer()) begin
        cnt[C_DROP_NOBUF]++;
        last_action = A_DROP_NOBUF;
        return;
      end

      // Pick the way of an open and its eviction
      way = hw;
      if (action == A_OPEN && hw < 0) begin
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (!valid[s][w])
            way = w;
        end
        if (way < 0) begin
          way = victim(s);
          closing = way_rec[s][way];
          closing_way = way;
          victims[way]++;
        end
      end

      // Closes are final, also for a frame that fails its integrity check later
      if (closing != null) begin
        last_rewrite_close = closing.segs >= 2;
        last_close_count = 1;
        close(closing, cause);
        valid[s][closing_way] = 0;
        way_rec[s][closing_way] = null;
      end

      plru_before = plru[s];
      case (action)
        A_APPEND: begin
          r = way_rec[s][hw];
          saved_count = r.count;
          saved_segs = r.segs;
          saved_seq = r.exp_seq;
          saved_ack = r.ack;
          saved_tsval = r.tsval;
          saved_tsecr = r.tsecr;
          saved_win = r.win;
          saved_psh = r.psh;
          saved_beats = r.beats;
          saved_bytes = r.bytes;
          last_from = r.hdr_len + r.count;
          rec_append(r, f, i);
          last_upto = r.len;
          last_way = hw;
          touch(s, hw);
          if (undo) begin
            r.count = saved_count;
            r.segs = saved_segs;
            r.exp_seq = saved_seq;
            r.ack = saved_ack;
            r.tsval = saved_tsval;
            r.tsecr = saved_tsecr;
            r.win = saved_win;
            r.psh = saved_psh;
            r.beats = saved_beats;
            r.bytes = saved_bytes;
            r.len = r.hdr_len + r.count;
            void'(r.uids.pop_back());
            r.rewrite_exempt = 1;
            if (r.undo_from < 0 || r.len < r.undo_from)
              r.undo_from = r.len;
            last_way = -1;
          end else begin
            cnt[C_APPENDED]++;
          end
        end
        A_OPEN: begin
          int slot = take();
          r = rec_open(f, i);
          store(r, slot);
          last_upto = r.len;
          last_way = way;
          valid[s][way] = 1;
          tag[s][way] = t;
          way_rec[s][way] = r;
          touch(s, way);
          if (undo) begin
            valid[s][way] = 0;
            way_rec[s][way] = null;
            recs.delete(r.key);
            held_slot = slot;
            last_way = -1;
          end else begin
            cnt[C_OPENED]++;
          end
        end
        default: begin
          int slot = take();
          r = rec_pass(f, i, buf_size());
          store(r, slot);
          last_upto = r.len;
          if (undo) begin
            recs.delete(r.key);
            held_slot = slot;
          end else begin
            cnt[C_PASSED]++;
            close(r, CAUSE_SINGLE);
          end
        end
      endcase

      // An undone operation may or may not restore the pseudo-LRU bits
      if (undo)
        plru_known[s] &= ~(plru_before ^ plru[s]);

      // A buffer reused after an undone operation may see its bytes written twice
      if (r != null && took_held && action != A_APPEND) begin
        r.rewrite_exempt = 1;
        r.reused = 1;
      end

      if (undo) begin
        cnt[C_DROP_BAD]++;
        last_action = A_DROP_BAD;
        last_rec = r;
      end else begin
        last_action = action;
        last_rec = r;
      end
    endfunction

    // Timeout close of the flow whose open buffer is r
    function bit expire(rsc_record r);
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (valid[s][w] && way_rec[s][w] == r) begin
            close(r, CAUSE_TIMEOUT);
            valid[s][w] = 0;
            way_rec[s][w] = null;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function int open_flows();
      int n = 0;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++)
          n += valid[s][w];
      end
      return n;
    endfunction
  endclass

endpackage
