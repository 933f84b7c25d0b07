package tpe_pkg;

  // sizes
  localparam int QP_W = 11;
  localparam int PSN_W = 24;
  localparam int GEN_W = 8;
  localparam int CTX_W = 224;
  localparam int CODE_DATA_W = 120;
  localparam int CODE_W = 128;
  localparam int ROW_W = 8;
  localparam int BANKS = 8;
  localparam int TIMER_MACROS = 4;
  localparam int TIMEOUT_W = 16;
  localparam int DEADLINE_W = 23;
  localparam int COUNTERS = 12;

  // receive header parser event
  localparam int RX_W = 160;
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

  // doorbell event
  localparam int DB_W = 128;
  localparam int DB_QP_LSB = 0;
  localparam int DB_OPCODE_LSB = 24;
  localparam int DB_NPKTS_LSB = 32;
  localparam int DB_TAG_LSB = 48;

  localparam logic [7:0] OP_POST = 8'h01;

  // packet builder request
  localparam int PB_W = 192;
  localparam logic [7:0] PB_SEND = 8'h01;
  localparam logic [7:0] PB_RETX = 8'h02;
  localparam logic [7:0] PB_ACK = 8'h03;
  localparam logic [7:0] PB_NAK = 8'h04;

  // completion
  localparam int CQ_W = 128;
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

  // queue pair states
  localparam logic [1:0] QPS_RESET = 2'd0;
  localparam logic [1:0] QPS_RTS = 2'd1;
  localparam logic [1:0] QPS_ERROR = 2'd2;

  // queue pair context, as stored (bits 239:224 of the two codewords are zero)
  typedef struct packed {
    logic [13:0] dest_handle;
    logic [15:0] pkey;
    logic [23:0] dest_qpn;
    logic [15:0] timeout;
    logic progress;
    logic [7:0] gen;
    logic [2:0] retry_cnt;
    logic [2:0] retry_limit;
    logic nak_sent;
    logic [3:0] ack_cnt;
    logic [3:0] ack_limit;
    logic [7:0] rq_credits;
    logic [7:0] credits;
    logic [15:0] window;
    logic [23:0] msn;
    logic [23:0] epsn;
    logic [23:0] una_psn;
    logic [23:0] sq_psn;
    logic [1:0] state;
  } ctx_t;

  // event kinds inside the pipeline
  localparam logic [2:0] EV_RX = 3'd0;
  localparam logic [2:0] EV_DB = 3'd1;
  localparam logic [2:0] EV_TIMEOUT = 3'd2;
  localparam logic [2:0] EV_SETUP = 3'd3;
  localparam logic [2:0] EV_QUERY = 3'd4;

  // configuration commands
  localparam logic [3:0] CMD_SETUP = 4'd1;
  localparam logic [3:0] CMD_QUERY = 4'd2;
  localparam logic [3:0] CMD_COUNTER = 4'd3;
  localparam logic [3:0] CMD_INJECT = 4'd4;

  // counter indexes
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
