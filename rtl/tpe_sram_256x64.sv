module tpe_sram_256x64 (
  input  logic clk,
  input  logic bist_select,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  input  logic bist_chip_enable,
  input  logic bist_write_enable,
  input  logic [7:0] bist_address,
  input  logic [63:0] bist_write_data,
  output logic [63:0] read_data
);

  // collar: one 2:1 mux on each input, nothing on read data
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [63:0] macro_wd;

  assign macro_ce = bist_select ? bist_chip_enable : chip_enable;
  assign macro_we = bist_select ? bist_write_enable : write_enable;
  assign macro_addr = bist_select ? bist_address : address;
  assign macro_wd = bist_select ? bist_write_data : write_data;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wd),
    .rd_out(read_data)
  );

endmodule
