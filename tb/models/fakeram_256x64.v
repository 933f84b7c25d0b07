// Behavioural model of the kit's 256x64 SRAM macro
module fakeram_256x64 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // The read data is unknown after a cycle without chip enable, as in the
  // kit's model, and after a cycle that writes. A single-port macro need not
  // return the old word while it writes, so no design may rely on it.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
