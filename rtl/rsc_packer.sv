// Payload packer and write ordering

module rsc_packer
  import rsc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         bt_first,
  input  logic         bt_end,
  input  logic         bt_ok,
  input  logic [5:0]   bt_count,
  input  logic [255:0] bt_data,
  input  logic         op_valid,
  input  op_t          op,
  output logic [6:0]   room_wr,
  output logic [4:0]   room_cpl,
  output logic         room_close,
  output logic         room_close_open,
  output logic         room_pass,
  output logic         wf_push,
  output logic [383:0] wf_entry,
  input  logic [6:0]   wf_free,
  output logic         cf_push,
  output logic [127:0] cf_data,
  input  logic [4:0]   cf_free,
  output logic         ev_completion
);

  // Two frames that each close a buffer and pass stay in the queue until
  // their markers leave the stage, and the next frame reserves two more.
  localparam int CQ_DEPTH = 6;
  localparam int CQ_BITS  = $clog2(CQ_DEPTH);
  localparam int CQ_COUNT_W = CQ_BITS + 1;

  typedef struct packed {
    action_e     action;
    logic [5:0]  set;
    logic [1:0]  way;
    logic [51:0] buf_addr;
    logic [16:0] dst_offset;
    logic [6:0]  src_start;
    logic [16:0] src_end;
    logic [16:0] buf_size;
    logic [23:0] flow_id;
  } frame_op_t;

  typedef enum logic [1:0] {
    FROM_FIRST,
    FROM_SECOND,
    FROM_WRITE,
    FROM_CLOSE
  } source_e;

  // ------------------------------------------------------------------
  // payload delay line: stage n holds the beat that was in the port
  // registers n cycles earlier

  logic [255:0] line_data  [2:6];
  logic [5:0]   line_count [2:6];
  logic [6:2]   line_ok;
  logic [5:2]   line_first;
  logic [6:2]   line_end;

  always_ff @(posedge clk) begin
    line_data[2]  <= bt_data;
    line_count[2] <= bt_count;
    for (int n = 3; n <= 6; n++) begin
      line_data[n]  <= line_data[n-1];
      line_count[n] <= line_count[n-1];
    end
    line_ok <= {line_ok[5:2], bt_ok};
    if (rst) begin
      line_first <= '0;
      line_end   <= '0;
    end else begin
      line_first <= {line_first[4:2], bt_first};
      line_end   <= {line_end[5:2], bt_end};
    end
  end

  // ------------------------------------------------------------------
  // decisions: the frame part waits for its first beat, the close part
  // goes to the close register

  logic      op_frame;
  logic      frame_start;
  frame_op_t op_part;
  frame_op_t pending;
  logic      pending_valid;
  frame_op_t bound;
  action_e   bound_action;

  assign op_frame = op_valid && op.action != ACT_NONE;
  assign frame_start     = line_first[5];

  assign op_part.action     = op.action;
  assign op_part.set        = op.set;
  assign op_part.way        = op.way;
  assign op_part.buf_addr   = op.buf_addr;
  assign op_part.dst_offset = op.dst_offset;
  assign op_part.src_start  = op.src_start;
  assign op_part.src_end    = op.src_end;
  assign op_part.buf_size   = op.buf_size;
  assign op_part.flow_id    = op.flow_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (frame_start) begin
      pending_valid <= 1'b0;
    end else if (op_frame) begin
      pending_valid <= 1'b1;
    end
    if (op_frame && !frame_start) begin
      pending <= op_part;
    end
  end

  // A first beat without a decision is discarded.
  assign bound        = op_frame ? op_part : pending;
  assign bound_action = action_e'((op_frame || pending_valid) ? bound.action : ACT_DROP);

  // ------------------------------------------------------------------
  // frame set-up for the write generator (cycle 5)

  logic        bind_pass;
  logic        bind_writes;
  logic [17:0] bind_shift;
  logic [4:0]  bind_rotate;
  logic [1:0]  bind_tap;
  logic [7:0]  bind_start_lane;
  logic [16:0] bind_end_byte;
  logic [5:0]  bind_end_lane;
  logic        bind_stop;

  assign bind_pass   = bound_action == ACT_PASS;
  assign bind_writes = bound_action == ACT_OPEN || bound_action == ACT_APPEND || bind_pass;
  assign bind_shift  = {1'b0, bound.dst_offset} - {11'b0, bound.src_start};
  assign bind_rotate = bind_pass ? 5'd0 : bind_shift[4:0];

  // Take the first source beat from an earlier stage, so that an append
  // starts at the same cycle as an open.
  assign bind_tap = bind_pass ? 2'd0 : (bound.src_start[6] ? 2'd2 : {1'b0, bound.src_start[5]});

  // The last slot is (src_end - 1 + rotate) / 32, taken as a decrement and a
  // lane carry so that the two adders do not chain.
  assign bind_start_lane = {1'b0, bound.src_start} + {3'b0, bind_rotate};
  assign bind_end_byte   = bound.src_end - 17'd1;
  assign bind_end_lane   = {1'b0, bind_end_byte[4:0]} + {1'b0, bind_rotate};

  // An empty range, or an end that already passed the chosen stage, writes nothing.
  assign bind_stop = !bind_writes
                  || (!bind_pass && bound.src_end <= {10'b0, bound.src_start})
                  || (bind_tap != 2'd0 && line_end[5])
                  || (bind_tap == 2'd2 && line_end[4]);

  // ------------------------------------------------------------------
  // write generator context

  action_e      gen_action;
  logic [5:0]   gen_set;
  logic [1:0]   gen_way;
  logic [23:0]  gen_flow_id;
  logic [51:0]  gen_buf_addr;
  logic [4:0]   gen_rotate;
  logic [31:0]  gen_low_lanes;
  logic [1:0]   gen_tap;
  logic [11:0]  gen_slot;
  logic [2:0]   gen_first_slot;
  logic [12:0]  gen_last_slot;
  logic [31:0]  gen_first_mask;
  logic [31:0]  gen_last_mask;
  logic [30:0]  gen_first_upper;
  logic [30:0]  gen_last_lower;

  // The top lane of a first mask and lane 0 of a last mask are always
  // written, so only the other lanes are registered
  assign gen_first_mask = {1'b1, gen_first_upper};
  assign gen_last_mask  = {gen_last_lower, 1'b1};
  logic [12:0]  gen_word;
  logic         gen_done;
  logic         gen_ended;
  logic         gen_cut;
  logic         gen_pass_error;
  logic         gen_opening;
  logic [255:0] gen_previous;

  // per-slot results
  logic [255:0] beat_data;
  logic         beat_end;
  logic         beat_ok;
  logic [5:0]   beat_count;
  logic [255:0] rotated;
  logic [255:0] word_data;
  logic         at_first;
  logic         at_last;
  logic         in_range;
  logic [31:0]  count_mask;
  logic [31:0]  strobe;
  logic         write_wanted;
  logic         write_keep;
  logic         write_hold;
  logic         write_finish;
  logic         pass_release;
  logic [16:0]  pass_length;
  logic         pass_cut_error;
  logic [51:0]  word_page;
  logic [58:0]  word_address;
  logic         write_go;
  logic         write_dropped;
  logic         write_merged;
  logic [383:0] write_entry;
  logic [127:0] pass_cpl;

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_done    <= 1'b1;
      gen_opening <= 1'b0;
    end else if (frame_start) begin
      gen_done    <= bind_stop;
      gen_opening <= 1'b1;
    end else begin
      gen_opening <= 1'b0;
      if (write_finish) begin
        gen_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      gen_action     <= bound_action;
      gen_set        <= bound.set;
      gen_way        <= bound.way;
      gen_flow_id    <= bound.flow_id;
      gen_buf_addr   <= bound.buf_addr;
      gen_rotate     <= bind_rotate;
      gen_low_lanes  <= ~(32'hFFFF_FFFF << bind_rotate);
      gen_tap        <= bind_tap;
      gen_slot       <= {10'b0, bind_tap};
      gen_first_slot <= bind_pass ? 3'd0 : bind_start_lane[7:5];
      gen_last_slot  <= bind_pass ? {1'b0, bound.buf_size[16:5]} - 13'd1 : {1'b0, bind_end_byte[16:5]} + 13'(bind_end_lane[5]);
      gen_first_upper <= bind_pass ? 31'h7FFF_FFFF : 31'h7FFF_FFFF << bind_start_lane[4:0];
      gen_last_lower  <= bind_pass ? 31'h7FFF_FFFF : 31'h7FFF_FFFF >> (5'd31 - bind_end_lane[4:0]);
      gen_word       <= bind_pass ? 13'd0 : bind_shift[17:5] + {11'b0, bind_tap};
      gen_ended      <= 1'b0;
      gen_cut        <= 1'b0;
      gen_pass_error <= 1'b0;
    end else if (!gen_done) begin
      gen_slot <= gen_slot + 12'd1;
      if (!write_hold && !gen_cut) begin
        gen_word <= gen_word + 13'd1;
      end
      if (beat_end) begin
        gen_ended <= 1'b1;
      end
      if (write_hold) begin
        gen_cut <= 1'b1;
      end
      if (write_dropped && gen_action == ACT_PASS) begin
        gen_pass_error <= 1'b1;
      end
    end
  end

  // Keep the cut word of a pass until the frame's integrity is known.
  always_ff @(posedge clk) begin
    if (!gen_cut) begin
      gen_previous <= rotated;
    end
  end

  // select the stage
  always_comb begin
    unique case (gen_tap)
      2'd2: begin
        beat_data  = line_data[4];
        beat_end   = line_end[4];
        beat_ok    = line_ok[4];
        beat_count = line_count[4];
      end
      2'd1: begin
        beat_data  = line_data[5];
        beat_end   = line_end[5];
        beat_ok    = line_ok[5];
        beat_count = line_count[5];
      end
      default: begin
        beat_data  = line_data[6];
        beat_end   = line_end[6];
        beat_ok    = line_ok[6];
        beat_count = line_count[6];
      end
    endcase
  end

  // rotate by whole lanes, five steps
  always_comb begin
    rotated = beat_data;
    for (int b = 0; b < 5; b++) begin
      if (gen_rotate[b]) begin
        rotated = (rotated << (8 << b)) | (rotated >> (256 - (8 << b)));
      end
    end
  end

  // stitch the low lanes from the previous beat
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      word_data[8*lane +: 8] = (gen_low_lanes[lane] || gen_cut) ? gen_previous[8*lane +: 8] : rotated[8*lane +: 8];
    end
  end

  // byte enables
  assign at_first   = gen_slot == {9'b0, gen_first_slot};
  assign at_last    = {1'b0, gen_slot} == gen_last_slot;
  assign in_range   = gen_slot >= {9'b0, gen_first_slot} && {1'b0, gen_slot} <= gen_last_slot;
  assign count_mask = beat_count[5] ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << beat_count[4:0]);

  always_comb begin
    strobe = 32'hFFFF_FFFF;
    if (at_first) begin
      strobe = strobe & gen_first_mask;
    end
    if (at_last) begin
      strobe = strobe & gen_last_mask;
    end
    if (gen_action == ACT_PASS && beat_end && !gen_cut) begin
      strobe = strobe & count_mask;
    end
  end

  // what this slot does
  always_comb begin
    write_wanted   = 1'b0;
    write_keep     = 1'b0;
    write_hold     = 1'b0;
    write_finish   = 1'b0;
    pass_release   = 1'b0;
    pass_cut_error = 1'b0;
    if (!gen_done) begin
      if (gen_action == ACT_PASS) begin
        if (beat_end) begin
          write_finish   = 1'b1;
          write_wanted   = beat_ok;
          write_keep     = beat_ok;
          pass_release   = !beat_ok;
          pass_cut_error = gen_cut;
        end else if (!gen_cut && at_last) begin
          write_hold = 1'b1;
        end else begin
          write_wanted = !gen_cut;
        end
      end else if (beat_end && !beat_ok && !gen_ended) begin
        // The tail slot after the last beat sees the next frame's flags, so
        // only a beat of this frame can end it bad.
        write_finish = 1'b1;
      end else begin
        write_wanted = in_range;
        write_finish = at_last || gen_ended;
      end
    end
  end

  assign pass_length  = gen_cut ? {gen_last_slot[11:0] + 12'd1, 5'b0} : {gen_slot, 5'b0} + {11'b0, beat_count};
  assign word_page    = gen_buf_addr + {47'b0, gen_word[11:7]};
  assign word_address = {word_page, gen_word[6:0]};

  always_comb begin
    write_entry                        = '0;
    write_entry[255:0]                 = word_data;
    write_entry[E_STRB_LO +: 32]       = strobe;
    write_entry[E_ADDR_LO +: 59]       = word_address;
    write_entry[E_KIND_LO +: 2]        = KIND_WRITE;
    write_entry[E_MARK]                = write_keep;
    write_entry[E_MARK2]               = write_merged;
  end

  assign pass_cpl = {8'b0, 7'b0, gen_pass_error || pass_cut_error, CAUSE_SINGLE, gen_flow_id, 16'd1, pass_length, gen_buf_addr};

  // ------------------------------------------------------------------
  // per-way error bits

  logic [WAYS-1:0] error_bits [64];
  logic            gen_buffer;
  logic            close_error;

  assign gen_buffer = gen_action == ACT_OPEN || gen_action == ACT_APPEND;

  always_ff @(posedge clk) begin
    if (write_dropped && gen_buffer) begin
      error_bits[gen_set][gen_way] <= 1'b1;
    end else if (gen_opening && gen_action == ACT_OPEN) begin
      error_bits[gen_set][gen_way] <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // close register

  logic         close_valid;
  logic         close_own;
  logic [5:0]   close_set;
  logic [1:0]   close_way;
  logic [383:0] close_entry;
  logic [127:0] close_cpl;
  logic         close_marker;
  logic         close_conflict;
  logic         close_fits;
  logic         close_go;
  logic         close_first;
  logic         close_valid_next;
  logic         close_own_next;
  logic         close_older;
  logic         close_older_next;
  logic         close_saved_error;
  logic         open_behind;
  logic         close_held;
  logic [5:0]   close_set_next;
  logic [1:0]   close_way_next;
  logic [127:0] close_cpl_out;
  logic [1:0]   stage_count;

  assign close_marker = close_entry[E_KIND_LO +: 2] == KIND_MARKER;

  // A close of the buffer now being written waits for its last write. Once
  // an open of the same way has started, the way's writes and error bit
  // belong to the new buffer, so an older close neither waits for them nor
  // takes their error.
  assign close_conflict = !gen_done && gen_buffer && gen_set == close_set && gen_way == close_way && !close_older;
  assign close_fits     = {1'b0, stage_count} + 3'(write_wanted) <= 3'd2;
  assign close_go       = close_valid && !close_held && (close_own || ((!close_conflict || write_finish) && close_fits));
  assign close_first    = close_valid && close_own;

  // Let the first write of an open go ahead of the close of the buffer that
  // it replaces, where that close would otherwise wait behind other entries,
  // so that the close and not the first write takes the delay. The held
  // close is then older: it waits for room in the stage, as many cycles as
  // the open's writes take, behind the writes of any later frame.
  assign open_behind = bound_action == ACT_OPEN && bound.set == close_set && bound.way == close_way;
  assign close_held  = frame_start && open_behind && !close_own && (stage_count != '0 || write_wanted) && close_fits;

  assign close_error   = close_older ? close_saved_error
                       : error_bits[close_set][close_way]
                         || (write_dropped && gen_buffer && !close_own && gen_set == close_set && gen_way == close_way);
  assign close_cpl_out = close_cpl | (128'(close_error) << 112);

  assign close_valid_next = (close_valid && !close_go) || (op_valid && op.close);
  assign close_set_next   = (op_valid && op.close) ? op.set : close_set;
  assign close_way_next   = (op_valid && op.close) ? op.way : close_way;

  always_comb begin
    close_own_next   = close_own;
    close_older_next = close_older;
    if (op_valid && op.close) begin
      close_own_next   = op_frame && frame_start;
      close_older_next = 1'b0;
    end else if (close_valid && !close_go && frame_start && !close_older) begin
      // A close still waiting when a frame starts goes ahead of its writes,
      // unless the frame opens a new buffer in its way. A close that an open
      // has passed stays older until it leaves: the way's writes and error
      // bit are the new buffer's from then on.
      close_own_next   = !open_behind;
      close_older_next = open_behind;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_valid_next;
    end
    if (op_valid && op.close) begin
      close_entry <= {32'b0, op.close_entry[351:0]};
      close_cpl   <= op.close_cpl;
      close_set   <= op.set;
      close_way   <= op.way;
    end
    close_own   <= close_own_next;
    close_older <= close_older_next;
    if (!close_older) begin
      close_saved_error <= close_error;
    end
  end

  // ------------------------------------------------------------------
  // elastic merge stage: two entries ahead of the output register

  logic [1:0]   stage_valid;
  logic [1:0]   stage_fresh;
  logic [383:0] stage_entry [2];
  logic         out_valid;
  logic         out_valid_last;
  logic [383:0] out_entry;

  logic         tail_fresh;
  logic         merge_close;
  logic         merge_tail;
  logic [8:0]   write_room;
  logic         payload_ok;
  logic [1:0]   new_reserve;
  logic [4:0]   reserve_write;
  logic [4:0]   reserve_write_next;
  logic [4:0]   reserve_cpl;
  logic [4:0]   reserve_cpl_next;

  logic [1:0]   arrive_valid;
  logic [1:0]   arrive_fresh;
  source_e      arrive_source [2];

  logic [2:0]   queue_valid;
  logic [2:1]   queue_fresh;
  source_e      queue_source [3];
  logic         held;

  logic         out_valid_next;
  source_e      out_source_next;
  logic [1:0]   stage_valid_next;
  logic [1:0]   stage_fresh_next;
  source_e      stage_source_next [2];
  logic [383:0] out_entry_next;
  logic [383:0] stage_entry_next [2];
  logic [1:0]   occupancy_next;

  assign stage_count = {1'b0, stage_valid[0]} + {1'b0, stage_valid[1]};
  assign tail_fresh  = stage_valid[1] ? stage_fresh[1] : stage_valid[0] && stage_fresh[0];

  // A lone marker merges into a write that follows it within a cycle.
  assign merge_close  = close_first && close_marker && write_wanted;
  assign merge_tail   = !close_first && tail_fresh && write_wanted;
  assign write_merged = merge_close || merge_tail;

  // A payload write leaves two entries for a decision arriving in the same
  // cycle, so that the decision input stays off this path.
  assign new_reserve = op_valid ? 2'(op.close) + 2'(op.action == ACT_PASS) : 2'd0;
  assign write_room  = {2'b0, wf_free} - 9'(out_valid_last) - 9'(out_valid) - {7'b0, stage_count}
                     - {4'b0, reserve_write} - 9'd2;
  assign payload_ok  = !write_room[8] && write_room != '0
                    && {1'b0, stage_count} + 3'd1 + 3'(close_go && !merge_close) <= 3'd3;

  assign write_go      = write_wanted && (write_keep || write_merged || payload_ok);
  assign write_dropped = write_wanted && !write_go;

  // arrivals in entry order
  always_comb begin
    arrive_valid  = '0;
    arrive_fresh  = '0;
    arrive_source = '{FROM_WRITE, FROM_CLOSE};
    if (close_first) begin
      arrive_valid[0]  = 1'b1;
      arrive_source[0] = source_e'(merge_close ? FROM_WRITE : FROM_CLOSE);
      arrive_fresh[0]  = !merge_close && close_marker;
      arrive_valid[1]  = write_go && !merge_close;
      arrive_source[1] = FROM_WRITE;
    end else if (write_go && !merge_tail) begin
      arrive_valid[0]  = 1'b1;
      arrive_source[0] = FROM_WRITE;
      arrive_valid[1]  = close_go;
      arrive_source[1] = FROM_CLOSE;
      arrive_fresh[1]  = close_go && close_marker;
    end else begin
      arrive_valid[0]  = close_go;
      arrive_source[0] = FROM_CLOSE;
      arrive_fresh[0]  = close_go && close_marker;
    end
  end

  // queue view: stage entries, then arrivals
  always_comb begin
    queue_valid  = '0;
    queue_fresh  = '0;
    queue_source = '{FROM_FIRST, FROM_SECOND, FROM_WRITE};
    unique case (stage_count)
      2'd0: begin
        queue_valid     = {1'b0, arrive_valid};
        queue_fresh     = {1'b0, arrive_fresh[1]};
        queue_source[0] = arrive_source[0];
        queue_source[1] = arrive_source[1];
      end
      2'd1: begin
        queue_valid     = {arrive_valid, 1'b1};
        queue_fresh     = arrive_fresh;
        queue_source[0] = source_e'(merge_tail ? FROM_WRITE : FROM_FIRST);
        queue_source[1] = arrive_source[0];
        queue_source[2] = arrive_source[1];
      end
      default: begin
        queue_valid     = {arrive_valid[0], 2'b11};
        queue_fresh     = {arrive_fresh[0], 1'b0};
        queue_source[0] = FROM_FIRST;
        queue_source[1] = source_e'(merge_tail ? FROM_WRITE : FROM_SECOND);
        queue_source[2] = arrive_source[0];
      end
    endcase
  end

  // A marker that arrives into an empty stage waits one cycle for a write.
  assign held = stage_count == 2'd0 && arrive_valid[0] && arrive_fresh[0];

  always_comb begin
    if (held) begin
      out_valid_next       = 1'b0;
      out_source_next      = FROM_CLOSE;
      stage_valid_next     = 2'b01;
      stage_fresh_next     = 2'b01;
      stage_source_next[0] = FROM_CLOSE;
      stage_source_next[1] = FROM_CLOSE;
    end else begin
      out_valid_next       = queue_valid[0];
      out_source_next      = queue_source[0];
      stage_valid_next     = queue_valid[2:1];
      stage_fresh_next     = queue_fresh;
      stage_source_next[0] = queue_source[1];
      stage_source_next[1] = queue_source[2];
    end
  end

  function automatic logic [383:0] pick(input source_e source, input logic [383:0] first, input logic [383:0] second,
                                        input logic [383:0] write, input logic [383:0] close);
    unique case (source)
      FROM_FIRST:  return first;
      FROM_SECOND: return second;
      FROM_WRITE:  return write;
      default:     return close;
    endcase
  endfunction

  assign out_entry_next      = pick(out_source_next, stage_entry[0], stage_entry[1], write_entry, close_entry);
  assign stage_entry_next[0] = pick(stage_source_next[0], stage_entry[0], stage_entry[1], write_entry, close_entry);
  assign stage_entry_next[1] = pick(stage_source_next[1], stage_entry[0], stage_entry[1], write_entry, close_entry);

  assign occupancy_next = 2'(out_valid_next) + {1'b0, stage_valid_next[0]} + {1'b0, stage_valid_next[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid    <= '0;
      stage_fresh    <= '0;
      out_valid      <= 1'b0;
      out_valid_last <= 1'b0;
    end else begin
      stage_valid    <= stage_valid_next;
      stage_fresh    <= stage_fresh_next;
      out_valid      <= out_valid_next;
      out_valid_last <= out_valid;
    end
    stage_entry[0] <= stage_entry_next[0];
    stage_entry[1] <= stage_entry_next[1];
    out_entry      <= out_entry_next;
  end

  // The first write of every frame leaves the stage at most two cycles late.
  logic first_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
    end else if (frame_start) begin
      first_pending <= !bind_stop;
    end else if (write_wanted) begin
      first_pending <= 1'b0;
    end
    if (!rst && first_pending && write_wanted) begin
      assert (!write_go || {1'b0, stage_count} + 3'(close_first && !merge_close) <= 3'd2);
    end
  end

  // The reservations keep both of these from ever happening.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stage_count == 2'd2 && arrive_valid[1]));
      assert (!(close_valid && !close_go && op_valid && op.close));
    end
  end

  assign wf_push  = out_valid;
  assign wf_entry = out_entry;

  // ------------------------------------------------------------------
  // completion queue, in marker order

  logic [127:0] cpl_queue [CQ_DEPTH];
  logic [CQ_BITS-1:0] cpl_write_pointer;
  logic [CQ_BITS-1:0] cpl_read_pointer;
  logic [CQ_COUNT_W-1:0] cpl_count;
  logic [CQ_COUNT_W-1:0] cpl_count_next;
  logic [CQ_COUNT_W-1:0] credits;
  logic [1:0]   new_credits;
  logic         cpl_pop;
  logic         push_pass;
  logic [1:0]   push_count;
  logic [127:0] push_first;
  logic [127:0] push_second;
  logic         cf_push_last;

  assign push_pass   = write_go && write_keep;
  assign push_count  = 2'(push_pass) + 2'(close_go);
  assign push_first  = (close_first || !push_pass) ? close_cpl_out : pass_cpl;
  assign push_second = close_first ? pass_cpl : close_cpl_out;

  assign new_credits = out_valid_next ? 2'(out_entry_next[E_MARK]) + 2'(out_entry_next[E_MARK2]) : 2'd0;
  assign cpl_pop     = credits != '0 && cpl_count != '0;

  function automatic logic [CQ_BITS-1:0] cq_step(input logic [CQ_BITS-1:0] pointer, input logic [1:0] count);
    logic [CQ_BITS:0] sum;
    sum = {1'b0, pointer} + CQ_COUNT_W'(count);
    return sum >= CQ_COUNT_W'(CQ_DEPTH) ? CQ_BITS'(sum - CQ_COUNT_W'(CQ_DEPTH)) : CQ_BITS'(sum);
  endfunction

  assign cpl_count_next = cpl_count + CQ_COUNT_W'(push_count) - CQ_COUNT_W'(cpl_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_write_pointer <= '0;
      cpl_read_pointer  <= '0;
      cpl_count         <= '0;
      credits           <= '0;
      cf_push           <= 1'b0;
      cf_push_last      <= 1'b0;
      ev_completion     <= 1'b0;
    end else begin
      cpl_write_pointer <= cq_step(cpl_write_pointer, push_count);
      cpl_read_pointer  <= cq_step(cpl_read_pointer, 2'(cpl_pop));
      cpl_count         <= cpl_count_next;
      credits           <= credits + CQ_COUNT_W'(new_credits) - CQ_COUNT_W'(cpl_pop);
      cf_push           <= cpl_pop;
      cf_push_last      <= cf_push;
      ev_completion     <= cpl_pop;
    end
    if (push_count != '0) begin
      cpl_queue[cpl_write_pointer] <= push_first;
    end
    if (push_count == 2'd2) begin
      cpl_queue[cq_step(cpl_write_pointer, 2'd1)] <= push_second;
    end
    cf_data <= cpl_queue[cpl_read_pointer];
  end

  // ------------------------------------------------------------------
  // reservations and room

  logic [7:0] room_write_next;
  logic       gen_idle_next;
  logic       gen_other_next;
  logic       close_free_next;
  logic       close_leaves;
  logic       pending_valid_next;
  frame_op_t  pending_next;
  logic       open_behind_next;

  // Predict that a close held next cycle leaves within two cycles: the stage
  // then holds at most one entry, and the generator is not writing the buffer
  // that it closes, or an open of its way starts, which lets it go one cycle
  // later at the latest.
  assign gen_idle_next   = !frame_start && (gen_done || write_finish);
  assign gen_other_next  = frame_start ? (bound.set != close_set_next || bound.way != close_way_next)
                                       : (gen_set != close_set_next || gen_way != close_way_next);
  assign close_free_next = close_valid_next && !(stage_valid_next[0] && stage_valid_next[1])
                           && (gen_idle_next || gen_other_next || close_older_next || (line_first[4] && open_behind_next));

  // A held close leaves by the next operation if it goes first next cycle,
  // its frame starts next cycle and it is not older (it then goes first), or
  // nothing can hold it next cycle. An older close goes only on room.
  assign close_leaves = !close_valid_next || close_own_next || (line_first[4] && !open_behind_next && !close_older_next)
                        || close_free_next;

  // Decision that the next frame start binds, for a close that its open may hold
  assign pending_valid_next = !frame_start && (op_frame || pending_valid);
  assign pending_next       = (op_frame && !frame_start) ? op_part : pending;
  assign open_behind_next   = pending_valid_next && pending_next.action == ACT_OPEN
                              && pending_next.set == close_set_next && pending_next.way == close_way_next;
  logic [7:0] room_cpl_free;
  logic [7:0] room_cpl_queue;

  assign reserve_write_next = reserve_write + {3'b0, new_reserve} - 5'(close_go) - 5'(push_pass) - 5'(pass_release);
  assign reserve_cpl_next   = reserve_cpl + {3'b0, new_reserve} - 5'(close_go) - 5'(push_pass) - 5'(pass_release);

  assign room_write_next = {1'b0, wf_free} - 8'(out_valid_last) - 8'(out_valid) - {6'b0, occupancy_next}
                         - {3'b0, reserve_write_next};
  assign room_cpl_free   = {3'b0, cf_free} - 8'(cf_push_last) - 8'(cf_push) - 8'(cpl_pop) - 8'(cpl_count_next)
                         - {3'b0, reserve_cpl_next};
  assign room_cpl_queue  = 8'(CQ_DEPTH) - 8'(cpl_count_next) - {3'b0, reserve_cpl_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_write <= '0;
      reserve_cpl   <= '0;
      room_wr       <= '0;
      room_cpl      <= '0;
      room_close    <= 1'b0;
      room_close_open <= 1'b0;
      room_pass       <= 1'b0;
    end else begin
      reserve_write <= reserve_write_next;
      reserve_cpl   <= reserve_cpl_next;
      room_wr       <= room_write_next[7] ? 7'd0 : room_write_next[6:0];
      if (room_cpl_free[7] || room_cpl_queue[7]) begin
        room_cpl <= 5'd0;
      end else if (room_cpl_free < room_cpl_queue) begin
        room_cpl <= room_cpl_free[4:0];
      end else begin
        room_cpl <= room_cpl_queue[4:0];
      end
      // The held close still counts against the stage. A close that goes
      // ahead of its frame's first write leaves that write two entries of
      // delay. An open lets its first write pass the close of the buffer that
      // it replaces, so it can take one entry more.
      room_close      <= close_leaves && {1'b0, occupancy_next} + 3'(close_valid_next) <= 3'd2;
      room_close_open <= close_leaves && {1'b0, occupancy_next} + 3'(close_valid_next) <= 3'd3;
      // A pass completes at its last write, so it must not find a close still
      // held: that close may be its own flow's eviction close.
      room_pass       <= close_leaves;
    end
  end

endmodule
