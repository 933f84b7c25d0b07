// Netlist whose mbist_fail comes from a flop that no reset reaches
module tpe_top(core_clk, core_rst_n, fab_clk, fab_rst_n, rx_valid, rx_ready, rx_data, db_valid, db_ready, db_data,
  pb_valid, pb_ready, pb_data, cq_valid, cq_ready, cq_data, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize,
  ahb_hready, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_en, scan_in, scan_out, test_mode, mbist_mode,
  mbist_done, mbist_fail);
  input core_clk;
  input core_rst_n;
  input fab_clk;
  input fab_rst_n;
  input rx_valid;
  output rx_ready;
  input [159:0] rx_data;
  input db_valid;
  output db_ready;
  input [127:0] db_data;
  output pb_valid;
  input pb_ready;
  output [191:0] pb_data;
  output cq_valid;
  input cq_ready;
  output [127:0] cq_data;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input ahb_hready;
  input [31:0] ahb_hwdata;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input test_mode;
  input mbist_mode;
  output mbist_done;
  output mbist_fail;
  wire in_reset, low, high, toggle_n;
  // ready two cycles after the reset pin rises
  DFFHQNx1_ASAP7_75t_L \u_core_reset_sync.stage1 (.CLK(core_clk), .D(core_rst_n), .QN(in_reset));
  DFFHQNx1_ASAP7_75t_L \u_core_reset_sync.stage2 (.CLK(core_clk), .D(in_reset), .QN(rx_ready));
  BUFx2_ASAP7_75t_R ready_buffer (.A(rx_ready), .Y(db_ready));
  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  BUFx2_ASAP7_75t_R pb_buffer (.A(low), .Y(pb_valid));
  BUFx2_ASAP7_75t_R cq_buffer (.A(low), .Y(cq_valid));
  BUFx2_ASAP7_75t_R done_buffer (.A(low), .Y(mbist_done));
  BUFx2_ASAP7_75t_R resp_buffer (.A(low), .Y(ahb_hresp));
  BUFx2_ASAP7_75t_R ready_out_buffer (.A(high), .Y(ahb_hreadyout));
  // toggles from an unknown start
  DFFHQNx1_ASAP7_75t_L \u_mbist.fail (.CLK(core_clk), .D(toggle_n), .QN(toggle_n));
  BUFx2_ASAP7_75t_R fail_buffer (.A(toggle_n), .Y(mbist_fail));
endmodule
