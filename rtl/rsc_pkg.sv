// Rottnest-RSC shared types

package rsc_pkg;

  // Ways of the context store: three at level rsc, four at the four-way
  // derivative rsc4, whose design file defines RSC_FOUR_WAYS
`ifdef RSC_FOUR_WAYS
  localparam int CTX_WAYS = 4;
`else
  localparam int CTX_WAYS = 3;
`endif

  // actions
  typedef enum logic [2:0] {
    ACT_NONE   = 3'd0,
    ACT_DROP   = 3'd1,
    ACT_OPEN   = 3'd2,
    ACT_APPEND = 3'd3,
    ACT_PASS   = 3'd4
  } action_e;

  // close causes, as in the completion
  localparam logic [2:0] CAUSE_TIMEOUT  = 3'd0;
  localparam logic [2:0] CAUSE_ORDER    = 3'd1;
  localparam logic [2:0] CAUSE_INELIG   = 3'd2;
  localparam logic [2:0] CAUSE_LENGTH   = 3'd3;
  localparam logic [2:0] CAUSE_FULL     = 3'd4;
  localparam logic [2:0] CAUSE_EVICT    = 3'd5;
  localparam logic [2:0] CAUSE_SINGLE   = 3'd6;

  // write FIFO entry kinds
  localparam logic [1:0] KIND_WRITE   = 2'd0;
  localparam logic [1:0] KIND_REWRITE = 2'd1;
  localparam logic [1:0] KIND_MARKER  = 2'd2;

  // write FIFO entry field positions
  localparam int unsigned E_STRB_LO = 256;
  localparam int unsigned E_ADDR_LO = 288;
  localparam int unsigned E_KIND_LO = 348;
  localparam int unsigned E_MARK    = 350;
  localparam int unsigned E_MARK2   = 351;
  localparam int unsigned ENTRY_W   = 384;

  // header fields of one frame, valid at CHK
  typedef struct packed {
    logic [23:0] flow_id;
    logic        candidate;
    logic        is_ip;
    logic        ended;
    logic        end_ok;
    logic [16:0] rx_len;
    logic [1:0]  vlans;
    logic        ipv6;
    logic        ts;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic [31:0] tsval;
    logic [31:0] tsecr;
    logic        psh;
    logic [1:0]  ecn;
    logic [15:0] ip_len;
    logic [15:0] ip_csum;
    logic [5:0]  tcp_hdr_len;
    logic [6:0]  hdr_len;
    logic [15:0] payload_len;
    logic [16:0] frame_len;
    logic [16:0] buf_room;     // buffer size less frame_len
    logic [16:0] buf_size;     // taken with the header, for every check and write of the frame
  } hdr_t;

  // decision handed from CHK to the packer
  typedef struct packed {
    action_e              action;
    logic [5:0]           set;
    logic [1:0]           way;
    logic                 close;
    logic [ENTRY_W-1:0]   close_entry;
    logic [127:0]         close_cpl;
    logic [51:0]          buf_addr;
    logic [16:0]          dst_offset;
    logic [6:0]           src_start;
    logic [16:0]          src_end;      // first frame byte not written
    logic [16:0]          buf_size;
    logic [23:0]          flow_id;
  } op_t;

endpackage
