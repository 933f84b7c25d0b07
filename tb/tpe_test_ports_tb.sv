`timescale 1ns / 1ps

// Bench of tpe_top's test ports in the RTL, where the interface (Ports) says
// that scan_in and scan_out carry the scan chains only after scan insertion
// and that scan_out is low. It checks scan_out at every core and fabric clock
// edge, and at every change, through reset, functional traffic, scan shift
// and capture with random scan_in, and memory BIST. This bench is for the RTL
// alone: in the netlists scan_out ends the stitched chains, so the gate
// simulations run the main bench (tpe_tb), which leaves scan_out unread.
module tpe_test_ports_tb;

  // clocks
  logic core_clk;
  logic fab_clk;
  real core_period_ns;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(core_period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // block ports
  logic core_rst_n;
  logic fab_rst_n;
  logic rx_valid;
  logic rx_ready;
  logic [159:0] rx_data;
  logic db_valid;
  logic db_ready;
  logic [127:0] db_data;
  logic pb_valid;
  logic pb_ready;
  logic [191:0] pb_data;
  logic cq_valid;
  logic cq_ready;
  logic [127:0] cq_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic test_mode;
  logic mbist_mode;
  logic mbist_done;
  logic mbist_fail;

  assign ahb_hready = ahb_hreadyout;

  tpe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .pb_valid(pb_valid),
    .pb_ready(pb_ready),
    .pb_data(pb_data),
    .cq_valid(cq_valid),
    .cq_ready(cq_ready),
    .cq_data(cq_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // checks
  string phase = "start";
  longint checks = 0;
  int errors = 0;

  function automatic void check_scan_out(input string edge_name);
    checks++;
    if (scan_out !== 16'h0000) begin
      errors++;
      if (errors <= 10)
        $display("BENCH FAIL %t %s, %s: scan_out is %h, and the interface says it is low in the RTL",
                 $realtime, phase, edge_name, scan_out);
    end
  endfunction

  always @(posedge core_clk) check_scan_out("core_clk edge");
  always @(posedge fab_clk) check_scan_out("fab_clk edge");
  always @(scan_out) check_scan_out("scan_out change");

  // random stimulus on the event ports and on scan_in, at the core clock
  bit traffic;

  always @(negedge core_clk) begin
    scan_in <= 16'($urandom);
    if (traffic) begin
      if (!rx_valid || rx_ready) begin
        rx_valid <= 1'($urandom);
        rx_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      end
      if (!db_valid || db_ready) begin
        db_valid <= 1'($urandom);
        db_data <= {$urandom, $urandom, $urandom, $urandom};
      end
      pb_ready <= 1'($urandom);
      cq_ready <= 1'($urandom);
    end else begin
      rx_valid <= 1'b0;
      db_valid <= 1'b0;
      pb_ready <= 1'b1;
      cq_ready <= 1'b1;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // an AHB read of the ID register, with the fabric clock
  task automatic read_id();
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) @(negedge fab_clk);
    if (ahb_hrdata !== 32'h5450_4501) begin
      errors++;
      $display("BENCH FAIL %t %s: ID reads %h", $realtime, phase, ahb_hrdata);
    end
  endtask

  // resets go low, the static inputs change, and the resets rise again
  task automatic reset_into(input logic test, input logic mbist);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_cycles(4);
    test_mode = test;
    mbist_mode = mbist;
    core_cycles(4);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    traffic = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    db_valid = 1'b0;
    db_data = '0;
    pb_ready = 1'b1;
    cq_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    mbist_mode = 1'b0;
    $display("test test_ports seed %0d core period %.4f ns", seed, core_period_ns);

    // functional mode: reset, initialisation, random events and a register read
    phase = "functional reset";
    reset_into(1'b0, 1'b0);
    phase = "functional";
    core_cycles(2200);
    traffic = 1'b1;
    core_cycles(1000);
    traffic = 1'b0;
    read_id();
    core_cycles(100);

    // scan shift: test_mode high under reset, scan_en high for more cycles than
    // the longest chain may hold, then single capture cycles between shifts
    phase = "scan shift";
    reset_into(1'b1, 1'b0);
    @(negedge core_clk);
    scan_en = 1'b1;
    core_cycles(700);
    phase = "scan capture";
    repeat (8) begin
      @(negedge core_clk);
      scan_en = 1'b0;
      @(negedge core_clk);
      scan_en = 1'b1;
      core_cycles(20);
    end
    @(negedge core_clk);
    scan_en = 1'b0;

    // memory BIST, to its end
    phase = "memory BIST";
    reset_into(1'b0, 1'b1);
    fork
      wait (mbist_done === 1'b1);
      core_cycles(20000);
    join_any
    disable fork;
    if (mbist_done !== 1'b1) begin
      errors++;
      $display("BENCH FAIL %t %s: mbist_done did not rise", $realtime, phase);
    end
    core_cycles(10);

    $display("scan_out checked %0d times, %0d misses", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses", errors);
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("BENCH FAIL: watchdog at %t, phase %s", $realtime, phase);
    $finish;
  end

endmodule
