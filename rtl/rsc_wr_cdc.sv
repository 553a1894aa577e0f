// Write FIFO crossing and host write side

module rsc_wr_cdc
  import rsc_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               core_clear,
  input  logic               wf_push,
  input  logic [ENTRY_W-1:0] wf_entry,
  output logic [6:0]         wf_free,
  output logic               core_zero,

  input  logic               dma_clk,
  input  logic               dma_rst,
  input  logic               dma_clear,
  output logic               dma_zero,

  output logic               wr_valid,
  input  logic               wr_ready,
  output logic [63:0]        wr_addr,
  output logic [255:0]       wr_data,
  output logic [31:0]        wr_strb,

  input  logic               cf_valid,
  input  logic [127:0]       cf_data,
  output logic               cf_pop,
  output logic               cpl_valid,
  input  logic               cpl_ready,
  output logic [127:0]       cpl_data
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [6:0]         write_pointer;
  logic [6:0]         write_gray;
  logic [6:0]         write_gray_seen;
  logic [6:0]         write_pointer_seen;
  logic [6:0]         read_pointer;
  logic [6:0]         read_gray;
  logic [6:0]         read_gray_seen;
  logic [6:0]         read_pointer_seen;
  logic               read_enable;
  logic [ENTRY_W-1:0] read_word;

  // ------------------------------------------------------------------
  // core side

  logic       write_enable;
  logic [6:0] write_next;

  assign write_enable = wf_push && !core_rst;
  assign write_next   = write_pointer + 7'(write_enable);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
    end
  end

  rsc_sync #(.WIDTH(7)) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  always_ff @(posedge core_clk) begin
    read_pointer_seen <= from_gray(read_gray_seen);
  end

  // Count this edge's push into the free count, so it never runs ahead.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wf_free <= '0;
    end else begin
      wf_free <= 7'd64 - (write_next - read_pointer_seen);
    end
  end

  assign core_zero = write_gray == '0 && read_gray_seen == '0;

  // ------------------------------------------------------------------
  // storage: macros 0 to 3 hold bits 255:0, macros 4 and 5 bits 383:256

  for (genvar m = 0; m < 6; m++) begin : g_macro
    rsc_sram_2c u_ram (
      .wclk  (core_clk),
      .we    (write_enable),
      .waddr (write_pointer[5:0]),
      .wdata (wf_entry[64*m +: 64]),
      .rclk  (dma_clk),
      .re    (read_enable),
      .raddr (read_pointer[5:0]),
      .rdata (read_word[64*m +: 64])
    );
  end

  // ------------------------------------------------------------------
  // dma side pointers

  logic available;

  rsc_sync #(.WIDTH(7)) u_write_sync (
    .clk (dma_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  always_ff @(posedge dma_clk) begin
    write_pointer_seen <= from_gray(write_gray_seen);
  end

  assign available = write_pointer_seen != read_pointer;

  always_ff @(posedge dma_clk) begin
    if (dma_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 7'd1;
      read_gray    <= to_gray(read_pointer + 7'd1);
    end
  end

  assign dma_zero = read_gray == '0 && write_gray_seen == '0;

  // ------------------------------------------------------------------
  // entry register behind the macro read

  logic               pending;
  logic               entry_valid;
  logic [351:0]       entry;
  logic [1:0]         step;

  logic [1:0]         kind;
  logic               is_write;
  logic               is_rewrite;
  logic               is_marker;
  logic [1:0]         marks;
  logic               last_step;
  logic               last_write;
  logic               accept;
  logic               offer;
  logic               push;
  logic               marker_consume;
  logic               entry_release;
  logic               capture;
  logic               surely_free;

  // output buffer slots, slot 0 drives the wr_ port
  logic [2:0]         slot_valid;
  logic [58:0]        slot_addr [3];
  logic [255:0]       slot_data [3];
  logic [31:0]        slot_strb [3];
  logic [1:0]         slot_credit [3];

  logic [58:0]        incoming_addr;
  logic [255:0]       incoming_data;
  logic [31:0]        incoming_strb;
  logic [1:0]         incoming_credit;

  // Bits 383:352 of an entry are always zero.
  logic [31:0] unused_entry_bits;
  assign unused_entry_bits = read_word[383:352];

  assign kind       = entry[E_KIND_LO +: 2];
  assign is_write   = kind == KIND_WRITE;
  assign is_rewrite = kind == KIND_REWRITE;
  assign is_marker  = !is_write && !is_rewrite;
  assign marks      = 2'(entry[E_MARK]) + 2'(entry[E_MARK2]);

  assign accept = slot_valid[0] && wr_ready;
  assign offer  = entry_valid && !is_marker;

  // ------------------------------------------------------------------
  // rewrite expansion into buffer bytes 0 to 95

  logic [7:0]  image_byte [96];
  logic [95:0] image_mask;
  logic        second_used;
  logic        third_used;
  logic [1:0]  next_step;

  always_comb begin
    int l3;
    int l4;

    for (int p = 0; p < 96; p++) begin
      image_byte[p] = 8'h00;
    end
    image_mask = '0;

    // place the fields of each of the six layouts
    for (int v = 0; v < 3; v++) begin
      for (int ip6 = 0; ip6 < 2; ip6++) begin
        l3 = 14 + 4 * v;
        l4 = l3 + (ip6 == 1 ? 40 : 20);
        if (entry[205:204] == 2'(v) && entry[206] == 1'(ip6)) begin
          if (ip6 == 0) begin
            image_byte[l3 + 2]  = entry[15:8];
            image_byte[l3 + 3]  = entry[7:0];
            image_byte[l3 + 10] = entry[31:24];
            image_byte[l3 + 11] = entry[23:16];
            image_mask[l3 + 2 +: 2]  = 2'b11;
            image_mask[l3 + 10 +: 2] = 2'b11;
          end else begin
            image_byte[l3 + 4] = entry[15:8];
            image_byte[l3 + 5] = entry[7:0];
            image_mask[l3 + 4 +: 2] = 2'b11;
          end

          for (int b = 0; b < 4; b++) begin
            image_byte[l4 + 8 + b] = entry[63 - 8*b -: 8];
          end
          image_byte[l4 + 13] = entry[87:80];
          image_byte[l4 + 14] = entry[79:72];
          image_byte[l4 + 15] = entry[71:64];
          image_mask[l4 + 8 +: 4]  = 4'hf;
          image_mask[l4 + 13 +: 3] = 3'b111;

          if (entry[207]) begin
            for (int b = 0; b < 4; b++) begin
              image_byte[l4 + 24 + b] = entry[119 - 8*b -: 8];
              image_byte[l4 + 28 + b] = entry[151 - 8*b -: 8];
            end
            image_mask[l4 + 24 +: 8] = 8'hff;
          end
        end
      end
    end
  end

  // Write only the 32-byte windows that hold a field. Window 0 always holds
  // the IP length, but window 1 is empty for IPv6 behind a VLAN tag.
  assign second_used = |image_mask[63:32];
  assign third_used  = |image_mask[95:64];
  assign last_step   = step == 2'd2
                    || (step == 2'd1 && !third_used)
                    || (step == 2'd0 && !second_used && !third_used);
  assign next_step   = (step == 2'd0 && !second_used) ? 2'd2 : step + 2'd1;
  assign last_write  = is_write || last_step;

  // select the host write of this step
  always_comb begin
    if (is_write) begin
      incoming_addr   = entry[E_ADDR_LO +: 59];
      incoming_data   = entry[255:0];
      incoming_strb   = entry[E_STRB_LO +: 32];
      incoming_credit = marks;
    end else begin
      incoming_addr = {entry[203:152], 5'd0, step};
      for (int b = 0; b < 32; b++) begin
        incoming_data[8*b +: 8] = image_byte[32*step + b];
      end
      incoming_strb   = image_mask[32*step +: 32];
      incoming_credit = last_step ? marks : 2'd0;
    end
  end

  // ------------------------------------------------------------------
  // macro read and entry register

  // A marker-only entry waits for the output buffer to drain, so that its
  // credit never overtakes a write of an earlier entry.
  assign push           = offer && (accept || !slot_valid[2]);
  assign marker_consume = entry_valid && is_marker && !slot_valid[0];
  assign entry_release  = !entry_valid || (push && last_write) || marker_consume;
  assign capture        = pending && entry_release;

  // Decide the read without wr_ready: the macro output must be taken at the
  // read edge whatever the host does.
  assign surely_free = !entry_valid
                    || (!is_marker && last_write && !slot_valid[2])
                    || (is_marker && !slot_valid[0]);

  assign read_enable = !dma_rst && available && (!pending || surely_free);

  always_ff @(posedge dma_clk) begin
    if (dma_rst) begin
      pending <= 1'b0;
    end else begin
      pending <= read_enable || (pending && !capture);
    end
  end

  always_ff @(posedge dma_clk) begin
    if (dma_rst) begin
      entry_valid <= 1'b0;
      step        <= 2'd0;
    end else if (capture) begin
      entry_valid <= 1'b1;
      step        <= 2'd0;
    end else if (entry_release) begin
      entry_valid <= 1'b0;
      step        <= 2'd0;
    end else if (push) begin
      step <= next_step;
    end
  end

  always_ff @(posedge dma_clk) begin
    if (capture) begin
      entry <= read_word[351:0];
    end
  end

  // ------------------------------------------------------------------
  // three-entry output buffer

  // Work out for each slot where its next content comes from, with and
  // without an acceptance, and let wr_ready pick at the last mux so that the
  // port input stays close to the flip-flops. Source 0 keeps the slot, 1 takes
  // the slot above, 2 takes the incoming write.
  logic [1:0] source_hold [3];
  logic [1:0] source_take [3];
  logic [2:0] valid_hold;
  logic [2:0] valid_take;
  logic [2:0] below_valid;
  logic [2:0] above_valid;

  assign below_valid = {slot_valid[1], slot_valid[0], 1'b1};
  assign above_valid = {1'b0, slot_valid[2], slot_valid[1]};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (slot_valid[i]) begin
        source_hold[i] = 2'd0;
        valid_hold[i]  = 1'b1;
      end else begin
        source_hold[i] = 2'd2;
        valid_hold[i]  = offer && below_valid[i];
      end

      if (above_valid[i]) begin
        source_take[i] = 2'd1;
        valid_take[i]  = 1'b1;
      end else begin
        source_take[i] = 2'd2;
        valid_take[i]  = offer && slot_valid[i];
      end
    end
  end

  always_ff @(posedge dma_clk) begin
    if (dma_rst) begin
      slot_valid <= '0;
    end else if (accept) begin
      slot_valid <= valid_take;
    end else begin
      slot_valid <= valid_hold;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic [1:0]   source;
    logic [58:0]  above_addr;
    logic [255:0] above_data;
    logic [31:0]  above_strb;
    logic [1:0]   above_credit;

    assign source = accept ? source_take[i] : source_hold[i];

    if (i < 2) begin : g_above
      assign above_addr   = slot_addr[i+1];
      assign above_data   = slot_data[i+1];
      assign above_strb   = slot_strb[i+1];
      assign above_credit = slot_credit[i+1];
    end else begin : g_top
      assign above_addr   = '0;
      assign above_data   = '0;
      assign above_strb   = '0;
      assign above_credit = '0;
    end

    always_ff @(posedge dma_clk) begin
      if (source == 2'd1) begin
        slot_addr[i]   <= above_addr;
        slot_data[i]   <= above_data;
        slot_strb[i]   <= above_strb;
        slot_credit[i] <= above_credit;
      end else if (source == 2'd2) begin
        slot_addr[i]   <= incoming_addr;
        slot_data[i]   <= incoming_data;
        slot_strb[i]   <= incoming_strb;
        slot_credit[i] <= incoming_credit;
      end
    end
  end

  assign wr_valid = slot_valid[0];
  assign wr_addr  = {slot_addr[0], 5'd0};
  assign wr_data  = slot_data[0];
  assign wr_strb  = slot_strb[0];

  // ------------------------------------------------------------------
  // marker credits and completion release

  logic [7:0] credits;
  logic [7:0] credits_hold;
  logic [7:0] credits_take;
  logic [7:0] credits_next;
  logic       release_completion;

  // Precompute the outcomes so that wr_ready and cpl_ready only select one.
  // An acceptance and a marker-only entry never meet in one cycle.
  assign credits_hold       = credits + 8'(marker_consume ? marks : 2'd0);
  assign credits_take       = credits + 8'(slot_credit[0]);
  assign release_completion = cf_valid && credits != 8'd0 && (!cpl_valid || cpl_ready);
  assign cf_pop             = release_completion;

  always_comb begin
    case ({accept, release_completion})
      2'b00:   credits_next = credits_hold;
      2'b01:   credits_next = credits_hold - 8'd1;
      2'b10:   credits_next = credits_take;
      default: credits_next = credits_take - 8'd1;
    endcase
  end

  always_ff @(posedge dma_clk) begin
    if (dma_rst) begin
      credits <= 8'd0;
    end else begin
      credits <= credits_next;
    end
  end

  always_ff @(posedge dma_clk) begin
    if (dma_rst) begin
      cpl_valid <= 1'b0;
    end else if (release_completion) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge dma_clk) begin
    if (release_completion) begin
      cpl_data <= cf_data;
    end
  end

endmodule
