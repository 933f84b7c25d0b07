module tpe_timer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // initialization: clear row init_row of every timer macro
  input  logic init_active,
  input  logic [7:0] init_row,

  // commands from stage W, at most one a cycle, into the queue of macro cmd_qp[2:1]
  input  logic cmd_valid,
  input  logic [10:0] cmd_qp,
  input  logic cmd_arm,
  input  logic [7:0] cmd_gen,
  input  logic [15:0] cmd_timeout,
  output logic [3:0] cmd_pop,

  // timeout events to the arbiter
  output logic timeout_valid,
  output logic [10:0] timeout_qp,
  output logic [7:0] timeout_gen,
  input  logic timeout_ready,

  // memory BIST through the collars
  input  logic bist_select,
  input  logic bist_chip_enable,
  input  logic bist_write_enable,
  input  logic [7:0] bist_address,
  input  logic bist_write_bit,
  output logic [255:0] bist_read_data
);

  // body to follow

endmodule
