// Doorbell port: input buffer and field extraction
module tpe_db_if
  import tpe_pkg::*;
  import tpe_core_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic scan_en,
  input  logic enable,

  input  logic db_valid,
  output logic db_ready,
  input  logic [127:0] db_data,

  output logic head_valid,
  output event_t head_event,
  input  logic pop,
  output logic accepted
);

  logic [127:0] head_data;

  tpe_input_buffer #(
    .WIDTH(DB_W)
  ) u_buffer (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(db_valid),
    .in_ready(db_ready),
    .in_data(db_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .accepted(accepted)
  );

  always_comb begin
    head_event = '0;
    head_event.kind = EV_DB;
    head_event.qp = head_data[DB_QP_LSB +: QP_W];
    head_event.opcode = head_data[DB_OPCODE_LSB +: 8];
    head_event.length = head_data[DB_NPKTS_LSB +: 16];
    head_event.tag = head_data[DB_TAG_LSB +: 16];
  end

endmodule
