// Output queue: a port register in front of a small FIFO, eight entries in all.
// A push into an empty queue goes straight to the port register, so a
// response pushed at the end of W is on the port in the next cycle.
module tpe_output_queue #(
  parameter int WIDTH = 192,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic scan_en,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,

  output logic port_valid,
  input  logic port_ready,
  output logic [WIDTH-1:0] port_data,
  output logic pop
);

  localparam int FIFO_DEPTH = DEPTH - 1;
  localparam int POINTER_W = (FIFO_DEPTH > 8) ? 4 : (FIFO_DEPTH > 4) ? 3 : (FIFO_DEPTH > 2) ? 2 : 1;

  logic [FIFO_DEPTH-1:0][WIDTH-1:0] fifo_data;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] fifo_count;
  logic fifo_empty;
  logic port_free;
  logic take_fifo;
  logic take_push;
  logic fifo_push;
  logic port_load;
  logic port_full;

  // The port register resets from the early port reset, so valid falls on
  // the edge at which the logic enters reset and still comes from a flop.
  assign port_valid = port_full;
  assign pop = port_valid & port_ready;
  assign port_free = ~port_full | port_ready;
  assign fifo_empty = (fifo_count == '0);
  assign take_fifo = port_free & ~fifo_empty;
  assign take_push = port_free & fifo_empty & push;
  assign fifo_push = push & ~take_push;
  assign port_load = take_fifo | take_push;

  // FIFO entries
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic gated_clk;
    logic [WIDTH-1:0] data_q;

    // The enable takes push rather than fifo_push, to keep port_ready out of
    // the gate's setup. A push that goes straight to the port finds the FIFO
    // empty and leaves write_pointer unchanged, so the entry it also writes
    // holds nothing live.
    tpe_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == POINTER_W'(entry))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= push_data;
    end

    assign fifo_data[entry] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= (write_pointer == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take_fifo) begin
        read_pointer <= (read_pointer == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + (POINTER_W + 1)'(fifo_push) - (POINTER_W + 1)'(take_fifo);
    end
  end

  // port register
  // The port register is gated in eight slices with a gate each, so every
  // gate drives a short branch and its clock arrives late enough for the
  // enable, which comes from the ready input.
  localparam int PORT_SLICES = 8;
  localparam int SLICE_W = WIDTH / PORT_SLICES;

  logic [WIDTH-1:0] port_next;

  assign port_next = take_fifo ? fifo_data[read_pointer] : push_data;

  for (genvar slice = 0; slice < PORT_SLICES; slice++) begin : g_port_slice
    logic gated_clk;
    logic [SLICE_W-1:0] data_q;

    tpe_clock_gate u_gate (
      .clk(clk),
      .enable(port_load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= port_next[slice*SLICE_W +: SLICE_W];
    end

    assign port_data[slice*SLICE_W +: SLICE_W] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      port_full <= 1'b0;
    end else if (port_free) begin
      port_full <= port_load;
    end
  end

endmodule
