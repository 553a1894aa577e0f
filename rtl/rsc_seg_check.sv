// Segment checker

module rsc_seg_check
  import rsc_pkg::*;
(
  input  logic         chk_segment,
  input  logic         chk_flush,
  /* verilator lint_off UNUSEDSIGNAL */
  input  hdr_t         hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         integrity_bad,
  input  logic         hit,
  input  logic         evict,
  input  logic         flush_live,
  input  logic [250:0] flow_state,
  input  logic [6:0]   room_wr,
  input  logic [4:0]   room_cpl,
  input  logic         room_close,
  input  logic         room_close_open,
  input  logic         room_pass,
  input  logic         buffer_ready,
  input  logic [51:0]  buffer_addr,
  output logic         issue,
  output action_e      action,
  output logic         close,
  output logic [2:0]   cause,
  output logic         take_buffer,
  output logic         drop_nobuf,
  output logic         drop_noroom,
  output logic [250:0] next_state,
  output logic [16:0]  dst_offset,
  output logic [6:0]   src_start,
  output logic [16:0]  src_end
);

  typedef struct packed {
    logic [1:0]  ecn;
    logic        psh;
    logic        ts;
    logic        ipv6;
    logic [1:0]  vlans;
    logic [15:0] csum_sum;
    logic [15:0] seg_count;
    logic [15:0] byte_count;
    logic [51:0] buf_addr;
    logic [31:0] tsecr;
    logic [31:0] tsval;
    logic [15:0] window;
    logic [31:0] ack;
    logic [31:0] exp_seq;
  } flow_state_t;

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  flow_state_t old_state;
  flow_state_t open_state;
  flow_state_t append_state;

  assign old_state = flow_state_t'(flow_state);

  // Append checks
  logic        in_order;
  logic        same_layout;
  logic        ts_ok;
  logic signed [31:0] ts_delta;
  logic [16:0] new_bytes;
  logic        len_ok;
  logic        fits;
  logic        can_append;

  assign in_order    = hdr.seq == old_state.exp_seq;
  assign same_layout = hdr.vlans == old_state.vlans
                       && hdr.ipv6 == old_state.ipv6
                       && hdr.ts == old_state.ts
                       && hdr.ecn == old_state.ecn;
  assign ts_delta    = hdr.tsval - old_state.tsval;
  assign ts_ok       = !hdr.ts || ts_delta >= 0;
  assign new_bytes   = {1'b0, old_state.byte_count} + {1'b0, hdr.payload_len};
  // The coalesced IP length is the flow's bytes plus this frame's IP length,
  // and the buffer takes the flow's bytes plus this frame's length: for a
  // candidate, payload plus TCP header plus the IPv4 header is the IP length,
  // and payload plus header length is the frame length (asserted in the
  // context store). Each limit is then one compare against a register.
  assign len_ok      = old_state.byte_count <= ~hdr.ip_len;
  assign fits        = {1'b0, old_state.byte_count} <= hdr.buf_room;
  assign can_append  = hit && hdr.candidate && in_order && same_layout && ts_ok && len_ok && fits;

  // Close cause of a segment that is not appended
  logic [2:0] segment_cause;

  always_comb begin
    if (!hit) begin
      segment_cause = CAUSE_EVICT;
    end else if (!hdr.candidate) begin
      segment_cause = CAUSE_INELIG;
    end else if (!in_order) begin
      segment_cause = CAUSE_ORDER;
    end else if (!same_layout || !ts_ok) begin
      segment_cause = CAUSE_INELIG;
    end else if (!len_ok) begin
      segment_cause = CAUSE_LENGTH;
    end else begin
      segment_cause = CAUSE_FULL;
    end
  end

  // Room for the entries that must never be lost
  logic       want_close;
  logic       want_pass;
  logic [1:0] need_entries;
  logic       short_room;

  // A close is wanted by a flush, and by a segment that is not appended while
  // its flow is open or it evicts one. The room test below is used only where
  // the segment is not appended, so it leaves the append test out and does not
  // wait for it.
  assign want_close   = chk_flush || hit || (hdr.candidate && evict);
  assign want_pass    = !hdr.candidate;
  assign need_entries = {1'b0, want_close} + {1'b0, want_pass && chk_segment};
  assign short_room   = room_wr < {5'd0, need_entries}
                        || room_cpl < {3'd0, need_entries}
                        || (want_close && !((chk_segment && !want_pass) ? room_close_open : room_close))
                        || (want_pass && chk_segment && !room_pass);

  // Decision
  always_comb begin
    issue       = 1'b0;
    action      = ACT_DROP;
    close       = 1'b0;
    cause       = segment_cause;
    take_buffer = 1'b0;
    drop_nobuf  = 1'b0;
    drop_noroom = 1'b0;
    if (chk_flush) begin
      cause  = CAUSE_TIMEOUT;
      action = ACT_NONE;
      if (flush_live && !short_room) begin
        issue = 1'b1;
        close = 1'b1;
      end
    end else if (chk_segment) begin
      issue = 1'b1;
      if (integrity_bad) begin
        action = ACT_DROP;
      end else if (can_append) begin
        action = ACT_APPEND;
      end else if (!buffer_ready) begin
        drop_nobuf = 1'b1;
      end else if (short_room) begin
        drop_noroom = 1'b1;
      end else begin
        action      = action_e'(want_pass ? ACT_PASS : ACT_OPEN);
        close       = want_close;
        take_buffer = 1'b1;
      end
    end
  end

  // Next state of an open
  always_comb begin
    open_state            = '0;
    open_state.exp_seq    = hdr.seq + {16'd0, hdr.payload_len};
    open_state.ack        = hdr.ack;
    open_state.window     = hdr.window;
    open_state.tsval      = hdr.tsval;
    open_state.tsecr      = hdr.tsecr;
    open_state.buf_addr   = buffer_addr;
    open_state.byte_count = hdr.payload_len;
    open_state.seg_count  = 16'd1;
    open_state.csum_sum   = hdr.ipv6 ? 16'd0 : ones_add(~hdr.ip_csum, ~hdr.ip_len);
    open_state.vlans      = hdr.vlans;
    open_state.ipv6       = hdr.ipv6;
    open_state.ts         = hdr.ts;
    open_state.psh        = hdr.psh;
    open_state.ecn        = hdr.ecn;
  end

  // Next state of an append
  always_comb begin
    append_state            = old_state;
    append_state.exp_seq    = open_state.exp_seq;
    append_state.ack        = hdr.ack;
    append_state.window     = hdr.window;
    append_state.tsval      = hdr.tsval;
    append_state.tsecr      = hdr.tsecr;
    append_state.byte_count = new_bytes[15:0];
    append_state.seg_count  = old_state.seg_count + 16'd1;
    append_state.psh        = old_state.psh | hdr.psh;
  end

  assign next_state = (action == ACT_APPEND) ? append_state : open_state;

  // Byte ranges for the packer
  always_comb begin
    dst_offset = '0;
    src_start  = '0;
    src_end    = '0;
    case (action)
      ACT_APPEND: begin
        dst_offset = {10'd0, hdr.hdr_len} + {1'b0, old_state.byte_count};
        src_start  = hdr.hdr_len;
        src_end    = hdr.frame_len;
      end
      ACT_OPEN: begin
        src_end = hdr.frame_len;
      end
      ACT_PASS: begin
        src_end = hdr.buf_size;
      end
      default: begin
        src_end = '0;
      end
    endcase
  end

endmodule
