module tpe_init (
  input  logic clk,
  input  logic rst,
  input  logic mbist_mode,
  output logic active,
  output logic [7:0] row,
  output logic done
);

  // body to follow

endmodule
