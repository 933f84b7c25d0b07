// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Each stream opens with eight ones, a zero, the chain number and a zero,
  // then runs 0011. A chain of the wrong length, or another chain's data,
  // then differs in at least one bit.
  localparam int STREAM = 46;

  function automatic bit stream_bit(input int chain, input int position);
    if (position < 8)
      return 1'b1;
    if (position == 8 || position == 13)
      return 1'b0;
    if (position < 13)
      return chain[12 - position];
    return ((position - 14) % 4) >= 2;
  endfunction

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #5 clk = ~clk;

  // shift mode: both clocks from the tester's one clock, resets from their pins
  tpe_top dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .fab_clk(clk),
    .fab_rst_n(1'b1),
    .rx_valid(1'b0),
    .rx_ready(),
    .rx_data(160'd0),
    .db_valid(1'b0),
    .db_ready(),
    .db_data(128'd0),
    .pb_valid(),
    .pb_ready(1'b0),
    .pb_data(),
    .cq_valid(),
    .cq_ready(1'b0),
    .cq_data(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'd0),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(1'b1),
    .mbist_mode(1'b0),
    .mbist_done(),
    .mbist_fail()
  );

  int longest = 0;
  int errors = 0;
  int checked = 0;

  // scan_in changes and scan_out is read at the falling edge; after n rising
  // edges a chain of length L shows stream bit n - L
  initial begin
    for (int chain = 0; chain < 16; chain++)
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];

    for (int edges = 0; edges < longest + STREAM; edges++) begin
      for (int chain = 0; chain < 16; chain++) begin
        if (LENGTH[chain] == 0)
          continue;
        if (edges >= LENGTH[chain] && edges - LENGTH[chain] < STREAM) begin
          checked++;
          if (scan_out[chain] !== (stream_bit(chain, edges - LENGTH[chain]) ^ INVERT[chain])) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], edges,
                       stream_bit(chain, edges - LENGTH[chain]) ^ INVERT[chain]);
          end
        end
        scan_in[chain] = edges < STREAM ? stream_bit(chain, edges) : 1'b0;
      end
      @(negedge clk);
    end

    if (errors == 0 && checked == CHAINS * STREAM)
      $display("scan_shift: PASS, %0d chains, %0d bits each through up to %0d flops", CHAINS, STREAM, longest);
    else
      $display("scan_shift: FAIL, %0d of %0d bits differ", errors, checked);
    $finish;
  end

endmodule
