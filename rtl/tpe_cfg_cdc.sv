module tpe_cfg_cdc (
  // fabric side
  input  logic fab_clk,
  input  logic fab_rst,
  input  logic fab_start,
  output logic fab_busy,
  output logic fab_core_ready,
  output logic fab_done,
  output logic [223:0] fab_result,
  input  logic [3:0] fab_cmd_opcode,
  input  logic [10:0] fab_cmd_qp,
  input  logic [3:0] fab_cmd_index,
  input  logic [223:0] fab_cmd_data,
  input  logic [17:0] fab_cmd_inject,

  // core side
  input  logic core_clk,
  input  logic core_rst,
  input  logic core_ready,
  output logic core_cmd_valid,
  output logic [3:0] core_cmd_opcode,
  output logic [10:0] core_cmd_qp,
  output logic [3:0] core_cmd_index,
  output logic [223:0] core_cmd_data,
  output logic [17:0] core_cmd_inject,
  input  logic core_cmd_taken,
  input  logic core_cmd_done,
  input  logic [223:0] core_result
);

  // body to follow

endmodule
