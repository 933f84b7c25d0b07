module tpe_mbist (
  input  logic clk,
  input  logic rst,
  input  logic mbist_mode,
  output logic active,

  // pattern to every collar
  output logic [7:0] address,
  output logic write_bit,

  // context banks: bank b is both macros of that bank
  output logic [7:0] ctx_chip_enable,
  output logic [7:0] ctx_write_enable,
  output logic ctx_read_valid,
  output logic [2:0] ctx_read_bank,
  input  logic [255:0] ctx_read_data,

  // timer macros, all four together
  output logic timer_chip_enable,
  output logic timer_write_enable,
  input  logic [255:0] timer_read_data,

  output logic done,
  output logic fail
);

  // body to follow

endmodule
