// The port formats and codes that the bench expects, written from the
// interface document (sections Receive event, Doorbell, Packet builder
// request, Completion, Queue pair context, Event processing, Configuration
// commands, Registers and Counters). The bench imports this package and not
// the RTL's tpe_pkg, so a wrong code or field in the RTL's package shows at
// the ports as a difference from these values.
package tpe_tb_pkg;

  // widths at the ports
  localparam int QP_W = 11;                   // qpn bits 10:0 select one of 2,048 QPs
  localparam int RX_W = 160;
  localparam int DB_W = 128;
  localparam int PB_W = 192;
  localparam int CQ_W = 128;
  localparam int CTX_W = 224;

  // stored codewords: bits 119:0 data, 127:120 check bits
  localparam int CODE_W = 128;
  localparam int CODE_DATA_W = 120;

  // receive event (rx_data)
  localparam int RX_QP_LSB = 0;
  localparam int RX_OPCODE_LSB = 24;
  localparam int RX_PSN_LSB = 32;
  localparam int RX_LENGTH_LSB = 56;
  localparam int RX_ACKREQ_BIT = 72;
  localparam int RX_SOLICITED_BIT = 73;
  localparam int RX_CREDIT_LSB = 80;
  localparam int RX_MSN_LSB = 88;

  localparam logic [7:0] OP_REQ = 8'h00;
  localparam logic [7:0] OP_REQ_LAST = 8'h01;
  localparam logic [7:0] OP_ACK = 8'h10;
  localparam logic [7:0] OP_NAK = 8'h11;

  // doorbell (db_data)
  localparam int DB_QP_LSB = 0;
  localparam int DB_OPCODE_LSB = 24;
  localparam int DB_NPKTS_LSB = 32;
  localparam int DB_TAG_LSB = 48;

  localparam logic [7:0] OP_POST = 8'h01;

  // packet builder request (pb_data bits 7:0)
  localparam logic [7:0] PB_SEND = 8'h01;
  localparam logic [7:0] PB_RETX = 8'h02;
  localparam logic [7:0] PB_ACK = 8'h03;
  localparam logic [7:0] PB_NAK = 8'h04;

  // completion (cq_data): type, bits 7:0, and status, bits 103:96
  localparam logic [7:0] CQ_SEND_DONE = 8'h01;
  localparam logic [7:0] CQ_RECV = 8'h02;
  localparam logic [7:0] CQ_ERROR = 8'h03;

  localparam logic [7:0] ST_OK = 8'd0;
  localparam logic [7:0] ST_RETRY_EXCEEDED = 8'd1;
  localparam logic [7:0] ST_ECC = 8'd2;
  localparam logic [7:0] ST_QP_NOT_READY = 8'd3;
  localparam logic [7:0] ST_WINDOW_FULL = 8'd4;
  localparam logic [7:0] ST_NO_CREDIT = 8'd5;
  localparam logic [7:0] ST_BAD_REQUEST = 8'd6;

  // queue pair states (context bits 1:0)
  localparam logic [1:0] QPS_RESET = 2'd0;
  localparam logic [1:0] QPS_RTS = 2'd1;
  localparam logic [1:0] QPS_ERROR = 2'd2;

  // queue pair context, bit 223 first
  typedef struct packed {
    logic [13:0] dest_handle;  // 223:210
    logic [15:0] pkey;         // 209:194
    logic [23:0] dest_qpn;     // 193:170
    logic [15:0] timeout;      // 169:154
    logic progress;            // 153
    logic [7:0] gen;           // 152:145
    logic [2:0] retry_cnt;     // 144:142
    logic [2:0] retry_limit;   // 141:139
    logic nak_sent;            // 138
    logic [3:0] ack_cnt;       // 137:134
    logic [3:0] ack_limit;     // 133:130
    logic [7:0] rq_credits;    // 129:122
    logic [7:0] credits;       // 121:114
    logic [15:0] window;       // 113:98
    logic [23:0] msn;          // 97:74
    logic [23:0] epsn;         // 73:50
    logic [23:0] una_psn;      // 49:26
    logic [23:0] sq_psn;       // 25:2
    logic [1:0] state;         // 1:0
  } ctx_t;

  // COMMAND opcodes (bits 3:0)
  localparam logic [3:0] CMD_SETUP = 4'd1;
  localparam logic [3:0] CMD_QUERY = 4'd2;
  localparam logic [3:0] CMD_COUNTER = 4'd3;
  localparam logic [3:0] CMD_INJECT = 4'd4;

  // counter indexes
  localparam int COUNTERS = 12;
  localparam int CNT_RX_EVENTS = 0;
  localparam int CNT_DB_EVENTS = 1;
  localparam int CNT_TIMEOUT_EVENTS = 2;
  localparam int CNT_PB_RESPONSES = 3;
  localparam int CNT_CQ_COMPLETIONS = 4;
  localparam int CNT_PSN_ERRORS = 5;
  localparam int CNT_DROPPED = 6;
  localparam int CNT_ECC_CORRECTED = 7;
  localparam int CNT_ECC_UNCORRECTABLE = 8;
  localparam int CNT_RETRY_EXCEEDED = 9;
  localparam int CNT_STALL_CYCLES = 10;
  localparam int CNT_WB_PARKS = 11;

endpackage
