// Rottnest-RSC bench frames

package rsc_frame_pkg;

  // Seeded generator, so that every run is repeatable
  class rsc_rand;
    longint unsigned state;

    function new(longint unsigned seed = 1);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int range(int lo, int hi);
      return lo + int'(next() % 32'(hi - lo + 1));
    endfunction
  endclass

  class rsc_frame;
    byte unsigned data[];
    int unsigned flow_id;
    int l3;
    int l4;
    int hole_beat = -1;
    int hole_lane = 0;
    int gap_after = -1;
    int gap_len = 1;
    int idle_before = 0;
    int uid;
    bit model_skip;
    bit probe;
    bit defer;
    bit delivered;
    string note;
    real t_capture;

    function int beats();
      return (data.size() + 31) / 32;
    endfunction
  endclass

  typedef struct {
    int unsigned flow_id;
    bit ipv6;
    int vlan;
    bit ts;
    int unsigned seq;
    int unsigned ack;
    int win;
    int flags;
    int payload;
    int unsigned tsval;
    int unsigned tsecr;
    int ecn;
    int min_len;
  } tcp_spec_t;

  int unsigned frame_uid = 0;

  function automatic tcp_spec_t tcp_spec(int unsigned flow_id, bit ipv6, int vlan, bit ts,
                                         int unsigned seq, int payload);
    tcp_spec_t s;
    s.flow_id = flow_id;
    s.ipv6 = ipv6;
    s.vlan = vlan;
    s.ts = ts;
    s.seq = seq;
    s.ack = 32'h1000_0000 + flow_id * 32'h101;
    s.win = 16'h2000 + (flow_id & 16'hFF);
    s.flags = 8'h10;
    s.payload = payload;
    s.tsval = 32'h7000_0000 + seq / 64;
    s.tsecr = 32'h3000_0000 + flow_id;
    s.ecn = 2;
    s.min_len = 60;
    return s;
  endfunction

  function automatic void put16(rsc_frame f, int pos, int value);
    f.data[pos] = 8'(value >> 8);
    f.data[pos + 1] = 8'(value);
  endfunction

  function automatic void put32(rsc_frame f, int pos, int unsigned value);
    f.data[pos] = 8'(value >> 24);
    f.data[pos + 1] = 8'(value >> 16);
    f.data[pos + 2] = 8'(value >> 8);
    f.data[pos + 3] = 8'(value);
  endfunction

  function automatic int ip4_checksum(rsc_frame f, int l3);
    int unsigned sum = 0;
    for (int i = 0; i < 20; i += 2) begin
      if (i != 10)
        sum += {f.data[l3 + i], f.data[l3 + i + 1]};
    end
    while (sum >> 16)
      sum = (sum & 16'hFFFF) + (sum >> 16);
    return int'(~sum & 16'hFFFF);
  endfunction

  // Build the Ethernet header with its VLAN tags and EtherType
  function automatic void put_ethernet(rsc_frame d, int unsigned flow_id, int vlan, int ethertype);
    d.data[0] = 8'h02;
    d.data[5] = 8'h01;
    d.data[6] = 8'h02;
    d.data[7] = 8'hAB;
    put32(d, 8, flow_id);
    if (vlan == 2) begin
      put16(d, 12, 16'h88A8);
      put16(d, 14, 16'h0064);
      put16(d, 16, 16'h8100);
      put16(d, 18, 16'h0C8 + (flow_id & 16'hF));
    end else if (vlan == 1) begin
      put16(d, 12, 16'h8100);
      put16(d, 14, 16'h0C8 + (flow_id & 16'hF));
    end
    put16(d, 12 + 4 * vlan, ethertype);
  endfunction

  function automatic void fill_payload(rsc_frame d, int from, int upto, int unsigned flow_id,
                                       int unsigned seq);
    rsc_rand r = new({32'(flow_id), seq});
    for (int i = from; i < upto; i++)
      d.data[i] = 8'(r.next());
  endfunction

  function automatic rsc_frame tcp_frame(tcp_spec_t s);
    rsc_frame f = new();
    int l3 = 14 + 4 * s.vlan;
    int iph = s.ipv6 ? 40 : 20;
    int l4 = l3 + iph;
    int tcp_len = s.ts ? 32 : 20;
    int hdr = l4 + tcp_len;
    int total = hdr + s.payload;
    int len = total < s.min_len ? s.min_len : total;
    f.data = new[len];
    foreach (f.data[i])
      f.data[i] = 8'h00;
    put_ethernet(f, s.flow_id, s.vlan, s.ipv6 ? 16'h86DD : 16'h0800);
    if (!s.ipv6) begin
      f.data[l3] = 8'h45;
      f.data[l3 + 1] = 8'(8'h28 | s.ecn);
      put16(f, l3 + 2, iph + tcp_len + s.payload);
      put16(f, l3 + 4, 16'(s.seq ^ s.flow_id));
      put16(f, l3 + 6, 16'h4000);
      f.data[l3 + 8] = 8'd64;
      f.data[l3 + 9] = 8'd6;
      put32(f, l3 + 12, 32'h0A00_0000 | (s.flow_id & 32'hFFFF));
      put32(f, l3 + 16, 32'hC0A8_0001 + (s.flow_id >> 16));
      put16(f, l3 + 10, ip4_checksum(f, l3));
    end else begin
      f.data[l3] = 8'h60 | 8'h0A;
      f.data[l3 + 1] = 8'(((s.ecn & 3) << 4) | 4'h3);
      put16(f, l3 + 2, 16'h1234 ^ 16'(s.flow_id));
      put16(f, l3 + 4, tcp_len + s.payload);
      f.data[l3 + 6] = 8'd6;
      f.data[l3 + 7] = 8'd64;
      put32(f, l3 + 8, 32'h2001_0DB8);
      put32(f, l3 + 20, s.flow_id);
      put32(f, l3 + 24, 32'h2001_0DB8);
      put32(f, l3 + 36, 32'h0000_0001 + (s.flow_id >> 8));
    end
    put16(f, l4, 16'hC000 + (s.flow_id & 16'hFFF));
    put16(f, l4 + 2, 16'd443);
    put32(f, l4 + 4, s.seq);
    put32(f, l4 + 8, s.ack);
    f.data[l4 + 12] = 8'((tcp_len / 4) << 4);
    f.data[l4 + 13] = 8'(s.flags);
    put16(f, l4 + 14, s.win);
    put16(f, l4 + 16, 16'(s.seq * 7 + s.flow_id));
    if (s.ts) begin
      f.data[l4 + 20] = 8'h01;
      f.data[l4 + 21] = 8'h01;
      f.data[l4 + 22] = 8'h08;
      f.data[l4 + 23] = 8'h0A;
      put32(f, l4 + 24, s.tsval);
      put32(f, l4 + 28, s.tsecr);
    end
    fill_payload(f, hdr, total, s.flow_id, s.seq);

    // Pad short frames with a marker value that must never reach a buffer
    for (int i = total; i < len; i++)
      f.data[i] = 8'hEE;
    f.flow_id = s.flow_id;
    f.l3 = l3;
    f.l4 = l4;
    f.uid = frame_uid++;
    return f;
  endfunction

  // Non-IP frame of a given length
  function automatic rsc_frame raw_frame(int unsigned flow_id, int len, int ethertype = 16'h88B5);
    rsc_frame f = new();
    f.data = new[len];
    foreach (f.data[i])
      f.data[i] = 8'h00;
    put_ethernet(f, flow_id, 0, ethertype);
    fill_payload(f, 14, len, flow_id ^ 32'h00A5_0000, 32'(len) + frame_uid);
    f.flow_id = flow_id;
    f.l3 = 14;
    f.l4 = 34;
    f.uid = frame_uid++;
    return f;
  endfunction

  function automatic void refresh_ip4_checksum(rsc_frame f);
    put16(f, f.l3 + 10, ip4_checksum(f, f.l3));
  endfunction

  // In-sequence segments of one TCP connection
  class rsc_flow;
    int unsigned id;
    bit ipv6;
    int vlan;
    bit ts;
    int unsigned seq;
    int unsigned ack;
    int unsigned tsval;
    int win;
    int ecn = 2;

    function void setup(int unsigned id_value, bit ipv6_value, int vlan_value, bit ts_value);
      id = id_value;
      ipv6 = ipv6_value;
      vlan = vlan_value;
      ts = ts_value;
      seq = 32'h0100_0000 ^ (id_value * 32'h9E37);
      ack = 32'h5000_0000 + id_value;
      tsval = 32'h0200_0000 + id_value * 16;
      win = 16'h4000 + (id_value & 16'h0FFF);
    endfunction

    function int header();
      return 14 + 4 * vlan + (ipv6 ? 40 : 20) + (ts ? 32 : 20);
    endfunction

    function tcp_spec_t spec(int payload, int flags);
      tcp_spec_t s = tcp_spec(id, ipv6, vlan, ts, seq, payload);
      s.ack = ack;
      s.win = win;
      s.tsval = tsval;
      s.tsecr = 32'h3000_0000 + id + tsval / 2;
      s.flags = flags;
      s.ecn = ecn;
      return s;
    endfunction

    function void advance(int payload);
      seq += 32'(payload);
      ack += 32'd977;
      tsval += 32'd3;
      win = 16'h4000 + ((win + 16'd37) & 16'h0FFF);
    endfunction

    function rsc_frame seg(int payload, int flags = 8'h10);
      rsc_frame f = tcp_frame(spec(payload, flags));
      advance(payload);
      return f;
    endfunction

    // Segment whose frame is exactly len bytes long
    function rsc_frame seg_len(int len, int flags = 8'h10);
      return seg(len - header(), flags);
    endfunction

    function rsc_frame pure_ack();
      rsc_frame f = tcp_frame(spec(0, 8'h10));
      advance(0);
      return f;
    endfunction
  endclass

  // Constructor arguments are passed through a factory, which keeps computed
  // arguments intact in Verilator
  function automatic rsc_flow new_flow(int unsigned id_value, bit ipv6_value = 0, int vlan_value = 0,
                                       bit ts_value = 1);
    rsc_flow f = new();
    f.setup(id_value, ipv6_value, vlan_value, ts_value);
    return f;
  endfunction

endpackage
