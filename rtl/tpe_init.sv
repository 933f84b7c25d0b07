// Post-reset clear of every context and timer row
module tpe_init (
  input  logic clk,
  input  logic rst,
  input  logic mbist_mode,
  output logic active,
  output logic [7:0] row,
  output logic done
);

  // Active from the first cycle with rst low, so the clear starts on the
  // same edge on which reset ends. mbist_mode is static in that time.
  assign active = ~rst & ~mbist_mode & ~done;

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      done <= 1'b0;
    end else if (active) begin
      row <= row + 8'd1;
      if (row == 8'd255) begin
        done <= 1'b1;
      end
    end
  end

endmodule
