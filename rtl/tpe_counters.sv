module tpe_counters (
  input  logic clk,
  input  logic rst,
  input  logic [11:0] increment,
  input  logic [3:0] read_index,
  output logic [31:0] read_value
);

  // body to follow

endmodule
