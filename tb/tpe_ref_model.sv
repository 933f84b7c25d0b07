// Reference model of event processing and configuration commands
package tpe_ref_model_pkg;

  import tpe_tb_pkg::*;

  // event sources
  localparam logic [1:0] SOURCE_RX = 2'd0;
  localparam logic [1:0] SOURCE_DB = 2'd1;
  localparam logic [1:0] SOURCE_TIMEOUT = 2'd2;
  localparam logic [1:0] SOURCE_CONFIG = 2'd3;

  // context read outcomes
  localparam int ECC_CLEAN = 0;
  localparam int ECC_CORRECTED = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  localparam int TICK_CYCLES = 16;
  localparam int SWEEP_CYCLES = 2100;
  localparam logic [31:0] ID_VALUE = 32'h5450_4501;

  typedef struct packed {
    logic [1:0] source;
    logic [159:0] data;
    logic [7:0] generation;
    logic [3:0] opcode;
    logic [CTX_W-1:0] stage;
    logic [255:0] inject;
  } event_t;

  typedef struct packed {
    logic pb_valid;
    logic [PB_W-1:0] pb;
    logic cq_valid;
    logic [CQ_W-1:0] cq;
    logic result_valid;
    logic [CTX_W-1:0] result;
    logic arm;
    logic disarm;
    logic [COUNTERS-1:0] count;
  } outcome_t;

  // response words
  function automatic logic [PB_W-1:0] pb_word(input logic [7:0] kind, input logic [QP_W-1:0] qp, input ctx_t context_word,
                                               input logic [23:0] psn, input logic [15:0] count, input logic [23:0] msn,
                                               input logic [7:0] credit, input logic [15:0] tag);
    logic [PB_W-1:0] word;
    word = '0;
    word[7:0] = kind;
    word[31:8] = {13'd0, qp};
    word[55:32] = context_word.dest_qpn;
    word[79:56] = psn;
    word[95:80] = count;
    word[119:96] = msn;
    word[127:120] = credit;
    word[143:128] = context_word.pkey;
    word[159:144] = tag;
    word[173:160] = context_word.dest_handle;
    return word;
  endfunction

  function automatic logic [CQ_W-1:0] cq_word(input logic [7:0] kind, input logic [QP_W-1:0] qp, input logic [23:0] psn,
                                               input logic [23:0] msn, input logic [15:0] info, input logic [7:0] status,
                                               input logic solicited);
    logic [CQ_W-1:0] word;
    word = '0;
    word[7:0] = kind;
    word[31:8] = {13'd0, qp};
    word[55:32] = psn;
    word[79:56] = msn;
    word[95:80] = info;
    word[103:96] = status;
    word[104] = solicited;
    return word;
  endfunction

  // stored bit to context bit, or -1 for check bits and padding
  function automatic int stored_to_context(input int stored);
    int offset;
    offset = stored % CODE_W;
    if (offset >= CODE_DATA_W)
      return -1;
    if (stored < CODE_W)
      return offset;
    if (CODE_DATA_W + offset >= CTX_W)
      return -1;
    return CODE_DATA_W + offset;
  endfunction

  function automatic logic [CTX_W-1:0] context_flips(input logic [255:0] stored);
    logic [CTX_W-1:0] mask;
    int bit_index;
    mask = '0;
    for (int i = 0; i < 256; i++) begin
      bit_index = stored_to_context(i);
      if (stored[i] && bit_index >= 0)
        mask[bit_index] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int ecc_class(input logic [255:0] stored);
    int low;
    int high;
    low = $countones(stored[127:0]);
    high = $countones(stored[255:128]);
    if (low >= 2 || high >= 2)
      return ECC_UNCORRECTABLE;
    if (low == 1 || high == 1)
      return ECC_CORRECTED;
    return ECC_CLEAN;
  endfunction

  function automatic logic [255:0] inject_mask(input logic [31:0] inject_register);
    logic [255:0] mask;
    mask = '0;
    if (inject_register[8])
      mask[inject_register[7:0]] = ~mask[inject_register[7:0]];
    if (inject_register[24])
      mask[inject_register[23:16]] = ~mask[inject_register[23:16]];
    return mask;
  endfunction

  // One event on one QP. The caller applies the bank read first: for an
  // uncorrectable read, context_in holds the context as read.
  function automatic void process_event(input logic [QP_W-1:0] qp, input ctx_t context_in, input event_t event_in,
                                        input int ecc, output ctx_t context_out, output outcome_t outcome);
    ctx_t c;
    ctx_t staged;
    logic [23:0] outstanding;
    logic [23:0] distance;
    logic [23:0] ahead;
    logic [7:0] opcode;
    logic [23:0] psn;
    logic [15:0] length;
    logic ackreq;
    logic solicited;
    logic [7:0] credit;
    logic [23:0] msn;
    logic [15:0] npkts;
    logic [15:0] tag;
    int coalesced;
    int limit;

    c = context_in;
    outcome = '0;
    outstanding = c.sq_psn - c.una_psn;

    if (ecc == ECC_CORRECTED)
      outcome.count[CNT_ECC_CORRECTED] = 1'b1;
    if (event_in.source == SOURCE_TIMEOUT)
      outcome.count[CNT_TIMEOUT_EVENTS] = 1'b1;

    // uncorrectable context
    if (ecc == ECC_UNCORRECTABLE) begin
      outcome.count[CNT_ECC_UNCORRECTABLE] = 1'b1;
      c.state = QPS_ERROR;
      if (event_in.source != SOURCE_CONFIG) begin
        tag = (event_in.source == SOURCE_DB) ? event_in.data[63:48] : 16'd0;
        outcome.cq_valid = 1'b1;
        outcome.cq = cq_word(CQ_ERROR, qp, 24'd0, 24'd0, tag, ST_ECC, 1'b0);
        if (event_in.source == SOURCE_TIMEOUT) begin
          c.gen = c.gen + 8'd1;
          outcome.disarm = 1'b1;
        end
        context_out = c;
        return;
      end
    end

    // configuration
    if (event_in.source == SOURCE_CONFIG) begin
      if (event_in.opcode == CMD_SETUP) begin
        staged = ctx_t'(event_in.stage);
        staged.gen = c.gen + 8'd1;
        staged.retry_cnt = '0;
        staged.progress = 1'b0;
        staged.ack_cnt = '0;
        staged.nak_sent = 1'b0;
        c = staged;
        outcome.disarm = 1'b1;
      end
      outcome.result_valid = 1'b1;
      outcome.result = c;
      context_out = c;
      return;
    end

    // timeout
    if (event_in.source == SOURCE_TIMEOUT) begin
      if (c.state != QPS_RTS) begin
        // out of RTS the entry is disarmed, whatever its generation
        outcome.count[CNT_DROPPED] = 1'b1;
        c.gen = c.gen + 8'd1;
        outcome.disarm = 1'b1;
      end else if (event_in.generation != c.gen) begin
        outcome.count[CNT_DROPPED] = 1'b1;
      end else if (outstanding == 24'd0) begin
        c.gen = c.gen + 8'd1;
        outcome.disarm = 1'b1;
      end else if (c.progress) begin
        c.gen = c.gen + 8'd1;
        c.retry_cnt = '0;
        c.progress = 1'b0;
        outcome.arm = 1'b1;
      end else if (c.retry_cnt == c.retry_limit) begin
        c.state = QPS_ERROR;
        c.gen = c.gen + 8'd1;
        outcome.disarm = 1'b1;
        outcome.cq_valid = 1'b1;
        outcome.cq = cq_word(CQ_ERROR, qp, c.una_psn, 24'd0, 16'd0, ST_RETRY_EXCEEDED, 1'b0);
        outcome.count[CNT_RETRY_EXCEEDED] = 1'b1;
      end else begin
        c.retry_cnt = c.retry_cnt + 3'd1;
        c.gen = c.gen + 8'd1;
        c.progress = 1'b0;
        outcome.arm = 1'b1;
        outcome.pb_valid = 1'b1;
        outcome.pb = pb_word(PB_RETX, qp, c, c.una_psn, outstanding[15:0], 24'd0, 8'd0, 16'd0);
      end
      context_out = c;
      return;
    end

    // receive event
    if (event_in.source == SOURCE_RX) begin
      opcode = event_in.data[RX_OPCODE_LSB +: 8];
      psn = event_in.data[RX_PSN_LSB +: 24];
      length = event_in.data[RX_LENGTH_LSB +: 16];
      ackreq = event_in.data[RX_ACKREQ_BIT];
      solicited = event_in.data[RX_SOLICITED_BIT];
      credit = event_in.data[RX_CREDIT_LSB +: 8];
      msn = event_in.data[RX_MSN_LSB +: 24];

      if (opcode != OP_REQ && opcode != OP_REQ_LAST && opcode != OP_ACK && opcode != OP_NAK) begin
        outcome.count[CNT_DROPPED] = 1'b1;
      end else if (c.state != QPS_RTS) begin
        outcome.count[CNT_DROPPED] = 1'b1;
      end else if (opcode == OP_REQ || opcode == OP_REQ_LAST) begin
        distance = psn - c.epsn;
        if (distance == 24'd0) begin
          c.epsn = c.epsn + 24'd1;
          c.nak_sent = 1'b0;
          if (opcode == OP_REQ_LAST) begin
            c.msn = c.msn + 24'd1;
            outcome.cq_valid = 1'b1;
            outcome.cq = cq_word(CQ_RECV, qp, psn, c.msn, length, ST_OK, solicited);
          end
          coalesced = int'(c.ack_cnt) + 1;
          limit = (c.ack_limit == 4'd0) ? 1 : int'(c.ack_limit);
          if (ackreq || coalesced >= limit) begin
            outcome.pb_valid = 1'b1;
            outcome.pb = pb_word(PB_ACK, qp, c, psn, 16'd0, c.msn, c.rq_credits, 16'd0);
            c.ack_cnt = '0;
          end else begin
            c.ack_cnt = 4'(coalesced);
          end
        end else if (distance < {8'd0, c.window}) begin
          outcome.count[CNT_PSN_ERRORS] = 1'b1;
          if (!c.nak_sent) begin
            outcome.pb_valid = 1'b1;
            outcome.pb = pb_word(PB_NAK, qp, c, c.epsn, 16'd0, c.msn, 8'd0, 16'd0);
            c.nak_sent = 1'b1;
          end
        end else if (distance >= 24'h80_0000) begin
          outcome.count[CNT_PSN_ERRORS] = 1'b1;
          outcome.pb_valid = 1'b1;
          outcome.pb = pb_word(PB_ACK, qp, c, c.epsn - 24'd1, 16'd0, c.msn, c.rq_credits, 16'd0);
          c.ack_cnt = '0;
        end else begin
          outcome.count[CNT_PSN_ERRORS] = 1'b1;
        end
      end else if (opcode == OP_ACK) begin
        ahead = psn - c.una_psn;
        if (ahead < outstanding) begin
          c.una_psn = psn + 24'd1;
          c.progress = 1'b1;
          c.credits = credit;
          outcome.cq_valid = 1'b1;
          outcome.cq = cq_word(CQ_SEND_DONE, qp, c.una_psn, msn, 16'd0, ST_OK, 1'b0);
        end else begin
          outcome.count[CNT_PSN_ERRORS] = 1'b1;
        end
      end else begin
        ahead = psn - c.una_psn;
        if (ahead < outstanding) begin
          c.una_psn = psn;
          if (ahead != 24'd0)
            c.progress = 1'b1;
          outcome.pb_valid = 1'b1;
          outcome.pb = pb_word(PB_RETX, qp, c, psn, 16'(outstanding - ahead), 24'd0, 8'd0, 16'd0);
        end else begin
          outcome.count[CNT_PSN_ERRORS] = 1'b1;
        end
      end
      context_out = c;
      return;
    end

    // doorbell
    opcode = event_in.data[DB_OPCODE_LSB +: 8];
    npkts = event_in.data[DB_NPKTS_LSB +: 16];
    tag = event_in.data[DB_TAG_LSB +: 16];
    if (opcode != OP_POST) begin
      outcome.count[CNT_DROPPED] = 1'b1;
    end else if (c.state != QPS_RTS) begin
      outcome.cq_valid = 1'b1;
      outcome.cq = cq_word(CQ_ERROR, qp, c.sq_psn, 24'd0, tag, ST_QP_NOT_READY, 1'b0);
    end else if (npkts == 16'd0) begin
      outcome.cq_valid = 1'b1;
      outcome.cq = cq_word(CQ_ERROR, qp, c.sq_psn, 24'd0, tag, ST_BAD_REQUEST, 1'b0);
    end else if (32'(outstanding) + 32'(npkts) > 32'(c.window)) begin
      outcome.cq_valid = 1'b1;
      outcome.cq = cq_word(CQ_ERROR, qp, c.sq_psn, 24'd0, tag, ST_WINDOW_FULL, 1'b0);
    end else if (c.credits == 8'd0 && outstanding != 24'd0) begin
      outcome.cq_valid = 1'b1;
      outcome.cq = cq_word(CQ_ERROR, qp, c.sq_psn, 24'd0, tag, ST_NO_CREDIT, 1'b0);
    end else begin
      outcome.pb_valid = 1'b1;
      outcome.pb = pb_word(PB_SEND, qp, c, c.sq_psn, npkts, 24'd0, 8'd0, tag);
      c.sq_psn = c.sq_psn + 24'(npkts);
      // with nothing outstanding a POST goes out on zero credits, which stay at zero
      if (c.credits != 8'd0)
        c.credits = c.credits - 8'd1;
      if (outstanding == 24'd0) begin
        c.gen = c.gen + 8'd1;
        c.retry_cnt = '0;
        c.progress = 1'b0;
        outcome.arm = 1'b1;
      end
    end
    context_out = c;
  endfunction

  // readable words for failure messages
  function automatic string describe_pb(input logic [PB_W-1:0] word);
    return $sformatf("type %0d qp %0d dest_qpn %h psn %h count %0d msn %h credit %0d pkey %h tag %h handle %h upper %h",
                     word[7:0], word[31:8], word[55:32], word[79:56], word[95:80], word[119:96], word[127:120],
                     word[143:128], word[159:144], word[173:160], word[191:174]);
  endfunction

  function automatic string describe_cq(input logic [CQ_W-1:0] word);
    return $sformatf("type %0d qp %0d psn %h msn %h info %h status %0d solicited %0d upper %h",
                     word[7:0], word[31:8], word[55:32], word[79:56], word[95:80], word[103:96], word[104],
                     word[127:105]);
  endfunction

  function automatic string describe_context(input ctx_t c);
    string text;
    text = $sformatf("state %0d sq_psn %h una_psn %h epsn %h msn %h window %0d credits %0d rq_credits %0d ", c.state,
                     c.sq_psn, c.una_psn, c.epsn, c.msn, c.window, c.credits, c.rq_credits);
    text = {text, $sformatf("ack_limit %0d ack_cnt %0d nak_sent %0d retry_limit %0d retry_cnt %0d gen %0d progress %0d ",
                            c.ack_limit, c.ack_cnt, c.nak_sent, c.retry_limit, c.retry_cnt, c.gen, c.progress)};
    text = {text, $sformatf("timeout %0d dest_qpn %h pkey %h handle %h", c.timeout, c.dest_qpn, c.pkey,
                            c.dest_handle)};
    return text;
  endfunction

endpackage
