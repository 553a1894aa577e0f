// Flush unit

module rsc_flush
  import rsc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               cfg_timeout_en,
  input  logic [15:0]        cfg_timeout,
  output logic               tick,
  output logic [5:0]         scan_set,
  input  logic [WAYS-1:0]    scan_expired,
  input  logic               scan_hold,
  output logic               flush_request,
  output logic [1:0]         flush_way,
  input  logic [250:0]       close_state,
  input  logic [23:0]        close_flow_id,
  input  logic [2:0]         close_cause,
  output logic [ENTRY_W-1:0] close_entry,
  output logic [127:0]       close_cpl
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

  // Tick generator
  logic       scan_on;
  logic [7:0] prescale;
  logic [15:0] period;

  assign scan_on = cfg_timeout_en && cfg_timeout != 16'd0;

  always_ff @(posedge clk) begin
    if (rst || !scan_on) begin
      prescale <= '0;
      period   <= '0;
      tick     <= 1'b0;
    end else begin
      prescale <= prescale + 8'd1;
      tick     <= 1'b0;
      if (prescale == 8'hff) begin
        if ({1'b0, period} + 17'd1 >= {1'b0, cfg_timeout}) begin
          period <= '0;
          tick   <= 1'b1;
        end else begin
          period <= period + 16'd1;
        end
      end
    end
  end

  // Age scan
  logic [1:0] lowest_expired;

  always_comb begin
    lowest_expired = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (scan_expired[w]) begin
        lowest_expired = 2'(w);
      end
    end
  end

  // Hold the pointer on a set while it still has an expired flow, so the
  // flush of every such way is retried until it has been issued.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_set      <= '0;
      flush_request <= 1'b0;
      flush_way     <= '0;
    end else if (!scan_on || scan_hold) begin
      flush_request <= 1'b0;
    end else if (|scan_expired) begin
      flush_request <= 1'b1;
      flush_way     <= lowest_expired;
    end else begin
      flush_request <= 1'b0;
      scan_set      <= scan_set + 6'd1;
    end
  end

  // Close fields
  /* verilator lint_off UNUSEDSIGNAL */
  flow_state_t state;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  tcp_len;
  logic [6:0]  hdr_len;
  logic [15:0] ip_len;
  logic [15:0] ip_csum;
  logic [16:0] buf_len;
  logic [7:0]  flags;
  logic        rewrite;

  assign state   = flow_state_t'(close_state);
  assign tcp_len = state.ts ? 7'd32 : 7'd20;
  assign hdr_len = 7'd14 + {3'd0, state.vlans, 2'b00} + (state.ipv6 ? 7'd40 : 7'd20) + tcp_len;
  assign ip_len  = state.byte_count + {9'd0, tcp_len} + (state.ipv6 ? 16'd0 : 16'd20);
  assign ip_csum = state.ipv6 ? 16'd0 : ~ones_add(state.csum_sum, ip_len);
  assign buf_len = {1'b0, state.byte_count} + {10'd0, hdr_len};
  assign flags   = state.psh ? 8'h18 : 8'h10;
  assign rewrite = state.seg_count >= 16'd2;

  // Close entry
  always_comb begin
    close_entry = '0;
    if (rewrite) begin
      close_entry[15:0]    = ip_len;
      close_entry[31:16]   = ip_csum;
      close_entry[63:32]   = state.ack;
      close_entry[79:64]   = state.window;
      close_entry[87:80]   = flags;
      close_entry[119:88]  = state.tsval;
      close_entry[151:120] = state.tsecr;
      close_entry[203:152] = state.buf_addr;
      close_entry[205:204] = state.vlans;
      close_entry[206]     = state.ipv6;
      close_entry[207]     = state.ts;
      close_entry[E_KIND_LO+1:E_KIND_LO] = KIND_REWRITE;
    end else begin
      close_entry[E_KIND_LO+1:E_KIND_LO] = KIND_MARKER;
    end
    close_entry[E_MARK] = 1'b1;
  end

  // Completion
  always_comb begin
    close_cpl          = '0;
    close_cpl[51:0]    = state.buf_addr;
    close_cpl[68:52]   = buf_len;
    close_cpl[84:69]   = state.seg_count;
    close_cpl[108:85]  = close_flow_id;
    close_cpl[111:109] = close_cause;
    close_cpl[119:113] = hdr_len;
  end

endmodule
