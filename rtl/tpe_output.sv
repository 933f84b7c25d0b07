// Stage W formatting of packet-builder requests and completions, and their queues
module tpe_output
  import tpe_pkg::*;
  import tpe_core_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic scan_en,

  // stage W
  input  logic w_valid,
  input  event_t w_event,
  input  ctx_t w_ctx,
  input  resp_t w_resp,

  // packet builder
  output logic pb_valid,
  input  logic pb_ready,
  output logic [191:0] pb_data,

  // completions
  output logic cq_valid,
  input  logic cq_ready,
  output logic [127:0] cq_data,

  // credit returns
  output logic pb_release,
  output logic pb_pop,
  output logic cq_release,
  output logic cq_pop
);

  // packet builder request
  logic pb_push;
  logic [191:0] pb_word;
  logic [23:0] outstanding;
  logic [15:0] pb_count;
  logic pb_is_ack;
  logic pb_is_nak;

  assign pb_push = w_valid & w_resp.pb_push;
  assign outstanding = w_ctx.sq_psn - w_ctx.una_psn;
  assign pb_is_ack = (w_resp.pb_type == PB_ACK);
  assign pb_is_nak = (w_resp.pb_type == PB_NAK);

  always_comb begin
    case (w_resp.pb_count)
      COUNT_NPKTS: pb_count = w_event.length;
      COUNT_OUTSTANDING: pb_count = outstanding[15:0];
      default: pb_count = 16'd0;
    endcase
  end

  always_comb begin
    pb_word = '0;
    pb_word[7:0] = w_resp.pb_type;
    pb_word[31:8] = {13'd0, w_event.qp};
    pb_word[55:32] = w_ctx.dest_qpn;
    pb_word[79:56] = w_resp.pb_psn - {23'd0, w_resp.pb_psn_decrement};
    pb_word[95:80] = pb_count;
    pb_word[119:96] = (pb_is_ack | pb_is_nak) ? w_ctx.msn : 24'd0;
    pb_word[127:120] = pb_is_ack ? w_ctx.rq_credits : 8'd0;
    pb_word[143:128] = w_ctx.pkey;
    pb_word[159:144] = (w_resp.pb_type == PB_SEND) ? w_event.tag : 16'd0;
    pb_word[173:160] = w_ctx.dest_handle;
  end

  // completion
  logic cq_push;
  logic [127:0] cq_word;
  logic cq_is_recv;

  assign cq_push = w_valid & w_resp.cq_push;
  assign cq_is_recv = (w_resp.cq_type == CQ_RECV);

  always_comb begin
    cq_word = '0;
    cq_word[7:0] = w_resp.cq_type;
    cq_word[31:8] = {13'd0, w_event.qp};
    cq_word[55:32] = w_resp.cq_psn;
    if (w_resp.cq_type == CQ_SEND_DONE) begin
      cq_word[79:56] = w_event.msn;
    end else if (cq_is_recv) begin
      cq_word[79:56] = w_ctx.msn;
    end
    if (cq_is_recv) begin
      cq_word[95:80] = w_event.length;
    end else if ((w_resp.cq_type == CQ_ERROR) & (w_event.kind == EV_DB)) begin
      cq_word[95:80] = w_event.tag;
    end
    cq_word[103:96] = w_resp.cq_status;
    cq_word[104] = cq_is_recv & w_event.solicited;
  end

  // queues
  tpe_output_queue #(
    .WIDTH(PB_W),
    .DEPTH(8)
  ) u_pb_queue (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(scan_en),
    .push(pb_push),
    .push_data(pb_word),
    .port_valid(pb_valid),
    .port_ready(pb_ready),
    .port_data(pb_data),
    .pop(pb_pop)
  );

  tpe_output_queue #(
    .WIDTH(CQ_W),
    .DEPTH(8)
  ) u_cq_queue (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(scan_en),
    .push(cq_push),
    .push_data(cq_word),
    .port_valid(cq_valid),
    .port_ready(cq_ready),
    .port_data(cq_data),
    .pop(cq_pop)
  );

  // an event that made no response gives its entry back
  assign pb_release = w_valid & ~w_resp.pb_push;
  assign cq_release = w_valid & ~w_resp.cq_push;

endmodule
