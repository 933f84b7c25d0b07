// Two-entry input buffer with a registered ready.
// The free entry that the write pointer names samples the port data in
// every cycle, so the data pins see only the load mux of their flops and the
// valid pin fans out to a handful of control flops. The arbiter reads the
// head entry directly in stage A.
module tpe_input_buffer #(
  parameter int WIDTH = 160
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop,
  output logic accepted
);

  logic [1:0] entry_valid;
  logic [1:0][WIDTH-1:0] entry_data;
  logic write_pointer;
  logic read_pointer;
  logic ready_q;
  logic accept;
  logic [1:0] set_valid;
  logic [1:0] clear_valid;
  logic [1:0] valid_next;

  // handshake
  assign in_ready = ready_q & ~rst;
  assign accept = in_valid & in_ready;

  // entry storage
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic sample;
    logic gated_clk;
    logic [WIDTH-1:0] data_q;

    assign sample = (write_pointer == index[0]) & ~entry_valid[index];

    tpe_clock_gate u_gate (
      .clk(clk),
      .enable(sample),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= in_data;
    end

    assign entry_data[index] = data_q;

    assign set_valid[index] = accept & (write_pointer == index[0]);
    assign clear_valid[index] = pop & (read_pointer == index[0]);
  end

  // occupancy
  assign valid_next = (entry_valid & ~clear_valid) | set_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
      accepted <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      ready_q <= enable & (valid_next != 2'b11);
      accepted <= accept;
    end
  end

  // head
  assign head_valid = entry_valid[read_pointer];
  assign head_data = entry_data[read_pointer];

endmodule
