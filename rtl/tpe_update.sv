// Stages C and U, the context select and the update loop.
// C checks and corrects both codewords of the read register and replaces the
// context with the one that an older event of the same QP produced two to
// five cycles earlier (the W register and its three history registers). U
// takes its own last result for distance one, applies the event's rule and
// loads the W registers with the new context and the response descriptor.
// Everything that depends only on the event is decoded in C to keep U short.
module tpe_update
  import tpe_pkg::*;
  import tpe_core_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // younger event issued in A
  input  logic issue,
  input  logic [10:0] issue_qp,

  // stage C
  input  logic c_valid,
  input  event_t c_event,
  input  logic c_last,
  input  logic [2:0] c_distance,
  input  logic [255:0] read_data,

  // SETUP data, held by the command copy while the command runs
  input  ctx_t setup_ctx,

  // stage U, for the hazard compare
  output logic u_valid,
  output logic [10:0] u_qp,

  // stage W
  output logic w_valid,
  output event_t w_event,
  output logic w_last,
  output logic w_keep,
  output work_t w_work,
  output resp_t w_resp,
  output logic w_ecc_corrected,
  output logic w_ecc_uncorrectable
);

  // stage C

  logic [119:0] data_lo;
  logic [119:0] data_hi;
  logic corrected_lo;
  logic corrected_hi;
  logic uncorrectable_lo;
  logic uncorrectable_hi;

  tpe_ecc_check u_check_lo (
    .codeword(read_data[127:0]),
    .data(data_lo),
    .corrected(corrected_lo),
    .uncorrectable(uncorrectable_lo)
  );

  tpe_ecc_check u_check_hi (
    .codeword(read_data[255:128]),
    .data(data_hi),
    .corrected(corrected_hi),
    .uncorrectable(uncorrectable_hi)
  );

  // stored context, taken as read even when a word is uncorrectable
  logic from_memory;
  logic uncorrectable;
  ctx_t stored;
  work_t history_2;
  work_t history_3;
  work_t history_4;
  work_t c_work;

  assign from_memory = (c_distance == 3'd0);
  assign uncorrectable = uncorrectable_lo | uncorrectable_hi;

  always_comb begin
    stored = ctx_t'({data_hi[103:0], data_lo});
    if (uncorrectable) begin
      stored.state = QPS_ERROR;
    end
  end

  // bypass for distances 2 to 5
  always_comb begin
    case (c_distance)
      3'd2: c_work = w_work;
      3'd3: c_work = history_2;
      3'd4: c_work = history_3;
      3'd5: c_work = history_4;
      default: c_work = '{timer_pending: 1'b0, timer_arm: 1'b0, ctx: stored};
    endcase
  end

  // event decode
  logic c_is_req;
  logic c_is_req_last;
  logic c_is_ack;
  logic c_is_nak;
  logic c_is_post;
  logic c_npkts_zero;
  logic [23:0] c_psn_next;

  assign c_is_req = (c_event.opcode == OP_REQ) | (c_event.opcode == OP_REQ_LAST);
  assign c_is_req_last = (c_event.opcode == OP_REQ_LAST);
  assign c_is_ack = (c_event.opcode == OP_ACK);
  assign c_is_nak = (c_event.opcode == OP_NAK);
  assign c_is_post = (c_event.opcode == OP_POST);
  assign c_npkts_zero = (c_event.length == 16'd0);
  assign c_psn_next = c_event.psn + 24'd1;

  // C to U registers
  event_t u_event;
  logic u_last;
  work_t u_work;
  logic u_ecc_bad;
  logic u_ecc_corrected;
  logic u_is_req;
  logic u_is_req_last;
  logic u_is_ack;
  logic u_is_nak;
  logic u_is_post;
  logic u_npkts_zero;
  logic [23:0] u_psn_next;
  logic c_clk;

  tpe_clock_gate u_c_gate (
    .clk(clk),
    .enable(c_valid),
    .test_enable(scan_en),
    .gated_clk(c_clk)
  );

  always_ff @(posedge c_clk) begin
    u_event <= c_event;
    u_work <= c_work;
    u_ecc_bad <= from_memory & uncorrectable;
    u_ecc_corrected <= from_memory & ~uncorrectable & (corrected_lo | corrected_hi);
    u_is_req <= c_is_req;
    u_is_req_last <= c_is_req_last;
    u_is_ack <= c_is_ack;
    u_is_nak <= c_is_nak;
    u_is_post <= c_is_post;
    u_npkts_zero <= c_npkts_zero;
    u_psn_next <= c_psn_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
      u_last <= 1'b0;
    end else begin
      u_valid <= c_valid;
      u_last <= c_last & ~(issue & (issue_qp == c_event.qp));
    end
  end

  assign u_qp = u_event.qp;

  // stage U

  // distance one comes from our own last result
  // The select flop is copied, one copy per 32 or so bits of the mux, to
  // keep the 226-bit fanout off the update loop. The keep attribute stops
  // synthesis from merging the copies back into one flop.
  localparam int WORK_W = $bits(work_t);
  localparam int BYPASS_COPIES = 7;

  logic [BYPASS_COPIES-1:0] u_bypass;
  logic [WORK_W-1:0] current_bits;
  work_t current;
  ctx_t old;

  for (genvar copy = 0; copy < BYPASS_COPIES; copy++) begin : g_bypass
    logic select_q;

    (* keep *)
    always_ff @(posedge c_clk) begin
      select_q <= (c_distance == 3'd1);
    end

    assign u_bypass[copy] = select_q;
  end

  for (genvar index = 0; index < WORK_W; index++) begin : g_current
    assign current_bits[index] = u_bypass[index * BYPASS_COPIES / WORK_W] ? w_work[index] : u_work[index];
  end

  assign current = work_t'(current_bits);
  assign old = current.ctx;

  // comparisons and sums on the selected context
  logic ready_to_send;
  logic [23:0] psn_offset;
  logic in_order;
  logic ahead;
  logic duplicate;
  logic [23:0] outstanding;
  logic [23:0] ack_offset;
  logic acknowledges;
  logic moves_una;
  logic nothing_outstanding;
  logic window_full;
  logic [4:0] ack_count;
  logic ack_due;
  logic gen_match;
  logic retries_spent;

  assign ready_to_send = (old.state == QPS_RTS);
  assign psn_offset = u_event.psn - old.epsn;
  assign in_order = (u_event.psn == old.epsn);
  assign ahead = ~in_order & (psn_offset[23:16] == 8'd0) & (psn_offset[15:0] < old.window);
  assign duplicate = psn_offset[23];
  assign outstanding = old.sq_psn - old.una_psn;
  assign ack_offset = u_event.psn - old.una_psn;
  assign acknowledges = (ack_offset < outstanding);
  assign moves_una = (u_event.psn != old.una_psn);
  assign nothing_outstanding = (old.sq_psn == old.una_psn);
  assign window_full = ({1'b0, outstanding} + {9'd0, u_event.length}) > {9'd0, old.window};
  assign ack_count = {1'b0, old.ack_cnt} + 5'd1;
  assign ack_due = u_event.ackreq | (ack_count >= {1'b0, old.ack_limit});
  assign gen_match = (u_event.credit == old.gen);
  assign retries_spent = (old.retry_cnt == old.retry_limit);

  // incremented fields
  logic [23:0] msn_next;
  logic [23:0] sq_psn_next;
  logic [7:0] credits_next;
  logic [7:0] gen_next;
  logic [2:0] retry_next;
  logic credits_left;

  assign credits_left = (old.credits != 8'd0);

  assign msn_next = old.msn + 24'd1;
  assign sq_psn_next = old.sq_psn + {8'd0, u_event.length};
  // A POST with nothing outstanding goes out even with no credits, and the
  // count then stays at zero until an ACK brings the remote's count.
  assign credits_next = old.credits - {7'd0, credits_left};
  assign gen_next = old.gen + 8'd1;
  assign retry_next = old.retry_cnt + 3'd1;

  // event rules
  work_t updated;
  resp_t response;

  always_comb begin
    updated = current;
    response = '0;

    case (u_event.kind)
      EV_RX: begin
        if (u_ecc_bad) begin
          response.cq_push = 1'b1;
          response.cq_type = CQ_ERROR;
          response.cq_status = ST_ECC;
        end else if (~(u_is_req | u_is_ack | u_is_nak) | ~ready_to_send) begin
          response.dropped = 1'b1;
        end else if (u_is_req) begin
          if (in_order) begin
            updated.ctx.epsn = u_psn_next;
            updated.ctx.nak_sent = 1'b0;
            if (u_is_req_last) begin
              updated.ctx.msn = msn_next;
              response.cq_push = 1'b1;
              response.cq_type = CQ_RECV;
              response.cq_psn = u_event.psn;
            end
            if (ack_due) begin
              updated.ctx.ack_cnt = 4'd0;
              response.pb_push = 1'b1;
              response.pb_type = PB_ACK;
              response.pb_psn = u_event.psn;
            end else begin
              updated.ctx.ack_cnt = ack_count[3:0];
            end
          end else if (ahead) begin
            response.psn_error = 1'b1;
            if (~old.nak_sent) begin
              updated.ctx.nak_sent = 1'b1;
              response.pb_push = 1'b1;
              response.pb_type = PB_NAK;
              response.pb_psn = old.epsn;
            end
          end else if (duplicate) begin
            response.psn_error = 1'b1;
            updated.ctx.ack_cnt = 4'd0;
            response.pb_push = 1'b1;
            response.pb_type = PB_ACK;
            response.pb_psn = old.epsn;
            response.pb_psn_decrement = 1'b1;
          end else begin
            response.psn_error = 1'b1;
          end
        end else if (u_is_ack) begin
          if (acknowledges) begin
            updated.ctx.una_psn = u_psn_next;
            updated.ctx.progress = 1'b1;
            updated.ctx.credits = u_event.credit;
            response.cq_push = 1'b1;
            response.cq_type = CQ_SEND_DONE;
            response.cq_psn = u_psn_next;
          end else begin
            response.psn_error = 1'b1;
          end
        end else begin
          if (acknowledges) begin
            updated.ctx.una_psn = u_event.psn;
            updated.ctx.progress = old.progress | moves_una;
            response.pb_push = 1'b1;
            response.pb_type = PB_RETX;
            response.pb_psn = u_event.psn;
            response.pb_count = COUNT_OUTSTANDING;
          end else begin
            response.psn_error = 1'b1;
          end
        end
      end

      EV_DB: begin
        if (u_ecc_bad) begin
          response.cq_push = 1'b1;
          response.cq_type = CQ_ERROR;
          response.cq_status = ST_ECC;
        end else if (~u_is_post) begin
          response.dropped = 1'b1;
        end else if (~ready_to_send) begin
          response.cq_push = 1'b1;
          response.cq_type = CQ_ERROR;
          response.cq_status = ST_QP_NOT_READY;
          response.cq_psn = old.sq_psn;
        end else if (u_npkts_zero) begin
          response.cq_push = 1'b1;
          response.cq_type = CQ_ERROR;
          response.cq_status = ST_BAD_REQUEST;
          response.cq_psn = old.sq_psn;
        end else if (window_full) begin
          response.cq_push = 1'b1;
          response.cq_type = CQ_ERROR;
          response.cq_status = ST_WINDOW_FULL;
          response.cq_psn = old.sq_psn;
        end else if (~credits_left & ~nothing_outstanding) begin
          response.cq_push = 1'b1;
          response.cq_type = CQ_ERROR;
          response.cq_status = ST_NO_CREDIT;
          response.cq_psn = old.sq_psn;
        end else begin
          updated.ctx.sq_psn = sq_psn_next;
          updated.ctx.credits = credits_next;
          response.pb_push = 1'b1;
          response.pb_type = PB_SEND;
          response.pb_psn = old.sq_psn;
          response.pb_count = COUNT_NPKTS;
          if (nothing_outstanding) begin
            updated.ctx.gen = gen_next;
            updated.ctx.retry_cnt = 3'd0;
            updated.ctx.progress = 1'b0;
            updated.timer_pending = 1'b1;
            updated.timer_arm = 1'b1;
          end
        end
      end

      EV_TIMEOUT: begin
        if (u_ecc_bad) begin
          response.cq_push = 1'b1;
          response.cq_type = CQ_ERROR;
          response.cq_status = ST_ECC;
          updated.ctx.gen = gen_next;
          updated.timer_pending = 1'b1;
          updated.timer_arm = 1'b0;
        end else if (~ready_to_send) begin
          // out of RTS no timer is meant to run: disarm the entry, whatever
          // generation the context holds
          response.dropped = 1'b1;
          updated.ctx.gen = gen_next;
          updated.timer_pending = 1'b1;
          updated.timer_arm = 1'b0;
        end else if (~gen_match) begin
          response.dropped = 1'b1;
        end else if (nothing_outstanding) begin
          updated.ctx.gen = gen_next;
          updated.timer_pending = 1'b1;
          updated.timer_arm = 1'b0;
        end else if (old.progress) begin
          updated.ctx.gen = gen_next;
          updated.ctx.retry_cnt = 3'd0;
          updated.ctx.progress = 1'b0;
          updated.timer_pending = 1'b1;
          updated.timer_arm = 1'b1;
        end else if (retries_spent) begin
          updated.ctx.state = QPS_ERROR;
          updated.ctx.gen = gen_next;
          updated.timer_pending = 1'b1;
          updated.timer_arm = 1'b0;
          response.cq_push = 1'b1;
          response.cq_type = CQ_ERROR;
          response.cq_status = ST_RETRY_EXCEEDED;
          response.cq_psn = old.una_psn;
          response.retry_exceeded = 1'b1;
        end else begin
          updated.ctx.retry_cnt = retry_next;
          updated.ctx.gen = gen_next;
          updated.ctx.progress = 1'b0;
          updated.timer_pending = 1'b1;
          updated.timer_arm = 1'b1;
          response.pb_push = 1'b1;
          response.pb_type = PB_RETX;
          response.pb_psn = old.una_psn;
          response.pb_count = COUNT_OUTSTANDING;
        end
      end

      EV_SETUP: begin
        updated.ctx = setup_ctx;
        updated.ctx.gen = gen_next;
        updated.ctx.retry_cnt = 3'd0;
        updated.ctx.progress = 1'b0;
        updated.ctx.ack_cnt = 4'd0;
        updated.ctx.nak_sent = 1'b0;
        updated.timer_pending = 1'b1;
        updated.timer_arm = 1'b0;
      end

      default: begin
      end
    endcase
  end

  // U to W registers
  logic u_clk;

  tpe_clock_gate u_u_gate (
    .clk(clk),
    .enable(u_valid),
    .test_enable(scan_en),
    .gated_clk(u_clk)
  );

  always_ff @(posedge u_clk) begin
    w_event <= u_event;
    w_work <= updated;
    w_resp <= response;
    w_ecc_corrected <= u_ecc_corrected;
    w_ecc_uncorrectable <= u_ecc_bad;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_last <= 1'b0;
    end else begin
      w_valid <= u_valid;
      w_last <= u_last & ~(issue & (issue_qp == u_event.qp));
    end
  end

  // the write and timer command of W end here when a younger event issues
  assign w_keep = w_valid & w_last & ~(issue & (issue_qp == w_event.qp));

  // history of the W register

  logic history_2_valid;
  logic history_3_valid;
  logic history_2_clk;
  logic history_3_clk;
  logic history_4_clk;

  tpe_clock_gate u_history_2_gate (
    .clk(clk),
    .enable(w_valid),
    .test_enable(scan_en),
    .gated_clk(history_2_clk)
  );

  tpe_clock_gate u_history_3_gate (
    .clk(clk),
    .enable(history_2_valid),
    .test_enable(scan_en),
    .gated_clk(history_3_clk)
  );

  tpe_clock_gate u_history_4_gate (
    .clk(clk),
    .enable(history_3_valid),
    .test_enable(scan_en),
    .gated_clk(history_4_clk)
  );

  always_ff @(posedge history_2_clk) begin
    history_2 <= w_work;
  end

  always_ff @(posedge history_3_clk) begin
    history_3 <= history_2;
  end

  always_ff @(posedge history_4_clk) begin
    history_4 <= history_3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_2_valid <= 1'b0;
      history_3_valid <= 1'b0;
    end else begin
      history_2_valid <= w_valid;
      history_3_valid <= history_2_valid;
    end
  end

endmodule
