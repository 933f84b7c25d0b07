module tpe_ahb (
  input  logic clk,
  input  logic rst,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // staged command, held while busy
  output logic cmd_start,
  output logic [3:0] cmd_opcode,
  output logic [10:0] cmd_qp,
  output logic [3:0] cmd_index,
  output logic [223:0] cmd_data,
  output logic [17:0] cmd_inject,
  input  logic busy,
  input  logic core_ready,
  input  logic done,
  input  logic [223:0] result
);

  // body to follow

endmodule
