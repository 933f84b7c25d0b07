// Upset requests from the testbench, for memory BIST runs with a fault
package fakeram_upset_pkg;
  string upset_scope = "";
  int upset_request = 0;
  int upset_taken = 0;
endpackage

// Behavioural model of the kit's 256x128 SRAM macro: one port, read before
// write, read data registered on the rising edge. The read data is unknown
// after a cycle without chip enable, as in the kit's own model.
module fakeram_256x128 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  import fakeram_upset_pkg::*;

  // Each new upset request inverts bit 0 of rows 0 and 255 in every
  // instance whose path contains the requested scope. It acts on the falling
  // edge so that it never meets a write.
  string path;
  int served = 0;

  initial path = $sformatf("%m");

  always @(negedge clk) begin
    if (upset_request != served) begin
      served = upset_request;
      for (int i = 0; i + upset_scope.len() <= path.len(); i++) begin
        if (upset_scope.len() > 0
            && path.substr(i, i + upset_scope.len() - 1) == upset_scope) begin
          mem[0][0] = ~mem[0][0];
          mem[255][0] = ~mem[255][0];
          upset_taken = upset_taken + 1;
          break;
        end
      end
    end
  end

endmodule
