// Receive port and header parser

module rsc_rx_parse
  import rsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst,
  input  logic         rx_tvalid,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [23:0]  rx_flow_id,
  input  logic [6:0]   rx_l3_offset,
  input  logic [6:0]   rx_l4_offset,
  input  logic         cfg_coalesce,
  input  logic [16:0]  cfg_buf_size,
  output logic         lk_first,
  output logic [23:0]  lk_flow_id,
  output logic         hdr_valid,
  output hdr_t         hdr,
  output logic         end_valid,
  output logic         end_ok,
  output logic         bt_first,
  output logic         bt_end,
  output logic         bt_ok,
  output logic [5:0]   bt_count,
  output logic [255:0] bt_data,
  output logic         ev_rx_frame,
  output logic         ev_drop_bad
);

  // port registers
  logic         port_valid;
  logic [255:0] port_data;
  logic [31:0]  port_keep;
  logic         port_last;
  logic [23:0]  port_flow_id;
  logic [6:0]   port_l3_offset;
  logic [6:0]   port_l4_offset;

  always_ff @(posedge clk) begin
    port_valid     <= rx_tvalid;
    port_data      <= rx_tdata;
    port_keep      <= rx_tkeep;
    port_last      <= rx_tlast;
    port_flow_id   <= rx_flow_id;
    port_l3_offset <= rx_l3_offset;
    port_l4_offset <= rx_l4_offset;
  end

  // frame tracker
  // The core's own reset may start from any state, so while it is high every
  // idle cycle or last beat is taken as a boundary and every other beat as
  // part of a frame. From its release on, through the crossing exchange and
  // the wait for settings, frames are followed as in operation, gaps included.
  logic inside_frame;
  logic first_beat;
  logic runt;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inside_frame <= port_valid && !port_last;
    end else if (port_valid) begin
      inside_frame <= !port_last;
    end
  end

  // A one-beat frame is known to be a runt here, so it takes no lookup.
  assign first_beat = port_valid && !inside_frame && !rst;
  assign lk_first   = first_beat && !port_last;
  assign runt       = first_beat && port_last;
  assign lk_flow_id = port_flow_id;

  // keep checks
  logic       keep_full;
  logic       keep_broken;
  logic [5:0] keep_count;

  assign keep_full   = &port_keep;
  assign keep_broken = !port_keep[0] || |(~port_keep[30:0] & port_keep[31:1]);

  always_comb begin
    keep_count = '0;
    for (int lane = 0; lane < 32; lane++) begin
      keep_count = keep_count + 6'(port_keep[lane]);
    end
  end

  // layout checks on the first beat, one set per accepted L3 offset
  logic [2:0]  layout_ipv4;
  logic [2:0]  layout_ipv6;
  logic [2:0]  layout_tcp;
  logic [2:0]  layout_match;
  logic [15:0] layout_length   [3];
  logic [1:0]  layout_ecn      [3];
  logic [15:0] layout_checksum [3];

  for (genvar i = 0; i < 3; i++) begin : g_layout
    localparam int L3 = 14 + 4 * i;

    logic [15:0] ethertype;
    logic [7:0]  version_ihl;
    logic [1:0]  ecn_ipv4;
    logic [1:0]  ecn_ipv6;
    logic [15:0] total_length;
    logic [15:0] payload_length;
    logic [15:0] fragment;
    logic [7:0]  protocol;

    assign ethertype      = {port_data[8*(L3-2) +: 8], port_data[8*(L3-1) +: 8]};
    assign version_ihl    = port_data[8*L3 +: 8];
    assign ecn_ipv4       = port_data[8*(L3+1) +: 2];
    assign ecn_ipv6       = port_data[8*(L3+1)+4 +: 2];
    assign total_length   = {port_data[8*(L3+2) +: 8], port_data[8*(L3+3) +: 8]};
    assign payload_length = {port_data[8*(L3+4) +: 8], port_data[8*(L3+5) +: 8]};
    assign fragment       = {port_data[8*(L3+6) +: 8], port_data[8*(L3+7) +: 8]};
    assign protocol       = port_data[8*(L3+9) +: 8];

    assign layout_match[i] = port_l3_offset == 7'(L3);
    assign layout_ipv4[i]  = layout_match[i] && ethertype == 16'h0800 && version_ihl[7:4] == 4'd4;
    assign layout_ipv6[i]  = layout_match[i] && ethertype == 16'h86DD && version_ihl[7:4] == 4'd6;

    // IPv4: no options, not a fragment, TCP; IPv6: next header TCP
    assign layout_tcp[i] = (layout_ipv4[i] && version_ihl[3:0] == 4'd5 && fragment[13:0] == '0
                            && protocol == 8'd6 && port_l4_offset == 7'(L3 + 20))
                        || (layout_ipv6[i] && fragment[15:8] == 8'd6 && port_l4_offset == 7'(L3 + 40));

    assign layout_length[i] = layout_ipv6[i] ? payload_length : total_length;
    assign layout_ecn[i]    = layout_ipv6[i] ? ecn_ipv6 : ecn_ipv4;

    // The IPv4 checksum at offset 22 lies in the second beat.
    if (i < 2) begin : g_checksum
      assign layout_checksum[i] = {port_data[8*(L3+10) +: 8], port_data[8*(L3+11) +: 8]};
    end else begin : g_no_checksum
      assign layout_checksum[i] = '0;
    end
  end

  // select the first-beat fields
  logic [15:0] select_length;
  logic [1:0]  select_ecn;
  logic [15:0] select_checksum;

  always_comb begin
    select_length   = '0;
    select_ecn      = '0;
    select_checksum = '0;
    for (int i = 0; i < 3; i++) begin
      if (layout_ipv4[i] || layout_ipv6[i]) begin
        select_length = select_length | layout_length[i];
        select_ecn    = select_ecn | layout_ecn[i];
      end
      if (layout_ipv4[i]) begin
        select_checksum = select_checksum | layout_checksum[i];
      end
    end
  end

  // first-beat fields, held from cycle 1 to cycle 2
  logic [5:0]  head_layout;
  logic        head_tcp;
  logic [15:0] head_ip_length;
  logic [1:0]  head_ecn;
  logic [15:0] head_checksum;
  logic [1:0]  head_vlans;
  logic [23:0] head_flow_id;
  logic        head_ip;

  always_ff @(posedge clk) begin
    if (lk_first) begin
      head_layout    <= {layout_ipv6, layout_ipv4};
      head_tcp       <= |layout_tcp;
      head_ip_length <= select_length;
      head_ecn       <= select_ecn;
      head_checksum  <= select_checksum;
      head_vlans     <= {layout_match[2], layout_match[1]};
      head_flow_id   <= port_flow_id;
    end
  end

  assign head_ip = |head_layout;

  // lengths from the first beat (cycle 1)
  logic [6:0]  layout_l4;
  logic [6:0]  layout_ip_offset;
  logic [6:0]  layout_overhead_20;
  logic [6:0]  layout_overhead_32;
  logic [16:0] frame_length;
  logic [17:0] payload_20;
  logic [17:0] payload_32;
  logic [16:0] need_start;

  always_comb begin
    layout_l4          = 7'd34;
    layout_ip_offset   = 7'd14;
    layout_overhead_20 = 7'd40;
    layout_overhead_32 = 7'd52;
    for (int c = 0; c < 3; c++) begin
      if (head_layout[c]) begin
        layout_l4        = 7'(34 + 4 * c);
        layout_ip_offset = 7'(14 + 4 * c);
      end
      if (head_layout[c+3]) begin
        layout_l4          = 7'(54 + 4 * c);
        layout_ip_offset   = 7'(54 + 4 * c);
        layout_overhead_20 = 7'd20;
        layout_overhead_32 = 7'd32;
      end
    end
  end

  assign frame_length = {1'b0, head_ip_length} + {10'b0, layout_ip_offset};
  assign payload_20   = {2'b0, head_ip_length} - {11'b0, layout_overhead_20};
  assign payload_32   = {2'b0, head_ip_length} - {11'b0, layout_overhead_32};
  assign need_start   = frame_length > 17'd64 ? frame_length - 17'd64 : '0;

  logic [16:0] mid_frame_length;
  logic [15:0] mid_payload_20;
  logic [15:0] mid_payload_32;
  logic        mid_positive_20;
  logic        mid_positive_32;
  logic [6:0]  mid_l4;

  always_ff @(posedge clk) begin
    mid_frame_length <= frame_length;
    mid_payload_20   <= payload_20[15:0];
    mid_payload_32   <= payload_32[15:0];
    mid_positive_20  <= !payload_20[17] && payload_20 != '0;
    mid_positive_32  <= !payload_32[17] && payload_32 != '0;
    mid_l4           <= layout_l4;
  end

  // frame progress and integrity
  logic        live;
  logic [1:0]  cycle_index;
  logic [16:0] need;
  logic        length_fits;
  logic        first_bad;
  logic        gap;
  logic        hole;
  logic        last_beat;
  logic        frame_end;
  logic        frame_good;

  always_comb begin
    if (!head_ip) begin
      length_fits = 1'b1;
    end else if (cycle_index == 2'd1) begin
      length_fits = 17'd32 + {11'b0, keep_count} >= frame_length;
    end else begin
      length_fits = need <= {11'b0, keep_count};
    end
  end

  assign first_bad  = lk_first && !keep_full;
  assign gap        = live && !port_valid;
  assign hole       = live && port_valid && !port_last && !keep_full;
  assign last_beat  = live && port_valid && port_last;
  assign frame_end  = first_bad || gap || hole || last_beat;
  assign frame_good = last_beat && !keep_broken && length_fits;

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
    end else begin
      live <= (lk_first || live) && !frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_first) begin
      cycle_index <= 2'd1;
    end else if (cycle_index != 2'd3) begin
      cycle_index <= cycle_index + 2'd1;
    end
  end

  // bytes still owed by the IP length, from the third beat on
  always_ff @(posedge clk) begin
    if (cycle_index == 2'd1) begin
      need <= need_start;
    end else if (need > 17'd32) begin
      need <= need - 17'd32;
    end else begin
      need <= '0;
    end
  end

  // end status of frames that end by cycle 2
  logic        early_end;
  logic        early_good;
  logic [16:0] early_length;
  logic        late_end;

  always_ff @(posedge clk) begin
    if (lk_first) begin
      early_end    <= first_bad;
      early_good   <= 1'b0;
      early_length <= 17'd32;
    end else if (live && cycle_index == 2'd1 && frame_end) begin
      early_end    <= 1'b1;
      early_good   <= frame_good;
      early_length <= 17'd32 + {11'b0, keep_count};
    end
  end

  assign late_end = live && cycle_index == 2'd2 && frame_end;

  // TCP fields from the second and third beats (cycle 2)
  logic [511:0] window;
  logic [31:0]  tcp_seq;
  logic [31:0]  tcp_ack;
  logic [7:0]   tcp_offset;
  logic [7:0]   tcp_flags;
  logic [15:0]  tcp_window;
  logic [31:0]  tcp_option;
  logic [31:0]  tcp_tsval;
  logic [31:0]  tcp_tsecr;

  assign window = {port_data, bt_data};

  function automatic logic [31:0] window_word(input logic [511:0] bytes, input int index);
    return {bytes[8*index +: 8], bytes[8*(index+1) +: 8], bytes[8*(index+2) +: 8], bytes[8*(index+3) +: 8]};
  endfunction

  always_comb begin
    int w;
    tcp_seq    = '0;
    tcp_ack    = '0;
    tcp_offset = '0;
    tcp_flags  = '0;
    tcp_window = '0;
    tcp_option = '0;
    tcp_tsval  = '0;
    tcp_tsecr  = '0;
    for (int c = 0; c < 6; c++) begin
      if (head_layout[c]) begin
        // window index of the TCP header: L4 offset less the first beat
        w = (c < 3) ? 2 + 4 * c : 22 + 4 * (c - 3);
        tcp_seq    = tcp_seq | window_word(window, w + 4);
        tcp_ack    = tcp_ack | window_word(window, w + 8);
        tcp_offset = tcp_offset | window[8*(w+12) +: 8];
        tcp_flags  = tcp_flags | window[8*(w+13) +: 8];
        tcp_window = tcp_window | {window[8*(w+14) +: 8], window[8*(w+15) +: 8]};
        tcp_option = tcp_option | window_word(window, w + 20);
        tcp_tsval  = tcp_tsval | window_word(window, w + 24);
        tcp_tsecr  = tcp_tsecr | window_word(window, w + 28);
      end
    end
  end

  // candidate checks (cycle 2)
  logic tcp_plain;
  logic tcp_stamped;
  logic flags_ok;
  logic payload_ok;
  logic size_ok;

  assign tcp_plain   = tcp_offset[7:4] == 4'd5;
  assign tcp_stamped = tcp_offset[7:4] == 4'd8 && tcp_option == 32'h0101_080A;
  assign flags_ok    = tcp_flags[4] && (tcp_flags & 8'hE7) == '0 && tcp_offset[3:0] == '0;
  assign payload_ok  = tcp_stamped ? mid_positive_32 : mid_positive_20;
  assign size_ok     = mid_frame_length <= cfg_buf_size;

  // header register (cycle 3)
  logic stage_one;
  logic stage_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
      hdr_valid <= 1'b0;
    end else begin
      stage_one <= lk_first;
      stage_two <= stage_one;
      hdr_valid <= stage_two;
    end
  end

  // Every layout starts the TCP header at 2 modulo 4, so only the header
  // length's words are registered
  hdr_t       header;
  logic [4:0] header_words;

  always_comb begin
    hdr         = header;
    hdr.hdr_len = {header_words, 2'b10};
  end

  always_ff @(posedge clk) begin
    if (stage_two) begin
      header.flow_id     <= head_flow_id;
      header.candidate   <= cfg_coalesce && head_tcp && (tcp_plain || tcp_stamped) && flags_ok && payload_ok && size_ok;
      header.is_ip       <= head_ip;
      header.ended       <= early_end || late_end;
      header.end_ok      <= early_end ? early_good : frame_good;
      header.rx_len      <= early_end ? early_length : 17'd64 + {11'b0, keep_count};
      header.vlans       <= head_vlans;
      header.ipv6        <= |head_layout[5:3];
      header.ts          <= tcp_stamped;
      header.seq         <= tcp_seq;
      header.ack         <= tcp_ack;
      header.window      <= tcp_window;
      header.tsval       <= tcp_tsval;
      header.tsecr       <= tcp_tsecr;
      header.psh         <= tcp_flags[3];
      header.ecn         <= head_ecn;
      header.ip_len      <= head_ip_length;
      header.ip_csum     <= head_layout[2] ? {bt_data[7:0], bt_data[15:8]} : head_checksum;
      header.tcp_hdr_len <= {tcp_offset[7:4], 2'b00};
      header_words       <= mid_l4[6:2] + {1'b0, tcp_offset[7:4]};
      header.payload_len <= tcp_stamped ? mid_payload_32 : mid_payload_20;
      header.frame_len   <= mid_frame_length;
      // For a candidate, size_ok holds, so the room is not negative. The CHK
      // stage tests the flow's bytes against it with one compare.
      header.buf_room    <= cfg_buf_size - mid_frame_length;
      header.buf_size    <= cfg_buf_size;
    end
  end

  // ends of frames that outlast the header window
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= live && cycle_index == 2'd3 && frame_end;
    end
    end_ok <= frame_good;
  end

  // beat stream to the packer
  always_ff @(posedge clk) begin
    if (rst) begin
      bt_first <= 1'b0;
      bt_end   <= 1'b0;
    end else begin
      bt_first <= lk_first;
      bt_end   <= frame_end;
    end
    bt_ok    <= frame_good;
    bt_count <= keep_count;
    bt_data  <= port_data;
  end

  // counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_rx_frame <= 1'b0;
      ev_drop_bad <= 1'b0;
    end else begin
      ev_rx_frame <= lk_first || runt;
      ev_drop_bad <= runt || (frame_end && !frame_good);
    end
  end

endmodule
