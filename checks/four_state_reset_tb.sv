// Reset of the netlist in four-state simulation
`timescale 1ns/1ps

module four_state_reset_tb;

  localparam int RESET_FABRIC_CYCLES = 10;
  localparam int MAX_CORE_CYCLES = 400;
  localparam int TAIL_CORE_CYCLES = 16;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #0.5555 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  logic rx_ready;
  logic db_ready;
  logic pb_valid;
  logic [191:0] pb_data;
  logic cq_valid;
  logic [127:0] cq_data;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  // idle inputs: no traffic, sinks ready, no AHB transfer, functional mode
  tpe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .rx_valid(1'b0),
    .rx_ready(rx_ready),
    .rx_data(160'd0),
    .db_valid(1'b0),
    .db_ready(db_ready),
    .db_data(128'd0),
    .pb_valid(pb_valid),
    .pb_ready(1'b1),
    .pb_data(pb_data),
    .cq_valid(cq_valid),
    .cq_ready(1'b1),
    .cq_data(cq_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'd0),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .test_mode(1'b0),
    .mbist_mode(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  bit released = 1'b0;
  bit init_done = 1'b0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int init_cycle = 0;
  int unknowns = 0;

  task automatic report_unknown(input string name, input logic value, input string domain, input int cycle);
    unknowns++;
    if (unknowns <= 20)
      $display("unknown: %s = %b in %s cycle %0d after reset release, at %0t", name, value, domain, cycle, $realtime);
  endtask

  // core outputs, sampled mid-cycle from the pin release on
  always @(negedge core_clk) begin
    if (released) begin
      core_cycles++;
      if (!known(rx_ready)) report_unknown("rx_ready", rx_ready, "core", core_cycles);
      if (!known(db_ready)) report_unknown("db_ready", db_ready, "core", core_cycles);
      if (!known(pb_valid)) report_unknown("pb_valid", pb_valid, "core", core_cycles);
      if (!known(cq_valid)) report_unknown("cq_valid", cq_valid, "core", core_cycles);
      if (!known(mbist_done)) report_unknown("mbist_done", mbist_done, "core", core_cycles);
      if (!known(mbist_fail)) report_unknown("mbist_fail", mbist_fail, "core", core_cycles);
      if (!init_done && rx_ready === 1'b1 && db_ready === 1'b1) begin
        init_done = 1'b1;
        init_cycle = core_cycles;
      end
    end
  end

  // fabric outputs
  always @(negedge fab_clk) begin
    if (released) begin
      fabric_cycles++;
      if (!known(ahb_hreadyout)) report_unknown("ahb_hreadyout", ahb_hreadyout, "fabric", fabric_cycles);
      if (!known(ahb_hresp)) report_unknown("ahb_hresp", ahb_hresp, "fabric", fabric_cycles);
    end
  end

  // reset, then run until initialization has ended
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_FABRIC_CYCLES) @(posedge fab_clk);
    #0.3;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    released = 1'b1;

    wait (init_done || core_cycles >= MAX_CORE_CYCLES);
    repeat (TAIL_CORE_CYCLES) @(negedge core_clk);
    #0.1;

    if (!init_done)
      $display("four_state_reset: FAIL, rx_ready and db_ready not both high within %0d core cycles", MAX_CORE_CYCLES);
    else if (unknowns != 0)
      $display("four_state_reset: FAIL, %0d unknown control output samples in %0d core and %0d fabric cycles",
               unknowns, core_cycles, fabric_cycles);
    else
      $display("four_state_reset: PASS, 8 control outputs known in all %0d core and %0d fabric cycles after release, ready at core cycle %0d",
               core_cycles, fabric_cycles, init_cycle);
    $finish;
  end

endmodule
