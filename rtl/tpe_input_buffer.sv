// Two-entry input buffer with a registered ready.
// The free entry that the write pointer names samples the port data in
// every cycle, so the data pins see only the load mux of their flops and the
// valid pin fans out to a handful of control flops. Each of those flops takes
// a choice between two next values that are ready before the valid pin
// settles. The arbiter reads the head entry directly in stage A.
module tpe_input_buffer #(
  parameter int WIDTH = 160
) (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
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
  logic [1:0] load_here;
  logic [1:0] clear_valid;
  logic [1:0] hold_valid;
  logic [1:0] taken_valid;
  logic ready_hold;
  logic ready_taken;

  // handshake
  // ready resets from the early port reset, so it falls on the edge at
  // which the logic behind it enters reset
  assign in_ready = ready_q;
  assign accept = in_valid & ready_q;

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

    assign load_here[index] = ready_q & (write_pointer == index[0]);
    assign clear_valid[index] = pop & (read_pointer == index[0]);
  end

  // next state without and with a transfer
  // Reset is folded into both choices, so the valid pin only selects.
  assign hold_valid = (rst ? 2'b00 : entry_valid & ~clear_valid);
  assign taken_valid = hold_valid | (rst ? 2'b00 : load_here);
  assign ready_hold = ~rst & ~port_rst & enable & (hold_valid != 2'b11);
  assign ready_taken = ~rst & ~port_rst & enable & (taken_valid != 2'b11);

  // occupancy
  always_ff @(posedge clk) begin
    entry_valid <= in_valid ? taken_valid : hold_valid;
    ready_q <= in_valid ? ready_taken : ready_hold;
    accepted <= in_valid & ready_q & ~rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // head
  assign head_valid = entry_valid[read_pointer];
  assign head_data = entry_data[read_pointer];

endmodule
