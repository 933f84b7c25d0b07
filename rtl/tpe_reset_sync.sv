module tpe_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  // Assertion is synchronized too, so the logic and the ready outputs
  // enter reset on a clock edge and never see the pin's edge mid-cycle.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
  end

  // scan test drives reset from the pin
  assign rst = test_mode ? ~rst_n_pin : stage2;

endmodule
