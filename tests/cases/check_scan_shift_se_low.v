// Stitched scan netlist whose flop f5 has its scan enable tied low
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
  wire core_rst_pin_n, sync1_n, sync1, sync2_n, fab_sync1_n, fab_sync1, fab_sync2_n, gated_clk;
  wire q0, q1, q1_b, q2, q3, q4, q4_b, q5, q6, si1_raw;
  // reset synchronizers
  INVx1_ASAP7_75t_R rst_inv (.A(core_rst_n), .Y(core_rst_pin_n));
  DFFHQNx1_ASAP7_75t_L \u_core_reset_sync.stage1 (.CLK(core_clk), .D(core_rst_pin_n), .QN(sync1_n));
  INVx1_ASAP7_75t_R sync_inv (.A(sync1_n), .Y(sync1));
  DFFHQNx1_ASAP7_75t_L \u_core_reset_sync.stage2 (.CLK(core_clk), .D(sync1), .QN(sync2_n));
  DFFHQNx1_ASAP7_75t_L \u_fab_reset_sync.stage1 (.CLK(fab_clk), .D(fab_rst_n), .QN(fab_sync1_n));
  INVx1_ASAP7_75t_R fab_sync_inv (.A(fab_sync1_n), .Y(fab_sync1));
  DFFHQNx1_ASAP7_75t_L \u_fab_reset_sync.stage2 (.CLK(fab_clk), .D(fab_sync1), .QN(fab_sync2_n));
  ICGx2_ASAP7_75t_R gate (.CLK(core_clk), .ENA(rx_valid), .SE(scan_en), .GCLK(gated_clk));
  // chain 0 on core_clk: a hold buffer, an inverter and a gated flop on the way
  SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(rx_valid), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  HB1xp67_ASAP7_75t_R hold0 (.A(q0), .Y(si1_raw));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gated_clk), .D(q0), .SE(scan_en), .SI(si1_raw), .QN(q1));
  INVx1_ASAP7_75t_R inv1 (.A(q1), .Y(q1_b));
  SDFHx1_ASAP7_75t_L f2 (.CLK(core_clk), .D(q1_b), .SE(scan_en), .SI(q1_b), .QN(q2));
  SDFHx1_ASAP7_75t_L f3 (.CLK(core_clk), .D(sync2_n), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R out0 (.A(q3), .Y(scan_out[0]));
  // chain 3 on fab_clk
  SDFHx1_ASAP7_75t_L f4 (.CLK(fab_clk), .D(ahb_hsel), .SE(scan_en), .SI(scan_in[3]), .QN(q4));
  INVx1_ASAP7_75t_R inv4 (.A(q4), .Y(q4_b));
  SDFHx1_ASAP7_75t_L f5 (.CLK(fab_clk), .D(q4_b), .SE(1'b0), .SI(q4), .QN(q5));
  SDFHx1_ASAP7_75t_L f6 (.CLK(fab_clk), .D(fab_sync2_n), .SE(scan_en), .SI(q5), .QN(q6));
  assign scan_out[3] = q6;
  assign rx_ready = q1_b;
endmodule
