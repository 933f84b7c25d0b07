// Configuration command crossing between fab_clk and core_clk.
// A four-phase handshake carries one command at a time. The fabric holds the
// command data while its request is high, and the core holds the result while
// its acknowledge is high, so only the request, the acknowledge, the core's
// active flag and core_ready pass through synchronizers.
module tpe_cfg_cdc (
  input  logic scan_en,

  // fabric side
  input  logic fab_clk,
  input  logic fab_rst,
  input  logic fab_start,
  output logic fab_busy,
  output logic fab_core_ready,
  output logic fab_done,
  output logic [223:0] fab_result,
  input  logic [3:0] fab_cmd_opcode,
  input  logic [10:0] fab_cmd_qp,
  input  logic [3:0] fab_cmd_index,
  input  logic [223:0] fab_cmd_data,
  input  logic [17:0] fab_cmd_inject,

  // core side
  input  logic core_clk,
  input  logic core_rst,
  input  logic core_ready,
  output logic core_cmd_valid,
  output logic [3:0] core_cmd_opcode,
  output logic [10:0] core_cmd_qp,
  output logic [3:0] core_cmd_index,
  output logic [223:0] core_cmd_data,
  output logic [17:0] core_cmd_inject,
  input  logic core_cmd_taken,
  input  logic core_cmd_done,
  input  logic [223:0] core_result
);

  logic request;
  logic fab_ack;
  logic fab_active;
  logic core_request;
  logic core_ack;
  logic core_active;
  logic [223:0] core_result_held;

  // fabric side
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      request <= 1'b0;
    end else if (fab_start) begin
      request <= 1'b1;
    end else if (fab_done) begin
      request <= 1'b0;
    end
  end

  // These copies keep sampling through a fabric reset, so STATUS shows the
  // core's real state in the first cycle after it, and no request rises while
  // the core still works on a command from before the reset.
  tpe_sync u_sync_ack (
    .clk(fab_clk),
    .rst(1'b0),
    .async_in(core_ack),
    .sync_out(fab_ack)
  );

  tpe_sync u_sync_active (
    .clk(fab_clk),
    .rst(1'b0),
    .async_in(core_active),
    .sync_out(fab_active)
  );

  tpe_sync u_sync_ready (
    .clk(fab_clk),
    .rst(1'b0),
    .async_in(core_ready),
    .sync_out(fab_core_ready)
  );

  assign fab_done = request & fab_ack;
  assign fab_busy = request | fab_ack | fab_active;

  // result register
  logic fab_result_clk;

  tpe_clock_gate u_gate_fab_result (
    .clk(fab_clk),
    .enable(fab_done | fab_rst),
    .test_enable(scan_en),
    .gated_clk(fab_result_clk)
  );

  always_ff @(posedge fab_result_clk) begin
    if (fab_rst) begin
      fab_result <= '0;
    end else begin
      fab_result <= core_result_held;
    end
  end

  // core side
  tpe_sync u_sync_request (
    .clk(core_clk),
    .rst(core_rst),
    .async_in(request),
    .sync_out(core_request)
  );

  logic request_taken;
  logic [1:0] confirm;
  logic aborted;
  logic copy;
  logic commit;

  // A fabric reset clears the staged data on the same edge on which the
  // request falls. We copy the data on the first cycle of a new request and
  // keep the copy only if the request is still seen high three cycles later,
  // which proves the data was stable when it was copied.
  assign copy = core_request & ~request_taken & ~core_active & ~core_ack & core_ready & (confirm == 2'd0);
  assign commit = core_request & (confirm == 2'd3);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      confirm <= 2'd0;
    end else if (~core_request | commit) begin
      confirm <= 2'd0;
    end else if (copy | (confirm != 2'd0)) begin
      confirm <= confirm + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_taken <= 1'b0;
      core_active <= 1'b0;
      core_cmd_valid <= 1'b0;
      aborted <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (~core_request) begin
        request_taken <= 1'b0;
      end else if (commit) begin
        request_taken <= 1'b1;
      end

      if (commit) begin
        core_active <= 1'b1;
      end else if (core_cmd_done) begin
        core_active <= 1'b0;
      end

      if (commit) begin
        core_cmd_valid <= 1'b1;
      end else if (core_cmd_taken) begin
        core_cmd_valid <= 1'b0;
      end

      // a request that falls mid-command gets no acknowledge
      if (commit) begin
        aborted <= 1'b0;
      end else if (core_active & ~core_request) begin
        aborted <= 1'b1;
      end

      if (~core_request) begin
        core_ack <= 1'b0;
      end else if (core_cmd_done & core_active & ~aborted) begin
        core_ack <= 1'b1;
      end
    end
  end

  // command copy
  logic command_clk;

  tpe_clock_gate u_gate_command (
    .clk(core_clk),
    .enable(copy),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    core_cmd_opcode <= fab_cmd_opcode;
    core_cmd_qp <= fab_cmd_qp;
    core_cmd_index <= fab_cmd_index;
    core_cmd_data <= fab_cmd_data;
    core_cmd_inject <= fab_cmd_inject;
  end

  // held result
  logic result_clk;

  tpe_clock_gate u_gate_result (
    .clk(core_clk),
    .enable(core_cmd_done & core_active),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_result_held <= core_result;
  end

endmodule
