// Register port and register file

module rsc_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        set_coalesce,
  output logic        set_timeout_en,
  output logic [15:0] set_timeout,
  output logic [4:0]  set_buf_log2,
  output logic        settings_write,
  input  logic        settings_synced,
  output logic        count_start,
  output logic [3:0]  count_index,
  input  logic        count_done,
  input  logic [31:0] count_value,
  input  logic        exchange_busy,
  input  logic        core_offline,
  input  logic        core_ready_seen
);

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_BUF_SIZE = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT  = 12'h00C;
  localparam logic [11:0] ADDR_STATUS   = 12'h010;
  localparam logic [31:0] ID_VALUE      = 32'h52534301;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_WAIT,
    COUNT_WAIT,
    ACK,
    SKIP
  } state_e;

  state_e      state;
  logic        request;
  logic        write;
  logic [11:0] address;
  logic [15:0] write_data;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write      <= reg_we;
    address    <= reg_addr;
    write_data <= reg_wdata[15:0];
  end

  // No register has fields above bit 15.
  logic [15:0] unused_write_bits;
  assign unused_write_bits = reg_wdata[31:16];

  // decode
  logic is_setting;
  logic is_counter;
  logic start;

  assign is_setting = address == ADDR_CTRL || address == ADDR_BUF_SIZE || address == ADDR_TIMEOUT;
  assign is_counter = address[11:8] == 4'h1 && address[7:2] < 6'd10 && address[1:0] == 2'b00;
  assign start      = state == IDLE && request && !exchange_busy;

  assign count_index    = address[5:2];
  assign settings_write = start && write && is_setting;
  assign count_start    = start && !write && is_counter && !core_offline;

  // register file on its own gated clock
  logic       file_clk;
  logic [1:0] control;

  rsc_clk_gate u_file_gate (
    .clk         (clk),
    .enable      (rst || settings_write),
    .test_enable (test_enable),
    .gated_clk   (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (rst) begin
      control      <= 2'b11;
      set_buf_log2 <= 5'h10;
      set_timeout  <= 16'h0080;
    end else if (address == ADDR_CTRL) begin
      control <= write_data[1:0];
    end else if (address == ADDR_BUF_SIZE) begin
      set_buf_log2 <= write_data[4:0];
    end else begin
      set_timeout <= write_data[15:0];
    end
  end

  assign set_coalesce   = control[0];
  assign set_timeout_en = control[1];

  // read mux
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CTRL:     read_value = {30'd0, control};
      ADDR_BUF_SIZE: read_value = {27'd0, set_buf_log2};
      ADDR_TIMEOUT:  read_value = {16'd0, set_timeout};
      ADDR_STATUS:   read_value = {31'd0, core_ready_seen};
      default:       read_value = 32'd0;
    endcase
  end

  // Finish an access: acknowledge for one cycle, then skip one more cycle
  // because the port register still holds the request of the ack cycle.
  logic        finish;
  logic [31:0] finish_data;

  always_comb begin
    finish      = 1'b0;
    finish_data = 32'd0;
    case (state)
      IDLE: begin
        if (start) begin
          if (write) begin
            finish = !is_setting;
          end else if (is_counter) begin
            finish = core_offline;
          end else begin
            finish      = 1'b1;
            finish_data = read_value;
          end
        end
      end
      WRITE_WAIT: begin
        finish = settings_synced || core_offline;
      end
      COUNT_WAIT: begin
        finish      = count_done || core_offline;
        finish_data = count_done ? count_value : 32'd0;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (finish) begin
      state <= ACK;
    end else if (settings_write) begin
      state <= WRITE_WAIT;
    end else if (count_start) begin
      state <= COUNT_WAIT;
    end else if (state == ACK) begin
      state <= SKIP;
    end else if (state == SKIP) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else if (finish) begin
      reg_rdata <= finish_data;
    end
  end

endmodule
