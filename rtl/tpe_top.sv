module tpe_top #(
  parameter int WB_DEPTH = 6
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,

  // receive header parser
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [159:0] rx_data,

  // doorbell engine
  input  logic db_valid,
  output logic db_ready,
  input  logic [127:0] db_data,

  // packet builder
  output logic pb_valid,
  input  logic pb_ready,
  output logic [191:0] pb_data,

  // completions
  output logic cq_valid,
  input  logic cq_ready,
  output logic [127:0] cq_data,

  // AHB-Lite slave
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

  // test
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic test_mode,
  input  logic mbist_mode,
  output logic mbist_done,
  output logic mbist_fail
);

  // body to follow

endmodule
