// Event and error counters, read back by the COUNTER command
module tpe_counters (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [11:0] increment,
  input  logic [3:0] read_index,
  output logic [31:0] read_value
);

  logic [11:0][31:0] value;

  for (genvar i = 0; i < 12; i++) begin : g_counter
    logic gated_clk;
    logic [31:0] count;

    tpe_clock_gate u_gate (
      .clk(clk),
      .enable(increment[i] | rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign value[i] = count;
  end

  // read mux
  always_comb begin
    read_value = '0;
    if (read_index < 4'd12) begin
      read_value = value[read_index];
    end
  end

endmodule
