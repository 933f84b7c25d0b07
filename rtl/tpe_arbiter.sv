// Stage A: picks one waiting event and issues it into stage R.
// The winner is chosen from the valid bits alone (configuration, then
// timeout, then receive and doorbell in turn), and it issues unless a credit
// is missing or the write that W presents next cycle would need a write-buffer
// entry that is not there. The winner's QP is compared with stages R to W for
// its hazard distance and with the write buffer for a parked copy of its row.
module tpe_arbiter
  import tpe_pkg::*;
  import tpe_core_pkg::*;
#(
  parameter int WB_DEPTH = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,

  // sources
  input  logic cfg_valid,
  input  logic [2:0] cfg_kind,
  input  logic [10:0] cfg_qp,
  output logic cfg_taken,
  input  logic timeout_valid,
  input  logic [10:0] timeout_qp,
  input  logic [7:0] timeout_gen,
  output logic timeout_taken,
  input  logic rx_valid,
  input  event_t rx_event,
  output logic rx_pop,
  input  logic db_valid,
  input  event_t db_event,
  output logic db_pop,

  // stages D, C, U and W (index 0 is D)
  input  logic [3:0] stage_valid,
  input  logic [3:0][10:0] stage_qp,
  input  logic w_writes,

  // write buffer
  input  logic [WB_DEPTH-1:0] wb_valid,
  input  logic [WB_DEPTH-1:0][10:0] wb_qp,
  input  logic [WB_DEPTH-1:0] wb_draining,
  input  logic wr_valid,
  input  logic [10:0] wr_qp,
  input  logic wr_park_new,
  input  logic [WB_DEPTH-1:0] wr_alloc,
  input  logic wb_spare,

  // credit returns
  input  logic pb_release,
  input  logic pb_pop,
  input  logic cq_release,
  input  logic cq_pop,
  input  logic [3:0] timer_release,
  input  logic [3:0] timer_pop,

  // issue and stage R
  output logic issue,
  output logic [10:0] issue_qp,
  output logic stall,
  output logic r_valid,
  output event_t r_event,
  output logic [2:0] r_distance,
  output logic r_hit,
  output logic [WB_DEPTH-1:0] r_index
);

  localparam int CREDITS = 8;

  logic prefer_db;
  logic pick_cfg;
  logic pick_timeout;
  logic pick_rx;
  logic pick_db;
  logic any_valid;
  event_t cfg_event;
  event_t timeout_event;
  event_t winner;

  logic [3:0] pb_credits;
  logic [3:0] cq_credits;
  logic [3:0][3:0] timer_credits;
  logic credit_ok;
  logic collision;
  logic hold;

  logic [4:0] stage_match;
  logic [2:0] distance;
  logic [WB_DEPTH-1:0] entry_hit;
  logic park_hit;
  logic [WB_DEPTH-1:0] hit_index;

  // configuration and timeout events
  always_comb begin
    cfg_event = '0;
    cfg_event.kind = cfg_kind;
    cfg_event.qp = cfg_qp;
    timeout_event = '0;
    timeout_event.kind = EV_TIMEOUT;
    timeout_event.qp = timeout_qp;
    timeout_event.credit = timeout_gen;
  end

  // winner from the valid bits
  assign pick_cfg = cfg_valid;
  assign pick_timeout = ~cfg_valid & timeout_valid;
  assign pick_rx = ~cfg_valid & ~timeout_valid & rx_valid & (~prefer_db | ~db_valid);
  assign pick_db = ~cfg_valid & ~timeout_valid & db_valid & (prefer_db | ~rx_valid);
  assign any_valid = cfg_valid | timeout_valid | rx_valid | db_valid;

  always_comb begin
    winner = db_event;
    if (pick_cfg) begin
      winner = cfg_event;
    end else if (pick_timeout) begin
      winner = timeout_event;
    end else if (pick_rx) begin
      winner = rx_event;
    end
  end

  assign issue_qp = winner.qp;

  // credits
  assign credit_ok = (pb_credits != 4'd0) & (cq_credits != 4'd0) & (timer_credits[winner.qp[2:1]] != 4'd0);

  // W's write reaches the bank next cycle, when the winner reads it
  assign collision = w_writes & (winner.qp[2:0] == stage_qp[3][2:0]) & (winner.qp != stage_qp[3]);

  assign hold = ~enable | ~credit_ok | (collision & ~wb_spare);
  assign issue = any_valid & ~hold;
  assign stall = any_valid & ~issue;

  assign cfg_taken = issue & pick_cfg;
  assign timeout_taken = issue & pick_timeout;
  assign rx_pop = issue & pick_rx;
  assign db_pop = issue & pick_db;

  // hazard distance: the youngest older event of the same QP
  assign stage_match[0] = r_valid & (r_event.qp == winner.qp);
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_match
    assign stage_match[stage + 1] = stage_valid[stage] & (stage_qp[stage] == winner.qp);
  end

  always_comb begin
    distance = 3'd0;
    for (int stage = 4; stage >= 0; stage--) begin
      if (stage_match[stage]) begin
        distance = 3'(stage + 1);
      end
    end
  end

  // Write-buffer search. An entry that drains in this cycle is in the bank
  // before our read, so it does not count as a hit. A write that parks at the
  // end of this cycle is found at the entry it will take.
  for (genvar entry = 0; entry < WB_DEPTH; entry++) begin : g_search
    assign entry_hit[entry] = wb_valid[entry] & ~wb_draining[entry] & (wb_qp[entry] == winner.qp);
  end

  assign park_hit = wr_valid & wr_park_new & (wr_qp == winner.qp);
  assign hit_index = entry_hit | (park_hit ? wr_alloc : '0);

  // stage R
  logic event_clk;

  tpe_clock_gate u_event_gate (
    .clk(clk),
    .enable(any_valid),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    r_event <= winner;
    r_distance <= distance;
    r_hit <= |hit_index;
    r_index <= hit_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue;
    end
  end

  // receive and doorbell take turns
  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_db <= 1'b0;
    end else if (rx_pop) begin
      prefer_db <= 1'b1;
    end else if (db_pop) begin
      prefer_db <= 1'b0;
    end
  end

  // Every issued event holds one entry of each output queue and of its timer
  // queue. W returns an entry that the event does not use, and the port or the
  // timer returns the others when they leave.
  always_ff @(posedge clk) begin
    if (rst) begin
      pb_credits <= 4'(CREDITS);
      cq_credits <= 4'(CREDITS);
    end else begin
      pb_credits <= pb_credits + 4'(pb_release) + 4'(pb_pop) - 4'(issue);
      cq_credits <= cq_credits + 4'(cq_release) + 4'(cq_pop) - 4'(issue);
    end
  end

  for (genvar queue = 0; queue < 4; queue++) begin : g_timer_credit
    logic take;

    assign take = issue & (winner.qp[2:1] == 2'(queue));

    always_ff @(posedge clk) begin
      if (rst) begin
        timer_credits[queue] <= 4'(CREDITS);
      end else begin
        timer_credits[queue] <= timer_credits[queue] + 4'(timer_release[queue]) + 4'(timer_pop[queue]) - 4'(take);
      end
    end
  end

endmodule
