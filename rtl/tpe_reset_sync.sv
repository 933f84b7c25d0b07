// Reset synchronizer with an early output for the port-facing registers.
// Assertion and release both pass two plain flops, so the domain enters and
// leaves reset on a clock edge. The registers that drive ready and valid
// ports reset from the synchronizer output, and the logic enters reset one
// edge later, so those ports fall on exactly the edge at which the logic
// enters reset while still coming straight from a flop. Both leave reset
// on the edge at which the synchronizer output falls.
module tpe_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst,
  output logic port_rst
);

  // two-flop synchronizer
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
  end

  // the synchronizer output one and two cycles later
  logic delayed;
  logic delayed_twice;

  always_ff @(posedge clk) begin
    delayed <= stage2;
    delayed_twice <= delayed;
  end

  // The logic is in reset from the edge after stage2 rises until stage2
  // falls. The delayed_twice term keeps a one-cycle stage2 pulse as one
  // cycle of logic reset.
  logic logic_reset;

  assign logic_reset = delayed & (stage2 | ~delayed_twice);

  // scan test drives both resets from the pin
  assign port_rst = test_mode ? ~rst_n_pin : stage2;
  assign rst = test_mode ? ~rst_n_pin : logic_reset;

endmodule
