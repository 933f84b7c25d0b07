// Receive header parser port: input buffer and field extraction
module tpe_rx_if
  import tpe_pkg::*;
  import tpe_core_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic scan_en,
  input  logic enable,

  input  logic rx_valid,
  output logic rx_ready,
  input  logic [159:0] rx_data,

  output logic head_valid,
  output event_t head_event,
  input  logic pop,
  output logic accepted
);

  logic [159:0] head_data;

  tpe_input_buffer #(
    .WIDTH(RX_W)
  ) u_buffer (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(rx_valid),
    .in_ready(rx_ready),
    .in_data(rx_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .accepted(accepted)
  );

  always_comb begin
    head_event = '0;
    head_event.kind = EV_RX;
    head_event.qp = head_data[RX_QP_LSB +: QP_W];
    head_event.opcode = head_data[RX_OPCODE_LSB +: 8];
    head_event.psn = head_data[RX_PSN_LSB +: PSN_W];
    head_event.length = head_data[RX_LENGTH_LSB +: 16];
    head_event.ackreq = head_data[RX_ACKREQ_BIT];
    head_event.solicited = head_data[RX_SOLICITED_BIT];
    head_event.credit = head_data[RX_CREDIT_LSB +: 8];
    head_event.msn = head_data[RX_MSN_LSB +: 24];
  end

endmodule
