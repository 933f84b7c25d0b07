// One pipeline stage of the event, its hazard data and its last-of-run flag
module tpe_event_stage
  import tpe_core_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  event_t in_event,
  input  logic in_last,
  input  logic [SIDE_W-1:0] in_side,

  // a younger event on the same QP ends the run here
  input  logic issue,
  input  logic [10:0] issue_qp,

  output logic out_valid,
  output event_t out_event,
  output logic out_last,
  output logic [SIDE_W-1:0] out_side
);

  logic gated_clk;

  tpe_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_event <= in_event;
    out_side <= in_side;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_last <= in_last & ~(issue & (issue_qp == in_event.qp));
    end
  end

endmodule
