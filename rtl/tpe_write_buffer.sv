// Write buffer for context writes that meet a read in their bank.
// Each entry holds one row (named by its QP) and its encoded 256-bit word. A
// write whose row is buffered replaces that entry, a write that collides with
// the read of stage R takes the lowest free entry, and any other write goes to
// its bank. One unlocked entry drains per cycle into a bank that has neither
// a read nor a direct write, and entries that reads in R and D have matched
// stay locked until those reads have taken their data.
module tpe_write_buffer #(
  parameter int WB_DEPTH = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // write presented by the write register
  input  logic wr_valid,
  input  logic [10:0] wr_qp,
  input  logic [255:0] wr_data,

  // bank read of stage R and the entries matched by R and D
  input  logic rd_valid,
  input  logic [10:0] rd_qp,
  input  logic [WB_DEPTH-1:0] lock,

  // state for the search in A
  output logic [WB_DEPTH-1:0] entry_valid,
  output logic [WB_DEPTH-1:0][10:0] entry_qp,
  output logic [WB_DEPTH-1:0] draining,
  output logic park_new,
  output logic [WB_DEPTH-1:0] alloc,
  output logic spare,
  output logic park,

  // bank side
  output logic wr_direct,
  output logic drain_valid,
  output logic [10:0] drain_qp,
  output logic [255:0] drain_data,

  // entry read by stage D
  input  logic [WB_DEPTH-1:0] select_index,
  output logic [255:0] select_data
);

  logic [WB_DEPTH-1:0][255:0] entry_data;
  logic [WB_DEPTH-1:0] match_write;
  logic [WB_DEPTH-1:0] free;
  logic [WB_DEPTH-1:0] candidate;
  logic [WB_DEPTH-1:0] load;
  logic replace;
  logic collide;
  logic any_free;
  logic two_free;

  // where the presented write goes
  for (genvar entry = 0; entry < WB_DEPTH; entry++) begin : g_match
    assign match_write[entry] = entry_valid[entry] & (entry_qp[entry] == wr_qp);
  end

  assign replace = wr_valid & (|match_write);
  assign collide = wr_valid & rd_valid & (rd_qp[2:0] == wr_qp[2:0]);
  assign park_new = wr_valid & ~replace & collide;
  assign wr_direct = wr_valid & ~replace & ~collide;
  assign park = replace | park_new;

  // lowest free entry
  assign free = ~entry_valid;

  always_comb begin
    alloc = '0;
    for (int entry = WB_DEPTH - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        alloc = '0;
        alloc[entry] = 1'b1;
      end
    end
  end

  // Count free entries after this cycle's park but before its drain, which
  // is what the arbiter's collision check needs for the write one cycle on.
  assign any_free = |free;
  assign two_free = |(free & (free - WB_DEPTH'(1)));
  assign spare = two_free | (any_free & ~park_new);

  // drain choice
  for (genvar entry = 0; entry < WB_DEPTH; entry++) begin : g_candidate
    logic bank_busy;

    assign bank_busy = (rd_valid & (rd_qp[2:0] == entry_qp[entry][2:0]))
                     | (wr_direct & (wr_qp[2:0] == entry_qp[entry][2:0]));
    assign candidate[entry] = entry_valid[entry] & ~lock[entry] & ~match_write[entry] & ~bank_busy;
  end

  always_comb begin
    draining = '0;
    for (int entry = WB_DEPTH - 1; entry >= 0; entry--) begin
      if (candidate[entry]) begin
        draining = '0;
        draining[entry] = 1'b1;
      end
    end
  end

  assign drain_valid = |candidate;

  always_comb begin
    drain_qp = '0;
    drain_data = '0;
    select_data = '0;
    for (int entry = 0; entry < WB_DEPTH; entry++) begin
      drain_qp = drain_qp | (draining[entry] ? entry_qp[entry] : 11'd0);
      drain_data = drain_data | (draining[entry] ? entry_data[entry] : 256'd0);
      select_data = select_data | (select_index[entry] ? entry_data[entry] : 256'd0);
    end
  end

  // entries
  assign load = (replace ? match_write : '0) | (park_new ? alloc : '0);

  for (genvar entry = 0; entry < WB_DEPTH; entry++) begin : g_entry
    logic gated_clk;
    logic [10:0] qp_q;
    logic [255:0] data_q;

    tpe_clock_gate u_gate (
      .clk(clk),
      .enable(load[entry]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      qp_q <= wr_qp;
      data_q <= wr_data;
    end

    assign entry_qp[entry] = qp_q;
    assign entry_data[entry] = data_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
      end else begin
        entry_valid[entry] <= (entry_valid[entry] & ~draining[entry]) | load[entry];
      end
    end
  end

  // the arbiter never lets a collision find the buffer full
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!park_new || any_free);
    end
  end

endmodule
