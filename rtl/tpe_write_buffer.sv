// Write buffer for context writes that meet a read in their bank.
// Each entry holds one row (named by its QP) and its encoded 256-bit word. A
// write whose row is buffered replaces that entry, a write that collides with
// the read of stage R takes the lowest free entry, and any other write goes to
// its bank. One unlocked entry drains per cycle into a bank that has neither
// a read nor a direct write, and entries that reads in R and D have matched
// stay locked until those reads have taken their data. Everything that does
// not depend on stage R's read is decided a cycle early, as W loads the write
// register and A picks the next read, so that R drives the banks from flops.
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

  // the write register's load at the end of this cycle (stage W)
  input  logic next_load,
  input  logic next_keep,
  input  logic [10:0] next_qp,

  // bank of the read that A issues at the end of this cycle
  input  logic [2:0] next_read_bank,

  // stage R: its bank read or its match in the buffer
  input  logic rd_valid,
  input  logic rd_hit,
  input  logic [WB_DEPTH-1:0] rd_index,
  input  logic [10:0] rd_qp,

  // state for the search in A
  output logic [WB_DEPTH-1:0] entry_valid,
  output logic [WB_DEPTH-1:0][10:0] entry_qp,
  output logic [WB_DEPTH-1:0] draining,
  output logic park_new,
  output logic [WB_DEPTH-1:0] alloc,
  output logic spare,
  output logic park,

  // bank side
  output logic [7:0] direct_bank,
  output logic [7:0] drain_bank,
  output logic [7:0] drain_row,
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
  logic write_free;
  logic collide;
  logic any_free;
  logic two_free;

  // decisions registered in the cycle before
  logic [WB_DEPTH-1:0] drain_base;
  logic [WB_DEPTH-1:0] read_conflict;

  // where the presented write goes
  // write_free: the write is valid and its row is not buffered
  assign collide = wr_valid & rd_valid & ~rd_hit & (rd_qp[2:0] == wr_qp[2:0]);
  assign park_new = write_free & collide;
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
  // Only R's read is left to check: a hit locks its entry, a bank read
  // blocks every entry of that bank.
  for (genvar entry = 0; entry < WB_DEPTH; entry++) begin : g_candidate
    logic blocked;

    assign blocked = rd_valid & (rd_hit ? rd_index[entry] : read_conflict[entry]);
    assign candidate[entry] = drain_base[entry] & ~blocked;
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

  always_comb begin
    drain_bank = '0;
    drain_row = '0;
    drain_data = '0;
    select_data = '0;
    for (int entry = 0; entry < WB_DEPTH; entry++) begin
      drain_bank = drain_bank | (draining[entry] ? (8'b1 << entry_qp[entry][2:0]) : 8'd0);
      drain_row = drain_row | (draining[entry] ? entry_qp[entry][10:3] : 8'd0);
      drain_data = drain_data | (draining[entry] ? entry_data[entry] : 256'd0);
      select_data = select_data | (select_index[entry] ? entry_data[entry] : 256'd0);
    end
  end

  // next cycle's decisions
  // The entries and the write register are taken as they will be after this
  // cycle's park, replace and drain. The write register holds its QP when
  // W does not load it, and a held QP still masks its entry from draining.
  logic [10:0] wr_qp_next;
  logic [WB_DEPTH-1:0] valid_next;
  logic [WB_DEPTH-1:0][10:0] qp_next;
  logic [WB_DEPTH-1:0] match_next;
  logic [WB_DEPTH-1:0] same_bank_next;
  logic [WB_DEPTH-1:0] lock_next;
  logic write_free_next;

  assign wr_qp_next = next_load ? next_qp : wr_qp;
  assign valid_next = (entry_valid & ~draining) | load;
  assign lock_next = (rd_valid & rd_hit) ? rd_index : '0;

  for (genvar entry = 0; entry < WB_DEPTH; entry++) begin : g_next
    assign qp_next[entry] = load[entry] ? wr_qp : entry_qp[entry];
    assign match_next[entry] = valid_next[entry] & (qp_next[entry] == wr_qp_next);
    assign same_bank_next[entry] = (qp_next[entry][2:0] == wr_qp_next[2:0]);
  end

  assign write_free_next = next_keep & ~(|match_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      match_write <= '0;
      replace <= 1'b0;
      write_free <= 1'b0;
      direct_bank <= '0;
      drain_base <= '0;
      read_conflict <= '0;
    end else begin
      match_write <= match_next;
      replace <= next_keep & (|match_next);
      write_free <= write_free_next;
      direct_bank <= write_free_next ? (8'b1 << next_qp[2:0]) : 8'd0;
      for (int entry = 0; entry < WB_DEPTH; entry++) begin
        drain_base[entry] <= valid_next[entry] & ~lock_next[entry] & ~match_next[entry]
                           & ~(write_free_next & same_bank_next[entry]);
        read_conflict[entry] <= (qp_next[entry][2:0] == next_read_bank);
      end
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
