// Netlist with an MBIST-controlled gate between a macro's read data and its first flop
module tpe_top(core_clk, scan_en, test_mode, mbist_mode, address, read_bit, direct_bit);
  input core_clk;
  input scan_en;
  input test_mode;
  input mbist_mode;
  input [7:0] address;
  output read_bit;
  output direct_bit;
  wire [63:0] read_data;
  wire active_n;
  wire gated;
  fakeram_256x64 \u_timer.g_macro[0].u_sram.u_macro (.clk(core_clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(address),
    .wd_in(64'd0), .rd_out(read_data));
  DFFHQNx1_ASAP7_75t_L \u_mbist.active (.CLK(core_clk), .D(mbist_mode), .QN(active_n));
  AND2x2_ASAP7_75t_R read_gate (.A(read_data[5]), .B(active_n), .Y(gated));
  DFFHQNx1_ASAP7_75t_L \u_timer.read_data[5] (.CLK(core_clk), .D(gated), .QN(read_bit));
  DFFHQNx1_ASAP7_75t_L \u_timer.read_data[6] (.CLK(core_clk), .D(read_data[6]), .QN(direct_bit));
endmodule
