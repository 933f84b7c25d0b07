// Behavioural model of the kit's 256x128 SRAM macro
module fakeram_256x128 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // The read data is unknown after a cycle without chip enable, as in the
  // kit's model, and after a cycle that writes. A single-port macro need not
  // return the old word while it writes, so no design may rely on it.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

`ifndef SYNTHESIS
  // Upset for memory BIST runs with a fault. With +fakeram_upset=SCOPE and
  // +fakeram_upset_ns=TIME, every macro whose instance path contains SCOPE
  // inverts bit 0 of rows 0 and 255 on the first falling clock edge at or
  // after TIME. The path match also finds the flattened instance names of a
  // netlist, and the falling edge never meets a write.
  reg [8*256-1:0] path;
  reg [8*32-1:0] upset_scope;
  integer upset_ns;
  reg upset_armed;

  // Both strings are right-aligned with zero bytes in front.
  function contains;
    input [8*256-1:0] text;
    input [8*32-1:0] pattern;
    integer text_length;
    integer pattern_length;
    integer start;
    integer k;
    reg same;
    begin
      text_length = 0;
      for (k = 0; k < 256; k = k + 1)
        if (text[8*k +: 8] != 8'd0)
          text_length = k + 1;
      pattern_length = 0;
      for (k = 0; k < 32; k = k + 1)
        if (pattern[8*k +: 8] != 8'd0)
          pattern_length = k + 1;
      contains = 1'b0;
      if (pattern_length > 0)
        for (start = 0; start + pattern_length <= text_length; start = start + 1) begin
          same = 1'b1;
          for (k = 0; k < pattern_length; k = k + 1)
            if (text[8*(start + k) +: 8] != pattern[8*k +: 8])
              same = 1'b0;
          if (same)
            contains = 1'b1;
        end
    end
  endfunction

  initial begin
    upset_armed = 1'b0;
    upset_scope = 0;
    upset_ns = 0;
    $sformat(path, "%m");
    if ($value$plusargs("fakeram_upset=%s", upset_scope) && $value$plusargs("fakeram_upset_ns=%d", upset_ns))
      upset_armed = contains(path, upset_scope);
  end

  always @(negedge clk) begin
    if (upset_armed && $time >= upset_ns) begin
      mem[0][0] = ~mem[0][0];
      mem[255][0] = ~mem[255][0];
      upset_armed = 1'b0;
      $display("%m: bit 0 of rows 0 and 255 inverted at %0t", $time);
    end
  end
`endif

endmodule
