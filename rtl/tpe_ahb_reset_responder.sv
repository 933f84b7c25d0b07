// ERROR response for AHB-Lite transfers that arrive while the fabric logic is in reset
module tpe_ahb_reset_responder (
  input  logic clk,
  input  logic in_reset,
  input  logic transfer,
  output logic hreadyout,
  output logic hresp
);

  // These flops have no reset on purpose, so they keep answering while every
  // other fabric flop is held. Both clear themselves within two cycles once
  // no transfer is selected.
  logic error_first;
  logic error_second;

  always_ff @(posedge clk) begin
    error_first <= in_reset & transfer;
    error_second <= error_first;
  end

  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

endmodule
