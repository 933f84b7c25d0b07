`timescale 1ns / 1ps

// Self-checking testbench of tpe_top
module tpe_tb;

  import tpe_tb_pkg::*;
  import tpe_ref_model_pkg::*;
  import tpe_scoreboard_pkg::*;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_MIXED = 1;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
  localparam logic [11:0] ADDRESS_INJECT = 12'h00C;
  localparam logic [11:0] ADDRESS_STAGE = 12'h010;
  localparam logic [11:0] ADDRESS_RESULT = 12'h040;

  localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;

  // clocks
  logic core_clk;
  logic fab_clk;
  real core_period_ns;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(core_period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // block ports
  logic core_rst_n;
  logic fab_rst_n;
  logic rx_valid;
  logic rx_ready;
  logic [RX_W-1:0] rx_data;
  logic db_valid;
  logic db_ready;
  logic [DB_W-1:0] db_data;
  logic pb_valid;
  logic pb_ready;
  logic [PB_W-1:0] pb_data;
  logic cq_valid;
  logic cq_ready;
  logic [CQ_W-1:0] cq_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic test_mode;
  logic mbist_mode;
  logic mbist_done;
  logic mbist_fail;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  tpe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .pb_valid(pb_valid),
    .pb_ready(pb_ready),
    .pb_data(pb_data),
    .cq_valid(cq_valid),
    .cq_ready(cq_ready),
    .cq_data(cq_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run state
  string test_name;
  scoreboard board;
  longint core_cycle;
  longint fab_cycle;
  longint watchdog_cycles;
  bit finished;
  bit ports_live;

  // port checks
  longint ready_low_until;
  bit outputs_low;
  bit pb_waiting;
  bit cq_waiting;
  logic [PB_W-1:0] pb_held;
  logic [CQ_W-1:0] cq_held;

  // drivers and responders
  logic [RX_W-1:0] rx_queue[$];
  logic [DB_W-1:0] db_queue[$];
  int rx_gap_percent;
  int db_gap_percent;
  int gap_max;
  int rx_gap;
  int db_gap;
  int rx_idle_after;
  int pb_ready_percent;
  int cq_ready_percent;
  longint pb_pulses[$];

  // transfer counts since the last core reset
  int rx_accepted;
  int db_accepted;
  int pb_transfers;
  int cq_transfers;
  longint last_db_accept_cycle;
  longint last_rx_accept_cycle;

  // throughput window
  longint window_start;
  longint window_end;
  int window_count;

  // generated traffic
  int traffic_mode;
  int traffic_qps[$];
  bit traffic_member[QPS];
  int run_max;
  int ack_share;
  int error_share;
  int rx_run_qp;
  int rx_run_left;
  bit rx_run_acks;
  int db_run_qp;
  int db_run_left;
  logic [23:0] remote_psn[QPS];
  logic [15:0] window_of[QPS];
  logic [23:0] ack_pool[QPS][$];
  bit send_seen[QPS];
  logic [23:0] last_ack[QPS];
  bit ack_sent[QPS];
  ctx_t setup_context[QPS];

  // RETRY_EXCEEDED completions per QP
  int exhausted_count[QPS];

  // response log for directed checks
  bit log_responses;
  longint rx_log_cycle[$];
  logic [PB_W-1:0] pb_log[$];
  longint pb_log_cycle[$];
  logic [CQ_W-1:0] cq_log[$];
  longint cq_log_cycle[$];

  // hazard sequences
  int fillers[$];
  int gap_choices[3] = '{7, 8, 10};

  // probe after a core reset
  bit probe_pending;
  int probe_qp;
  longint probe_accept_cycle;
  longint probe_latency;
  bit probe_armed;

  // ready outputs sampled at the edges after a core_rst_n edge
  longint pin_cycle;
  bit pin_watch;
  bit last_rx_ready;
  bit last_db_ready;
  bit last_rx_valid;
  bit last_db_valid;
  bit [299:0] rx_ready_seen;
  bit [299:0] db_ready_seen;
  bit [299:0] rx_valid_seen;
  bit [299:0] db_valid_seen;

  // AHB-Lite master
  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    int id;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  int ahb_next_id;
  logic [31:0] ahb_result_data[int];
  bit ahb_result_error[int];
  longint ahb_result_cycle[int];
  bit ahb_enabled;
  bit address_active;
  bit data_active;
  ahb_request_t address_request;
  ahb_request_t data_request;
  longint data_start;

  // ending a run

  function automatic void fail(input string message);
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL %s: %s (core cycle %0d, fabric cycle %0d)", test_name, message, core_cycle, fab_cycle);
    $finish;
  endfunction

  // a spec deviation that leaves the rest of the run meaningful
  string misses[$];

  function automatic void miss(input string message);
    misses.push_back(message);
    $display("[%0d] MISS %s", core_cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // event words

  function automatic logic [RX_W-1:0] rx_word(input int qp, input logic [7:0] opcode, input logic [23:0] psn,
                                                input bit ackreq, input bit solicited, input logic [15:0] length,
                                                input logic [7:0] credit, input logic [23:0] msn);
    logic [RX_W-1:0] word;
    word = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    word[RX_QP_LSB +: 24] = {13'($urandom()), 11'(qp)};
    word[RX_OPCODE_LSB +: 8] = opcode;
    word[RX_PSN_LSB +: 24] = psn;
    word[RX_LENGTH_LSB +: 16] = length;
    word[RX_ACKREQ_BIT] = ackreq;
    word[RX_SOLICITED_BIT] = solicited;
    word[79:74] = '0;
    word[RX_CREDIT_LSB +: 8] = credit;
    word[RX_MSN_LSB +: 24] = msn;
    return word;
  endfunction

  function automatic logic [RX_W-1:0] request_word(input int qp, input logic [23:0] psn, input bit last,
                                                     input bit ackreq);
    return rx_word(qp, last ? OP_REQ_LAST : OP_REQ, psn, ackreq, 1'($urandom()), 16'($urandom()), 8'($urandom()),
                   24'($urandom()));
  endfunction

  function automatic logic [RX_W-1:0] ack_word(input int qp, input logic [23:0] psn, input logic [7:0] credit);
    return rx_word(qp, OP_ACK, psn, 1'($urandom()), 1'($urandom()), 16'($urandom()), credit, 24'($urandom()));
  endfunction

  function automatic logic [RX_W-1:0] nak_word(input int qp, input logic [23:0] psn);
    return rx_word(qp, OP_NAK, psn, 1'($urandom()), 1'($urandom()), 16'($urandom()), 8'($urandom()),
                   24'($urandom()));
  endfunction

  function automatic logic [DB_W-1:0] db_word(input int qp, input logic [7:0] opcode, input logic [15:0] npkts,
                                                input logic [15:0] tag);
    logic [DB_W-1:0] word;
    word = {$urandom(), $urandom(), $urandom(), $urandom()};
    word[DB_QP_LSB +: 24] = {13'($urandom()), 11'(qp)};
    word[DB_OPCODE_LSB +: 8] = opcode;
    word[DB_NPKTS_LSB +: 16] = npkts;
    word[DB_TAG_LSB +: 16] = tag;
    return word;
  endfunction

  function automatic logic [DB_W-1:0] post_word(input int qp, input logic [15:0] npkts);
    return db_word(qp, OP_POST, npkts, 16'($urandom()));
  endfunction

  // A context for SETUP. Fields that SETUP must override are random.
  function automatic ctx_t make_context(input logic [1:0] state, input logic [15:0] window, input logic [7:0] credits,
                                        input logic [3:0] ack_limit, input logic [2:0] retry_limit,
                                        input logic [15:0] timeout);
    ctx_t c;
    c = ctx_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    c.state = state;
    case ($urandom_range(3))
      0: c.sq_psn = 24'hff_fff0 + 24'($urandom_range(15));
      default: c.sq_psn = 24'($urandom());
    endcase
    c.una_psn = c.sq_psn;
    case ($urandom_range(3))
      0: c.epsn = 24'hff_fff8 + 24'($urandom_range(7));
      default: c.epsn = 24'($urandom());
    endcase
    c.window = window;
    c.credits = credits;
    c.ack_limit = ack_limit;
    c.retry_limit = retry_limit;
    c.timeout = timeout;
    return c;
  endfunction

  // traffic generation

  function automatic int pick_traffic_qp();
    return traffic_qps[$urandom_range(traffic_qps.size() - 1)];
  endfunction

  function automatic logic [RX_W-1:0] make_request(input int qp);
    int choice;
    logic [23:0] psn;
    choice = $urandom_range(99);
    if (choice < error_share) begin
      case ($urandom_range(3))
        0: psn = remote_psn[qp] + 24'd1 + 24'($urandom_range(2));
        1: psn = remote_psn[qp] - 24'd1 - 24'($urandom_range(3));
        2: psn = remote_psn[qp] + 24'(window_of[qp]) + 24'($urandom_range(100));
        default: return rx_word(qp, 8'h05 + 8'($urandom_range(3)) * 8'h40, 24'($urandom()), 1'b0, 1'b0, 16'd0,
                                8'd0, 24'd0);
      endcase
    end else begin
      psn = remote_psn[qp];
      remote_psn[qp] = remote_psn[qp] + 24'd1;
    end
    return request_word(qp, psn, $urandom_range(99) < 30, $urandom_range(99) < 15);
  endfunction

  function automatic logic [RX_W-1:0] make_ack(input int qp);
    logic [23:0] psn;
    if (ack_sent[qp] && $urandom_range(99) < error_share)
      return ack_word(qp, last_ack[qp], 8'd200);
    psn = ack_pool[qp].pop_front();
    last_ack[qp] = psn;
    ack_sent[qp] = 1;
    if ($urandom_range(99) < 10)
      return nak_word(qp, psn);
    return ack_word(qp, psn, 8'd150 + 8'($urandom_range(100)));
  endfunction

  function automatic logic [DB_W-1:0] make_post(input int qp);
    int choice;
    choice = $urandom_range(299);
    if (choice < error_share)
      return db_word(qp, OP_POST, 16'd0, 16'($urandom()));
    if (choice < 2 * error_share)
      return db_word(qp, 8'h02 + 8'($urandom_range(1)) * 8'h80, 16'($urandom_range(4, 1)), 16'($urandom()));
    return post_word(qp, 16'($urandom_range(4, 1)));
  endfunction

  function automatic void fill_rx();
    int candidate;
    if (traffic_mode != TRAFFIC_MIXED || traffic_qps.size() == 0)
      return;
    if (rx_run_left == 0) begin
      rx_run_left = $urandom_range(run_max, 1);
      rx_run_acks = 0;
      if ($urandom_range(99) < ack_share) begin
        if (ack_pool[db_run_qp].size() > 0) begin
          rx_run_qp = db_run_qp;
          rx_run_acks = 1;
        end else begin
          for (int tries = 0; tries < 8 && !rx_run_acks; tries++) begin
            candidate = pick_traffic_qp();
            if (ack_pool[candidate].size() > 0) begin
              rx_run_qp = candidate;
              rx_run_acks = 1;
            end
          end
        end
      end
      if (!rx_run_acks)
        rx_run_qp = pick_traffic_qp();
    end
    rx_run_left--;
    if (rx_run_acks && ack_pool[rx_run_qp].size() > 0)
      rx_queue.push_back(make_ack(rx_run_qp));
    else
      rx_queue.push_back(make_request(rx_run_qp));
  endfunction

  function automatic void fill_db();
    if (traffic_mode != TRAFFIC_MIXED || traffic_qps.size() == 0)
      return;
    if (db_run_left == 0) begin
      db_run_left = $urandom_range(run_max, 1);
      db_run_qp = pick_traffic_qp();
    end
    db_run_left--;
    db_queue.push_back(make_post(db_run_qp));
  endfunction

  function automatic void forget_traffic();
    for (int q = 0; q < QPS; q++) begin
      ack_pool[q].delete();
      send_seen[q] = 0;
      ack_sent[q] = 0;
      traffic_member[q] = 0;
    end
    traffic_qps.delete();
    rx_run_left = 0;
    db_run_left = 0;
  endfunction

  // transfers seen at the ports

  function automatic void record_rx(input logic [RX_W-1:0] data);
    board.accept_rx(data, core_cycle);
    rx_accepted++;
    if (log_responses)
      rx_log_cycle.push_back(core_cycle);
    last_rx_accept_cycle = core_cycle;
    if (core_cycle >= window_start && core_cycle < window_end)
      window_count++;
  endfunction

  function automatic void record_db(input logic [DB_W-1:0] data);
    board.accept_db(data, core_cycle);
    db_accepted++;
    last_db_accept_cycle = core_cycle;
    if (core_cycle >= window_start && core_cycle < window_end)
      window_count++;
    if (probe_armed) begin
      probe_armed = 0;
      probe_pending = 1;
      probe_qp = int'(data[QP_W-1:0]);
      probe_accept_cycle = core_cycle;
    end
  endfunction

  function automatic void record_pb(input logic [PB_W-1:0] data);
    int qp;
    qp = int'(data[31:8]);
    board.observe(STREAM_PB, {32'd0, data}, qp, core_cycle);
    pb_transfers++;
    if (qp < QPS && data[7:0] == PB_SEND) begin
      if (send_seen[qp])
        ack_pool[qp].push_back(data[79:56] - 24'd1);
      send_seen[qp] = 1;
    end
    if (log_responses) begin
      pb_log.push_back(data);
      pb_log_cycle.push_back(core_cycle);
    end
  endfunction

  function automatic void record_cq(input logic [CQ_W-1:0] data);
    int qp;
    qp = int'(data[31:8]);
    board.observe(STREAM_CQ, {96'd0, data}, qp, core_cycle);
    cq_transfers++;
    if (qp < QPS && data[7:0] == CQ_ERROR && data[103:96] == ST_RETRY_EXCEEDED)
      exhausted_count[qp]++;
    if (log_responses) begin
      cq_log.push_back(data);
      cq_log_cycle.push_back(core_cycle);
    end
    if (probe_pending && qp == probe_qp) begin
      probe_pending = 0;
      probe_latency = core_cycle - probe_accept_cycle;
    end
  endfunction

  // core clock domain: drivers, responders, port checks, scoreboard

  always @(posedge core_clk) begin
    bit rx_taken;
    bit db_taken;
    bit pb_taken;
    bit cq_taken;

    core_cycle++;
    board.now = core_cycle;

    if (pin_watch && core_cycle - pin_cycle < 300) begin
      rx_ready_seen[core_cycle - pin_cycle] = rx_ready;
      db_ready_seen[core_cycle - pin_cycle] = db_ready;
      rx_valid_seen[core_cycle - pin_cycle] = rx_valid;
      db_valid_seen[core_cycle - pin_cycle] = db_valid;
    end
    last_rx_ready = rx_ready;
    last_db_ready = db_ready;
    last_rx_valid = rx_valid;
    last_db_valid = db_valid;

    rx_taken = rx_valid && rx_ready;
    db_taken = db_valid && db_ready;
    pb_taken = ports_live && pb_valid && pb_ready;
    cq_taken = ports_live && cq_valid && cq_ready;

    // port rules, once reset has acted
    if (core_cycle > 6 && core_cycle <= ready_low_until && (rx_ready || db_ready))
      fail($sformatf("rx_ready %0d db_ready %0d high during reset, initialization or memory BIST", rx_ready, db_ready));
    if (outputs_low && (pb_valid || cq_valid || mbist_done))
      fail("pb_valid, cq_valid or mbist_done high while the core logic is in reset");
    if (core_rst_n && !mbist_mode && core_cycle > ready_low_until && mbist_done)
      fail("mbist_done high outside memory BIST");
    if (core_rst_n && pb_waiting && !(pb_valid && pb_data == pb_held))
      fail("pb_valid fell or pb_data changed before its transfer");
    if (core_rst_n && cq_waiting && !(cq_valid && cq_data == cq_held))
      fail("cq_valid fell or cq_data changed before its transfer");
    pb_waiting = core_rst_n && pb_valid && !pb_ready;
    cq_waiting = core_rst_n && cq_valid && !cq_ready;
    pb_held = pb_data;
    cq_held = cq_data;

    if (rx_taken)
      record_rx(rx_data);
    if (db_taken)
      record_db(db_data);
    if (pb_taken)
      record_pb(pb_data);
    if (cq_taken)
      record_cq(cq_data);

    // receive driver
    if (rx_taken) begin
      void'(rx_queue.pop_front());
      if ($urandom_range(99) < rx_gap_percent)
        rx_gap = $urandom_range(gap_max, 1);
      if (rx_idle_after > 0) begin
        rx_idle_after--;
        if (rx_idle_after == 0)
          rx_gap = 1;
      end
    end
    if (!rx_valid || rx_taken) begin
      if (rx_gap > 0) begin
        rx_gap--;
        rx_valid <= 1'b0;
        rx_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      end else begin
        if (rx_queue.size() == 0)
          fill_rx();
        if (rx_queue.size() > 0) begin
          rx_valid <= 1'b1;
          rx_data <= rx_queue[0];
        end else begin
          rx_valid <= 1'b0;
          rx_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        end
      end
    end

    // doorbell driver
    if (db_taken) begin
      void'(db_queue.pop_front());
      if ($urandom_range(99) < db_gap_percent)
        db_gap = $urandom_range(gap_max, 1);
    end
    if (!db_valid || db_taken) begin
      if (db_gap > 0) begin
        db_gap--;
        db_valid <= 1'b0;
        db_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      end else begin
        if (db_queue.size() == 0)
          fill_db();
        if (db_queue.size() > 0) begin
          db_valid <= 1'b1;
          db_data <= db_queue[0];
        end else begin
          db_valid <= 1'b0;
          db_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
        end
      end
    end

    // responders, with single cycles of pb_ready at scheduled edges
    pb_ready <= ports_live && ($urandom_range(99) < pb_ready_percent
                               || (pb_pulses.size() > 0 && pb_pulses[0] == core_cycle));
    while (pb_pulses.size() > 0 && pb_pulses[0] <= core_cycle)
      void'(pb_pulses.pop_front());
    cq_ready <= ports_live && $urandom_range(99) < cq_ready_percent;

    board.service();
    if (board.failed)
      fail(board.failure);
    if (core_cycle > watchdog_cycles)
      fail("watchdog: the run did not finish in time");
  end

  // AHB-Lite master, pipelined, on the fabric clock

  function automatic int ahb_push(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input bit select = 1'b1, input logic [1:0] trans = 2'b10);
    ahb_request_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.data = data;
    request.id = ahb_next_id;
    ahb_next_id++;
    ahb_requests.push_back(request);
    return request.id;
  endfunction

  always @(posedge fab_clk) begin
    ahb_request_t request;
    fab_cycle++;
    if (ahb_enabled) begin
      if (ahb_hreadyout) begin
        if (data_active) begin
          if (ahb_hresp && fab_cycle - data_start != 2)
            fail("AHB ERROR response without its first cycle");
          if (!ahb_hresp && fab_cycle - data_start != 1)
            fail($sformatf("AHB OKAY response after %0d cycles", fab_cycle - data_start));
          ahb_result_data[data_request.id] = ahb_hrdata;
          ahb_result_cycle[data_request.id] = data_start;
          ahb_result_error[data_request.id] = ahb_hresp;
          data_active = 0;
        end
        if (address_active) begin
          data_active = 1;
          data_request = address_request;
          data_start = fab_cycle;
          ahb_hwdata <= address_request.data;
          address_active = 0;
        end else begin
          ahb_hwdata <= $urandom();
        end
        if (ahb_requests.size() > 0) begin
          request = ahb_requests.pop_front();
          ahb_hsel <= request.select;
          ahb_htrans <= request.trans;
          ahb_haddr <= request.address;
          ahb_hwrite <= request.write;
          ahb_hsize <= 3'd2;
          if (request.select && request.trans[1]) begin
            address_active = 1;
            address_request = request;
          end else begin
            ahb_result_data[request.id] = '0;
            ahb_result_cycle[request.id] = fab_cycle;
            ahb_result_error[request.id] = 0;
          end
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          ahb_haddr <= 12'($urandom());
          ahb_hwrite <= 1'($urandom());
          ahb_hsize <= 3'd2;
        end
      end else begin
        if (!data_active)
          fail("ahb_hreadyout low without a transfer");
        else if (!ahb_hresp)
          fail("AHB wait state without an ERROR response");
        else if (fab_cycle - data_start != 1)
          fail("AHB ERROR response longer than two cycles");
      end
    end
  end

  // command register and test helpers
  function automatic logic [31:0] command_word(input logic [3:0] opcode, input int qp, input logic [3:0] index);
    return {index, 1'b0, 11'(qp), 12'd0, opcode};
  endfunction

  function automatic int count_pb(input int qp, input logic [7:0] kind, input longint from_cycle,
                                  input longint to_cycle);
    int total;
    total = 0;
    foreach (pb_log[i])
      if (int'(pb_log[i][31:8]) == qp && pb_log[i][7:0] == kind && pb_log_cycle[i] >= from_cycle
          && pb_log_cycle[i] < to_cycle)
        total++;
    return total;
  endfunction

  function automatic longint first_pb(input int qp, input logic [7:0] kind, input longint from_cycle);
    foreach (pb_log[i])
      if (int'(pb_log[i][31:8]) == qp && pb_log[i][7:0] == kind && pb_log_cycle[i] >= from_cycle)
        return pb_log_cycle[i];
    return -1;
  endfunction

  function automatic longint first_cq(input int qp, input logic [7:0] kind, input logic [7:0] status);
    foreach (cq_log[i])
      if (int'(cq_log[i][31:8]) == qp && cq_log[i][7:0] == kind && cq_log[i][103:96] == status)
        return cq_log_cycle[i];
    return -1;
  endfunction

  function automatic logic [RX_W-1:0] next_request(input int qp);
    logic [23:0] psn;
    psn = remote_psn[qp];
    remote_psn[qp] = remote_psn[qp] + 24'd1;
    return request_word(qp, psn, 1'b0, 1'b0);
  endfunction

  function automatic logic [31:0] inject_register(input int first, input int second, input bit two);
    return {7'd0, two, 8'(second), 7'd0, 1'b1, 8'(first)};
  endfunction

  function automatic int filler_qp();
    return fillers[$urandom_range(fillers.size() - 1)];
  endfunction

  function automatic logic [RX_W-1:0] dropped_word(input int qp, input int kind);
    case (kind)
      0: return request_word(qp, remote_psn[qp] + 24'(window_of[qp]) + 24'd5, 1'b0, 1'b0);
      1: return rx_word(qp, 8'h7e, remote_psn[qp], 1'b1, 1'b0, 16'd0, 8'd0, 24'd0);
      default: return ack_word(qp, remote_psn[qp], 8'd1);
    endcase
  endfunction

  // Test sequences live in a class so that each becomes its own routine
  // instead of being expanded into the initial block.
  class bench_sequences;

    task ahb_wait(input int id);
      while (!ahb_result_error.exists(id))
        @(posedge fab_clk);
    endtask

    task ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
      int id;
      id = ahb_push(1'b1, address, data);
      ahb_wait(id);
      error = ahb_result_error[id];
    endtask

    task ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
      int id;
      id = ahb_push(1'b0, address, 32'($urandom()));
      ahb_wait(id);
      data = ahb_result_data[id];
      error = ahb_result_error[id];
    endtask

    task ahb_write_ok(input logic [11:0] address, input logic [31:0] data);
      bit error;
      ahb_write(address, data, error);
      if (error)
        fail($sformatf("AHB write of %h refused", address));
    endtask

    task ahb_read_ok(input logic [11:0] address, output logic [31:0] data);
      bit error;
      ahb_read(address, data, error);
      if (error)
        fail($sformatf("AHB read of %h refused", address));
    endtask

    task ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      ahb_read_ok(address, data);
      if (data !== expected)
        fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    endtask

    task write_stage(input logic [CTX_W-1:0] value);
      int id;
      for (int i = 0; i < 7; i++)
        id = ahb_push(1'b1, ADDRESS_STAGE + 12'(4 * i), value[32 * i +: 32]);
      ahb_wait(id);
      for (int i = id - 6; i <= id; i++)
        if (ahb_result_error[i])
          fail("STAGE write refused while idle");
    endtask

    task read_result(output logic [CTX_W-1:0] value);
      int id;
      for (int i = 0; i < 7; i++)
        id = ahb_push(1'b0, ADDRESS_RESULT + 12'(4 * i), 32'd0);
      ahb_wait(id);
      for (int i = 0; i < 7; i++) begin
        if (ahb_result_error[id - 6 + i])
          fail("RESULT read refused");
        value[32 * i +: 32] = ahb_result_data[id - 6 + i];
      end
    endtask

    task wait_not_busy();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        ahb_read_ok(ADDRESS_STATUS, status);
        polls++;
        if (polls > 5000)
          fail("STATUS.busy never cleared");
      end while (status[1]);
    endtask

    // Runs one command from an idle interface and returns its result.
    task run_command(input logic [3:0] opcode, input int qp, input logic [3:0] index,
                               input logic [CTX_W-1:0] stage, input logic [31:0] inject, input bit check_result,
                               output logic [CTX_W-1:0] result);
      bit error;
      if (opcode == CMD_SETUP)
        write_stage(stage);
      if (opcode == CMD_INJECT)
        ahb_write_ok(ADDRESS_INJECT, inject);
      ahb_write(ADDRESS_COMMAND, command_word(opcode, qp, index), error);
      if (error)
        fail($sformatf("COMMAND %0d refused while idle", opcode));
      if (opcode == CMD_SETUP || opcode == CMD_QUERY || opcode == CMD_INJECT)
        board.add_config(qp, opcode, stage, inject_mask(inject), check_result, core_cycle);
      wait_not_busy();
      result = '0;
      if (check_result || opcode == CMD_COUNTER || opcode == CMD_INJECT)
        read_result(result);
      if (check_result && (opcode == CMD_SETUP || opcode == CMD_QUERY))
        board.observe(STREAM_RESULT, result, qp, core_cycle);
      if (opcode == CMD_INJECT && result != '0)
        fail($sformatf("INJECT returned a nonzero result %h", result));
    endtask

    task setup_qp(input int qp, input ctx_t c, input bit check_result);
      logic [CTX_W-1:0] result;
      run_command(CMD_SETUP, qp, 4'd0, c, 32'd0, check_result, result);
      setup_context[qp] = c;
      remote_psn[qp] = c.epsn;
      window_of[qp] = c.window;
      ack_pool[qp].delete();
      send_seen[qp] = 0;
      ack_sent[qp] = 0;
    endtask

    task query_qp(input int qp);
      logic [CTX_W-1:0] result;
      run_command(CMD_QUERY, qp, 4'd0, '0, 32'd0, 1'b1, result);
    endtask

    task read_counter(input int index, output logic [31:0] value);
      logic [CTX_W-1:0] result;
      run_command(CMD_COUNTER, 0, 4'(index), '0, 32'd0, 1'b0, result);
      if (result[CTX_W-1:32] != '0)
        fail($sformatf("COUNTER %0d: RESULT1 to RESULT6 not zero", index));
      value = result[31:0];
    endtask

    // Every counter against the model and the port transfers; returns the values.
    task check_counters(output logic [31:0] values[COUNTERS]);
      longint low[COUNTERS];
      longint high[COUNTERS];
      longint extra_timeouts;
      /*verilator unroll_disable*/
      for (int i = 0; i < COUNTERS; i++) begin
        read_counter(i, values[i]);
        board.counter_range(i, low[i], high[i]);
      end
      if (values[CNT_RX_EVENTS] != 32'(rx_accepted))
        fail($sformatf("rx_events %0d, %0d transfers on rx_", values[CNT_RX_EVENTS], rx_accepted));
      if (values[CNT_DB_EVENTS] != 32'(db_accepted))
        fail($sformatf("db_events %0d, %0d transfers on db_", values[CNT_DB_EVENTS], db_accepted));
      if (values[CNT_PB_RESPONSES] != 32'(pb_transfers))
        fail($sformatf("pb_responses %0d, %0d transfers on pb_", values[CNT_PB_RESPONSES], pb_transfers));
      if (values[CNT_CQ_COMPLETIONS] != 32'(cq_transfers))
        fail($sformatf("cq_completions %0d, %0d transfers on cq_", values[CNT_CQ_COMPLETIONS], cq_transfers));

      // repeated TIMEOUT events of one expiry are each issued and dropped
      if (longint'(values[CNT_TIMEOUT_EVENTS]) < low[CNT_TIMEOUT_EVENTS])
        fail($sformatf("timeout_events %0d, at least %0d processed", values[CNT_TIMEOUT_EVENTS], low[CNT_TIMEOUT_EVENTS]));
      extra_timeouts = longint'(values[CNT_TIMEOUT_EVENTS]) - high[CNT_TIMEOUT_EVENTS];
      if (extra_timeouts < 0)
        extra_timeouts = 0;
      high[CNT_DROPPED] += longint'(values[CNT_TIMEOUT_EVENTS]) - low[CNT_TIMEOUT_EVENTS];
      low[CNT_DROPPED] += extra_timeouts;

      /*verilator unroll_disable*/
      for (int i = CNT_PSN_ERRORS; i <= CNT_RETRY_EXCEEDED; i++)
        if (longint'(values[i]) < low[i] || longint'(values[i]) > high[i])
          fail($sformatf("counter %0d reads %0d, expected %0d to %0d", i, values[i], low[i], high[i]));
      note($sformatf("counters: rx %0d db %0d timeout %0d pb %0d cq %0d psn_errors %0d dropped %0d corrected %0d uncorrectable %0d retry_exceeded %0d stall %0d parks %0d",
                     values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7], values[8],
                     values[9], values[10], values[11]));
    endtask

    task cycles(input int count);
      repeat (count) @(posedge core_clk);
    endtask

    task wait_ports_idle();
      int guard;
      guard = 0;
      while (rx_queue.size() > 0 || db_queue.size() > 0 || rx_valid || db_valid) begin
        @(posedge core_clk);
        guard++;
        if (guard > 200000)
          fail("offered events never accepted");
      end
    endtask

    // Drains every queued event and response, then settles the scoreboard.
    task wait_quiet();
      int quiet;
      traffic_mode = TRAFFIC_NONE;
      pb_ready_percent = 100;
      cq_ready_percent = 100;
      wait_ports_idle();
      quiet = 0;
      while (quiet < 64) begin
        @(posedge core_clk);
        if (pb_valid || cq_valid)
          quiet = 0;
        else
          quiet++;
      end
      board.flush();
      if (board.failed)
        fail(board.failure);
    endtask

    task finish_traffic();
      wait_quiet();
      board.final_check();
      if (board.failed)
        fail(board.failure);
      board.check_order();
      if (board.failed)
        fail(board.failure);
    endtask

    task wait_core_ready(input longint release_cycle);
      int guard;
      logic [31:0] status;
      bit error;

      // core_ready stays low through initialization
      guard = 0;
      while (!(rx_ready && db_ready)) begin
        ahb_read(ADDRESS_STATUS, status, error);
        if (!error && status[0] && !(rx_ready && db_ready))
          fail("STATUS.core_ready set before initialization finished");
        guard++;
        if (guard > 2000)
          fail("rx_ready and db_ready never rose after reset");
      end
      note($sformatf("ports ready %0d cycles after core_rst_n rose", core_cycle - release_cycle));
      if (pin_watch && pin_cycle == release_cycle) begin
        repeat (2) @(posedge core_clk);
        check_reset_exit(rx_ready_seen, "rx");
        check_reset_exit(db_ready_seen, "db");
      end

      // it reaches the fabric side through a synchronizer
      guard = 0;
      do begin
        ahb_read_ok(ADDRESS_STATUS, status);
        guard++;
        if (guard > 8)
          fail("STATUS.core_ready did not follow the ready outputs");
      end while (!status[0]);
    endtask

    task start_block(input bit with_mbist);
      longint release_cycle;
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      mbist_mode = with_mbist;
      ready_low_until = FOREVER;
      repeat (6) @(posedge fab_clk);
      outputs_low = 1;
      #0.3 fab_rst_n = 1'b1;
      repeat (4) @(posedge fab_clk);
      ahb_enabled = 1;
      repeat (3) @(posedge core_clk);
      ports_live = 1;
      release_core_reset(release_cycle);
      if (with_mbist)
        ready_low_until = FOREVER;
      else
        wait_core_ready(release_cycle);
    endtask

    // Index i of the sampled ready bits is the edge i after the pin moved,
    // and holds the value of the cycle that ends there.
    function automatic void watch_pin();
      pin_cycle = core_cycle;
      pin_watch = 1;
      rx_ready_seen = '0;
      db_ready_seen = '0;
      rx_valid_seen = '0;
      db_valid_seen = '0;
      rx_ready_seen[0] = last_rx_ready;
      db_ready_seen[0] = last_db_ready;
      rx_valid_seen[0] = last_rx_valid;
      db_valid_seen[0] = last_db_valid;
    endfunction

    // The core logic enters reset on the second or third edge after the pin
    // falls, so a ready that was high stays high through the first edge, and
    // both are low from the fourth on.
    function automatic void check_reset_entry(input bit [299:0] ready_seen, input bit [299:0] valid_seen,
                                              input string port);
      if (ready_seen[0] && valid_seen[2:0] == 3'b000 && ready_seen[2:1] != 2'b11)
        fail($sformatf("idle %s_ready fell before the second edge after core_rst_n fell", port));
      for (int i = 4; i < 8; i++)
        if (ready_seen[i])
          fail($sformatf("%s_ready high %0d edges after core_rst_n fell", port, i));
    endfunction

    // The core leaves reset on the second or third edge after the pin rises,
    // and initialization takes 256 cycles after that.
    function automatic void check_reset_exit(input bit [299:0] ready_seen, input string port);
      int rise;
      rise = -1;
      for (int i = 1; i < 300 && rise < 0; i++)
        if (ready_seen[i])
          rise = i - 1;
      if (rise < 0)
        fail($sformatf("%s_ready not high 300 edges after core_rst_n rose", port));
      else if (rise < 2 + 256 || rise > 3 + 256 + 4)
        fail($sformatf("%s_ready rose at edge %0d after core_rst_n rose, expected %0d to %0d", port, rise, 2 + 256,
                       3 + 256 + 4));
    endfunction

    // Core reset alone. Returns after the core logic is in reset.
    task assert_core_reset();
      longint assert_cycle;
      @(posedge core_clk);
      #0.37 core_rst_n = 1'b0;
      assert_cycle = core_cycle;
      watch_pin();
      repeat (4) @(posedge core_clk);
      outputs_low = 1;
      @(posedge core_clk);
      check_reset_entry(rx_ready_seen, rx_valid_seen, "rx");
      check_reset_entry(db_ready_seen, db_valid_seen, "db");
      ready_low_until = FOREVER;
      outputs_low = 1;
      board.clear();
      rx_accepted = 0;
      db_accepted = 0;
      pb_transfers = 0;
      cq_transfers = 0;
      forget_traffic();
    endtask

    task release_core_reset(output longint release_cycle);
      #0.21 core_rst_n = 1'b1;
      release_cycle = core_cycle;
      ready_low_until = release_cycle + 257;
      watch_pin();
      fork
        begin
          repeat (3) @(posedge core_clk);
          outputs_low = 0;
        end
      join_none
    endtask

    // traffic set of count QPs spread over the banks of mask
    task make_traffic_set(input int count, input logic [7:0] bank_mask, input bit check_result);
      int qp;
      int bank;
      int placed;
      ctx_t c;
      placed = 0;
      bank = 0;
      while (placed < count) begin
        if (bank_mask[bank]) begin
          qp = bank + 8 * $urandom_range(255);
          if (!traffic_member[qp]) begin
            c = make_context(QPS_RTS, 16'd1024, 8'd200, 4'($urandom_range(4)), 3'd3, 16'hffff);
            setup_qp(qp, c, check_result);
            traffic_member[qp] = 1;
            traffic_qps.push_back(qp);
            placed++;
          end
        end
        bank = (bank + 1) % 8;
      end
    endtask

    task query_traffic_set();
      /*verilator unroll_disable*/
      foreach (traffic_qps[i])
        query_qp(traffic_qps[i]);
    endtask

    task start_traffic(input int gaps, input int runs, input int acks, input int errors);
      rx_gap_percent = gaps;
      db_gap_percent = gaps;
      run_max = runs;
      ack_share = acks;
      error_share = errors;
      traffic_mode = TRAFFIC_MIXED;
    endtask

    task pass();
      wait_quiet();
      board.final_check();
      board.check_order();
      if (board.failed)
        fail(board.failure);
      note($sformatf("%0d receive and %0d doorbell events, %0d pb and %0d cq responses, peak %0d open issue orders per QP",
                     board.rx_total, board.db_total, board.stream_total[STREAM_PB], board.stream_total[STREAM_CQ],
                     board.hypothesis_peak));
      if (misses.size() > 0)
        fail($sformatf("%0d deviations, the first: %s", misses.size(), misses[0]));
      if (finished)
        return;
      finished = 1;
      $display("BENCH PASS");
      $finish;
    endtask

    task offer_rx(input logic [RX_W-1:0] word, input int spacing);
      rx_queue.push_back(word);
      wait_ports_idle();
      cycles(spacing);
    endtask

    task offer_db(input logic [DB_W-1:0] word, input int spacing);
      db_queue.push_back(word);
      wait_ports_idle();
      cycles(spacing);
    endtask

    // workload: full offered load on both ports
    task test_workload();
      logic [31:0] counters[COUNTERS];
      int rate;
      ctx_t c;
      watchdog_cycles = 60000;
      start_block(0);
      make_traffic_set(32, 8'hff, 1'b0);
      c = make_context(QPS_ERROR, 16'd64, 8'd4, 4'd1, 3'd3, 16'hffff);
      setup_qp(8 * 77 + 5, c, 1'b0);
      traffic_member[8 * 77 + 5] = 1;
      traffic_qps.push_back(8 * 77 + 5);
      traffic_member[8 * 99 + 2] = 1;
      traffic_qps.push_back(8 * 99 + 2);
      start_traffic(0, 6, 50, 3);
      cycles(400);
      window_count = 0;
      window_start = core_cycle + 1;
      window_end = window_start + 6000;
      cycles(6001);
      rate = window_count * 1000 / 6000;
      $display("FIGURE events_per_kcycle %0d", rate);
      finish_traffic();
      query_traffic_set();
      finish_traffic();
      check_counters(counters);
      if (rate < 1000)
        fail($sformatf("%0d events per 1000 cycles under full load, one per cycle expected", rate));
    endtask

    // latency: one event at a time
    task test_latency();
      logic [31:0] counters[COUNTERS];
      longint peak;
      int qa;
      int qb;
      int qd;
      int qr;
      ctx_t c;
      logic [23:0] send_psn;
      logic [23:0] expected;
      watchdog_cycles = 20000;
      start_block(0);
      qa = 8 * 5 + 1;
      qb = 8 * 9 + 2;
      qd = 8 * 33 + 4;
      qr = 8 * 34 + 7;
      c = make_context(QPS_RTS, 16'd64, 8'd4, 4'd2, 3'd3, 16'hffff);
      setup_qp(qa, c, 1'b1);
      c = make_context(QPS_RTS, 16'd8, 8'd1, 4'd1, 3'd3, 16'hffff);
      setup_qp(qb, c, 1'b1);

      offer_rx(request_word(qa, remote_psn[qa], 1'b0, 1'b1), 12);
      remote_psn[qa]++;
      offer_rx(next_request(qa), 12);
      offer_rx(request_word(qa, remote_psn[qa], 1'b1, 1'b0), 12);
      remote_psn[qa]++;
      offer_rx(request_word(qa, remote_psn[qa] + 24'd2, 1'b0, 1'b0), 12);
      offer_rx(request_word(qa, remote_psn[qa] - 24'd3, 1'b0, 1'b0), 12);
      send_psn = setup_context[qa].sq_psn;
      offer_db(post_word(qa, 16'd3), 12);
      offer_db(post_word(qa, 16'd0), 12);
      offer_rx(ack_word(qa, send_psn, 8'd9), 12);
      offer_rx(nak_word(qa, send_psn + 24'd2), 12);
      offer_db(post_word(qb, 16'd9), 12);
      offer_db(post_word(qb, 16'd2), 12);
      offer_db(post_word(qb, 16'd1), 12);
      offer_db(post_word(qd, 16'd1), 12);
      offer_rx(next_request(qd), 12);
      offer_rx(rx_word(qa, 8'h42, 24'd0, 1'b0, 1'b0, 16'd0, 8'd0, 24'd0), 12);
      offer_rx(ack_word(qb, setup_context[qb].sq_psn - 24'd5, 8'd1), 12);
      offer_db(db_word(qa, 8'h00, 16'd1, 16'd7), 12);


      // boundaries of the window, duplicate and coalescing rules
      c = make_context(QPS_RTS, 16'd16, 8'd2, 4'd3, 3'd3, 16'hffff);
      c.msn = 24'hff_ffff;
      setup_qp(qr, c, 1'b1);
      expected = c.epsn;
      offer_rx(request_word(qr, expected + 24'd15, 1'b0, 1'b0), 12);
      offer_rx(request_word(qr, expected + 24'd15, 1'b0, 1'b0), 12);
      offer_rx(request_word(qr, expected + 24'd16, 1'b0, 1'b0), 12);
      offer_rx(request_word(qr, expected - 24'd1, 1'b0, 1'b0), 12);
      offer_rx(request_word(qr, expected + 24'h80_0000, 1'b0, 1'b0), 12);
      offer_rx(request_word(qr, expected + 24'h7f_ffff, 1'b0, 1'b0), 12);
      offer_rx(request_word(qr, expected, 1'b0, 1'b0), 12);
      offer_rx(request_word(qr, expected + 24'd1, 1'b1, 1'b0), 12);
      offer_rx(request_word(qr, expected + 24'd2, 1'b0, 1'b0), 12);
      offer_rx(request_word(qr, expected + 24'd3, 1'b0, 1'b1), 12);

      // boundaries of the send window, ACK and NAK ranges and credits
      send_psn = c.sq_psn;
      offer_db(post_word(qr, 16'd16), 12);
      offer_db(post_word(qr, 16'd1), 12);
      offer_rx(ack_word(qr, send_psn + 24'd16, 8'd1), 12);
      offer_rx(ack_word(qr, send_psn + 24'd15, 8'd1), 12);
      offer_db(post_word(qr, 16'd1), 12);
      offer_db(post_word(qr, 16'd1), 12);
      offer_rx(nak_word(qr, send_psn + 24'd16), 12);
      offer_rx(nak_word(qr, send_psn + 24'd17), 12);

      finish_traffic();
      peak = board.latency_peak();
      $display("FIGURE response_latency_cycles %0d", peak);
      if (peak > 8 || peak < 0)
        fail($sformatf("largest response latency %0d cycles, the bound is 8", peak));
      if (board.latency_count(7) != 0)
        fail($sformatf("%0d responses without contention did not leave 7 cycles after their event",
                       board.latency_count(7)));
      query_qp(qa);
      query_qp(qb);
      query_qp(qr);
      finish_traffic();
      check_counters(counters);
      if (counters[CNT_STALL_CYCLES] != 0)
        fail($sformatf("stall_cycles %0d without contention", counters[CNT_STALL_CYCLES]));
      if (counters[CNT_WB_PARKS] != 0)
        fail($sformatf("wb_parks %0d without contention", counters[CNT_WB_PARKS]));
    endtask

    // A stored bit that changes after its last write must show in mbist_fail
    // by the time mbist_done rises. The SRAM models of bank 7 invert bit 0 of
    // rows 0 and 255 at the time that the run's plusargs give. The march ends
    // with a read element of 8N cycles, and the BIST starts so that the upset
    // falls 4N cycles before the end of a clean run. Only the last reads of
    // the march can see it then, whichever way that element runs.
    task mbist_upset(input longint clean_cycles);
      string scope;
      int upset_ns;
      longint release_cycle;
      longint done_cycles;
      longint fail_cycle;
      if (!$value$plusargs("fakeram_upset=%s", scope) || !$value$plusargs("fakeram_upset_ns=%d", upset_ns))
        fail("the mbist run needs +fakeram_upset=SCOPE and +fakeram_upset_ns=TIME for the SRAM models");
      if (scope != "g_bank[7]")
        fail($sformatf("+fakeram_upset=%s, the bank 7 macros (g_bank[7]) expected", scope));
      assert_core_reset();
      cycles(10);
      if ($realtime + 2 * core_period_ns > upset_ns - (clean_cycles - 4 * 256) * core_period_ns)
        fail($sformatf("+fakeram_upset_ns=%0d leaves no time to start memory BIST 4N cycles before the end", upset_ns));
      while ($realtime + core_period_ns < upset_ns - (clean_cycles - 4 * 256) * core_period_ns)
        @(posedge core_clk);
      release_core_reset(release_cycle);
      ready_low_until = FOREVER;
      while ($realtime < upset_ns) begin
        @(posedge core_clk);
        if (mbist_done)
          fail("mbist_done high before the upset");
      end
      note($sformatf("upset in bank 7 %0d cycles into memory BIST", core_cycle - release_cycle));
      fail_cycle = -1;
      while (!mbist_done) begin
        @(posedge core_clk);
        if (mbist_fail && fail_cycle < 0)
          fail_cycle = core_cycle - release_cycle;
        if (core_cycle - release_cycle > 13000)
          fail("mbist_done did not rise after the upset");
      end
      done_cycles = core_cycle - release_cycle;
      note($sformatf("memory BIST with an upset in bank 7: mbist_fail at %0d cycles, mbist_done at %0d", fail_cycle,
                     done_cycles));
      if (done_cycles > 12000)
        fail($sformatf("memory BIST took %0d cycles, the bound is 12000", done_cycles));
      repeat (300) begin
        if (!mbist_done || !mbist_fail)
          fail($sformatf("after memory BIST with an upset: mbist_done %0d mbist_fail %0d", mbist_done, mbist_fail));
        @(posedge core_clk);
      end
    endtask

    // memory BIST from reset, then normal operation after a second reset
    task test_mbist();
      logic [31:0] status;
      logic [31:0] counters[COUNTERS];
      longint release_cycle;
      longint done_cycles;
      watchdog_cycles = 60000;

      // traffic first, so the BIST starts on memories that hold contexts and armed timers
      start_block(0);
      make_traffic_set(16, 8'hff, 1'b0);
      start_traffic(20, 3, 30, 2);
      cycles(600);
      finish_traffic();
      assert_core_reset();
      mbist_mode = 1'b1;
      cycles(10);
      release_core_reset(release_cycle);
      ready_low_until = FOREVER;
      ahb_read_ok(ADDRESS_STATUS, status);
      if (status[0])
        fail("STATUS.core_ready set during memory BIST");
      while (!mbist_done) begin
        @(posedge core_clk);
        if (core_cycle - release_cycle > 13000)
          fail("mbist_done did not rise");
      end
      done_cycles = core_cycle - release_cycle;
      $display("FIGURE mbist_cycles %0d", done_cycles);
      if (done_cycles > 12000)
        fail($sformatf("memory BIST took %0d cycles, the bound is 12000", done_cycles));
      repeat (300) begin
        if (!mbist_done || mbist_fail)
          fail($sformatf("after memory BIST: mbist_done %0d mbist_fail %0d", mbist_done, mbist_fail));
        @(posedge core_clk);
      end
      mbist_upset(done_cycles);

      assert_core_reset();
      repeat (4) begin
        if (mbist_done)
          fail("mbist_done high during core reset");
        @(posedge core_clk);
      end
      mbist_mode = 1'b0;
      cycles(10);
      release_core_reset(release_cycle);
      wait_core_ready(release_cycle);
      make_traffic_set(8, 8'hff, 1'b1);
      start_traffic(20, 3, 30, 2);
      cycles(600);
      finish_traffic();
      query_traffic_set();
      finish_traffic();
      check_counters(counters);
    endtask

    // all traffic in one bank
    task test_bank_skew();
      logic [31:0] counters[COUNTERS];
      int rate;
      int accepted_before;
      longint first_cycle;
      watchdog_cycles = 60000;
      start_block(0);
      make_traffic_set(24, 8'h01, 1'b0);
      start_traffic(0, 4, 40, 2);
      cycles(300);
      window_count = 0;
      window_start = core_cycle + 1;
      window_end = window_start + 3000;
      cycles(3001);
      rate = window_count * 1000 / 3000;
      note($sformatf("one bank: %0d events per 1000 cycles", rate));
      finish_traffic();
      query_traffic_set();
      finish_traffic();
      check_counters(counters);
      if (counters[CNT_WB_PARKS] == 0)
        fail("no context write parked in the write buffer with all traffic in one bank");
      if (rate < 250)
        fail($sformatf("one-bank traffic fell to %0d events per 1000 cycles", rate));

      // Every QP of bank 0 is in timer macro 0 too. Each round acknowledges
      // everything, then posts once per QP, so that every doorbell arms a timer.
      /*verilator unroll_disable*/
      for (int round = 0; round < 3; round++) begin
        foreach (traffic_qps[i])
          if (board.context_of(traffic_qps[i]).sq_psn != board.context_of(traffic_qps[i]).una_psn)
            rx_queue.push_back(ack_word(traffic_qps[i], board.context_of(traffic_qps[i]).sq_psn - 24'd1, 8'd200));
        wait_quiet();
        accepted_before = db_accepted;
        first_cycle = core_cycle;
        foreach (traffic_qps[i])
          db_queue.push_back(post_word(traffic_qps[i], 16'd1));
        wait_ports_idle();
        note($sformatf("%0d arming doorbells in one timer macro taken in %0d cycles", db_accepted - accepted_before,
                       last_db_accept_cycle - first_cycle));
        wait_quiet();
      end
      finish_traffic();
      query_traffic_set();
      finish_traffic();
      check_counters(counters);
    endtask

    // long stretches of deasserted pb_ready and cq_ready
    task test_backpressure();
      logic [31:0] counters[COUNTERS];
      int accepted_before;
      watchdog_cycles = 60000;
      start_block(0);
      make_traffic_set(24, 8'hff, 1'b0);
      start_traffic(10, 5, 40, 3);
      cycles(300);

      pb_ready_percent = 0;
      cq_ready_percent = 0;
      cycles(100);
      accepted_before = rx_accepted + db_accepted;
      cycles(500);
      if (rx_accepted + db_accepted != accepted_before)
        fail($sformatf("%0d events accepted while both output ports were stopped", rx_accepted + db_accepted - accepted_before));

      pb_ready_percent = 0;
      cq_ready_percent = 100;
      cycles(400);
      pb_ready_percent = 100;
      cq_ready_percent = 0;
      cycles(400);
      pb_ready_percent = 30;
      cq_ready_percent = 30;
      cycles(800);
      pb_ready_percent = 70;
      cq_ready_percent = 90;
      cycles(600);
      pb_ready_percent = 100;
      cq_ready_percent = 100;
      cycles(200);
      finish_traffic();
      query_traffic_set();
      finish_traffic();
      check_counters(counters);
      if (counters[CNT_STALL_CYCLES] == 0)
        fail("stall_cycles zero after long backpressure");
    endtask

    // core reset alone in mid-traffic with a command in flight
    task test_core_reset();
      logic [31:0] counters[COUNTERS];
      logic [31:0] status;
      logic [CTX_W-1:0] result;
      longint release_cycle;
      int command_qp;
      ctx_t command_context;
      bit error;
      int guard;
      watchdog_cycles = 40000;
      start_block(0);
      make_traffic_set(16, 8'hff, 1'b0);
      command_qp = 8 * 40 + 6;
      start_traffic(20, 4, 40, 0);
      pb_ready_percent = 80;
      cq_ready_percent = 80;
      cycles(1500);

      // park a command behind full output queues
      pb_ready_percent = 0;
      cq_ready_percent = 0;
      cycles(150);
      command_context = make_context(QPS_RTS, 16'd64, 8'd10, 4'd1, 3'd3, 16'hffff);
      write_stage(command_context);
      ahb_write(ADDRESS_COMMAND, command_word(CMD_SETUP, command_qp, 4'd0), error);
      if (error)
        fail("COMMAND refused while idle");
      repeat (30) @(posedge fab_clk);
      ahb_read_ok(ADDRESS_STATUS, status);
      if (!status[1])
        fail("SETUP completed although both output queues were full");

      // core reset in mid-traffic
      traffic_mode = TRAFFIC_NONE;
      assert_core_reset();
      pb_ready_percent = 100;
      cq_ready_percent = 100;
      if (rx_queue.size() > 1)
        rx_queue = rx_queue[0:0];
      if (!rx_valid)
        rx_queue.delete();
      if (db_queue.size() > 1)
        db_queue = db_queue[0:0];
      if (!db_valid)
        db_queue.delete();
      if (db_queue.size() == 0)
        db_queue.push_back(post_word(8 * 3 + 1, 16'd1));
      if (rx_queue.size() == 0)
        rx_queue.push_back(request_word(8 * 4 + 2, 24'd0, 1'b1, 1'b1));
      probe_armed = 1;
      board.add_config(command_qp, CMD_SETUP, command_context, '0, 1'b1, core_cycle);

      // the fabric side keeps working
      ahb_expect(ADDRESS_ID, ID_VALUE, "ID during core reset");
      ahb_read_ok(ADDRESS_STATUS, status);
      if (status[1:0] != 2'b10)
        fail($sformatf("STATUS %h during core reset with a command in flight", status));
      ahb_write(ADDRESS_COMMAND, command_word(CMD_QUERY, 5, 4'd0), error);
      if (!error)
        fail("COMMAND accepted during core reset");
      cycles(20);
      release_core_reset(release_cycle);

      // the events offered through the reset
      guard = 0;
      while (probe_armed || probe_pending) begin
        @(posedge core_clk);
        guard++;
        if (guard > 3000)
          fail("the doorbell offered through the reset was not answered");
      end
      note($sformatf("first doorbell taken %0d cycles after core_rst_n rose, answered after %0d cycles",
                     probe_accept_cycle - release_cycle, probe_latency));
      if (probe_accept_cycle <= release_cycle + 257)
        fail("doorbell accepted before initialization finished");
      if (probe_latency > 8)
        fail($sformatf("first doorbell after reset answered after %0d cycles", probe_latency));

      // the command runs again on the cleared context
      wait_not_busy();
      read_result(result);
      board.observe(STREAM_RESULT, result, command_qp, core_cycle);
      ahb_read_ok(ADDRESS_STATUS, status);
      if (status[1:0] != 2'b01)
        fail($sformatf("STATUS %h after initialization", status));

      make_traffic_set(12, 8'hff, 1'b0);
      start_traffic(10, 4, 40, 3);
      cycles(800);
      finish_traffic();
      query_traffic_set();
      query_qp(command_qp);
      finish_traffic();
      check_counters(counters);
      timers_across_reset();
    endtask

    // After a core reset no timeout from before it may reach an event. The
    // QPs that timed out before the reset are armed again with the same
    // generation, so a stale TIMEOUT would be taken as theirs, and the QP
    // armed last must still see its timeout in the window.
    task timers_across_reset();
      logic [31:0] counters[COUNTERS];
      logic [31:0] issued;
      longint release_cycle;
      longint sent;
      longint retx;
      int expired[$];
      int late;
      int qp;
      int guard;
      ctx_t c;
      log_responses = 1;

      // QPs that fail at their first timeout, until timeout_events is 1 modulo 4
      read_counter(CNT_TIMEOUT_EVENTS, issued);
      /*verilator unroll_disable*/
      for (int i = 0; i < 12 && (expired.size() < 5 || issued % 4 != 1); i++) begin
        qp = 8 * (100 + 3 * i) + (i % 8);
        setup_qp(qp, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd0, 16'd3), 1'b1);
        offer_db(post_word(qp, 16'd1), 0);
        expired.push_back(qp);
        if (expired.size() >= 5) begin
          foreach (expired[j]) begin
            guard = 0;
            while (first_cq(expired[j], CQ_ERROR, ST_RETRY_EXCEEDED) < 0) begin
              @(posedge core_clk);
              guard++;
              if (guard > 5000)
                fail($sformatf("QP %0d never timed out", expired[j]));
            end
          end
          foreach (expired[j])
            query_qp(expired[j]);
          finish_traffic();
          read_counter(CNT_TIMEOUT_EVENTS, issued);
        end
      end
      note($sformatf("%0d TIMEOUT events before the core reset", issued));

      // reset with doorbells offered and the receive port idle
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        db_queue.push_back(post_word(8 * (200 + i) + i, 16'd1));
      cycles(3);
      assert_core_reset();
      if (db_queue.size() > 1)
        db_queue = db_queue[0:0];
      if (!db_valid)
        db_queue.delete();
      cycles(12);
      release_core_reset(release_cycle);
      wait_core_ready(release_cycle);

      // the same generations again, with timers that do not run out
      foreach (expired[i]) begin
        setup_qp(expired[i], make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd0, 16'hffff), 1'b1);
        offer_db(post_word(expired[i], 16'd1), 0);
      end
      late = 8 * 150 + 5;
      setup_qp(late, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd1, 16'd5), 1'b1);
      offer_db(post_word(late, 16'd1), 0);
      guard = 0;
      while (first_cq(late, CQ_ERROR, ST_RETRY_EXCEEDED) < release_cycle) begin
        @(posedge core_clk);
        guard++;
        if (guard > 8000)
          fail($sformatf("QP %0d never reached RETRY_EXCEEDED after the core reset", late));
      end
      sent = first_pb(late, PB_SEND, release_cycle);
      retx = first_pb(late, PB_RETX, release_cycle);
      check_expiry(late, 5, sent, retx, "retransmission after the core reset");
      check_expiry(late, 5, retx, first_cq(late, CQ_ERROR, ST_RETRY_EXCEEDED), "RETRY_EXCEEDED after the core reset");
      foreach (expired[i])
        query_qp(expired[i]);
      query_qp(late);
      finish_traffic();
      check_counters(counters);
      if (counters[CNT_RETRY_EXCEEDED] != 1)
        fail($sformatf("retry_exceeded %0d after the core reset, 1 expected", counters[CNT_RETRY_EXCEEDED]));
    endtask

    // fabric reset alone
    task fabric_reset_pulse(input int hold, output longint assert_cycle, output longint release_cycle);
      @(posedge fab_clk);
      #0.3 fab_rst_n = 1'b0;
      assert_cycle = fab_cycle;
      repeat (hold) @(posedge fab_clk);
      #0.3 fab_rst_n = 1'b1;
      release_cycle = fab_cycle;
    endtask

    task check_cleared_registers(input string when);
      /*verilator unroll_disable*/
      for (int i = 0; i < 7; i++) begin
        ahb_expect(ADDRESS_STAGE + 12'(4 * i), 32'd0, {"STAGE after fabric reset, ", when});
        ahb_expect(ADDRESS_RESULT + 12'(4 * i), 32'd0, {"RESULT after fabric reset, ", when});
      end
      ahb_expect(ADDRESS_COMMAND, 32'd0, {"COMMAND after fabric reset, ", when});
    endtask

    // A pin pulse that exactly one clock edge samples low still gives one
    // cycle of fabric reset, which clears the command registers.
    task fabric_reset_one_edge();
      ctx_t c;
      c = make_context(QPS_RTS, 16'd500, 8'd50, 4'd2, 3'd2, 16'h1234);
      write_stage(c);
      @(posedge fab_clk);
      #0.3 fab_rst_n = 1'b0;
      @(posedge fab_clk);
      #0.3 fab_rst_n = 1'b1;
      repeat (6) @(posedge fab_clk);
      check_cleared_registers("one sampled edge");
    endtask

    // COMMAND writes that a fabric reset cuts one fabric cycle after the
    // request rises. The request is then high for at most three core edges,
    // too short for the core to keep its copy, so the command must not run.
    // The trials step through the phase of the two clocks until some of them
    // put three core edges inside the request.
    task cut_commands(input int qp);
      ctx_t c;
      int id;
      int edges;
      int three_edges;
      longint first;
      three_edges = 0;
      /*verilator unroll_disable*/
      for (int trial = 0; trial < 12 && three_edges < 3; trial++) begin
        c = make_context(QPS_RTS, 16'd300 + 16'(trial), 8'd30, 4'd1, 3'd3, 16'hffff);
        write_stage(c);
        repeat (trial % 4) @(posedge fab_clk);

        // the pin falls so that the logic enters reset right after the data phase
        @(posedge fab_clk);
        #0.3 fab_rst_n = 1'b0;
        id = ahb_push(1'b1, ADDRESS_COMMAND, command_word(CMD_SETUP, qp, 4'd0));
        repeat (3) @(posedge fab_clk);
        first = core_cycle;
        @(posedge fab_clk);
        edges = int'(core_cycle - first);
        if (edges == 3)
          three_edges++;
        ahb_wait(id);
        if (ahb_result_error[id])
          fail("COMMAND refused before the fabric reset reached the logic");

        repeat (3) @(posedge fab_clk);
        #0.3 fab_rst_n = 1'b1;
        repeat (4) @(posedge fab_clk);
        wait_not_busy();
        check_cleared_registers("cut command");
      end
      note($sformatf("%0d cut commands saw three core edges", three_edges));
      if (three_edges == 0)
        fail("no cut command met three core edges");
      query_qp(qp);
    endtask

    task test_fab_reset();
      logic [31:0] counters[COUNTERS];
      logic [31:0] status;
      logic [CTX_W-1:0] result;
      int q1;
      int q2;
      int q3;
      int q4;
      ctx_t c;
      longint assert_cycle;
      longint release_cycle;
      int ids[$];
      int first_taken;
      longint first_okay_cycle;
      int round_ids[2][16];
      longint round_release[2];
      int id;
      watchdog_cycles = 40000;
      start_block(0);
      make_traffic_set(16, 8'hff, 1'b0);
      q1 = 8 * 41 + 1;
      q2 = 8 * 42 + 2;
      q3 = 8 * 43 + 3;
      q4 = 8 * 44 + 4;
      setup_qp(q2, make_context(QPS_RTS, 16'd64, 8'd10, 4'd1, 3'd3, 16'hffff), 1'b1);
      setup_qp(q4, make_context(QPS_ERROR, 16'd32, 8'd5, 4'd2, 3'd2, 16'hffff), 1'b1);
      start_traffic(20, 4, 40, 2);
      cycles(300);

      // No command in flight: STATUS and COMMAND alternate from the first
      // cycle after the reset, once starting with each. The first cycle
      // after the reset is the earliest that answers a read.
      first_okay_cycle = FOREVER;
      /*verilator unroll_disable*/
      for (int order = 0; order < 2; order++) begin
        @(posedge fab_clk);
        #0.3 fab_rst_n = 1'b0;
        repeat (6) @(posedge fab_clk);
        for (int i = 0; i < 16; i++)
          round_ids[order][i] = ((i + order) % 2 == 0) ? ahb_push(1'b0, ADDRESS_STATUS, 32'd0)
                                : ahb_push(1'b1, ADDRESS_COMMAND, command_word(CMD_QUERY, q2, 4'd0));
        #0.3 fab_rst_n = 1'b1;
        round_release[order] = fab_cycle;
        ahb_wait(round_ids[order][15]);
        for (int i = 0; i < 16; i++) begin
          id = round_ids[order][i];
          if (i < 8)
            note($sformatf("after fabric reset: %s at +%0d: %s %h", ((i + order) % 2 == 0) ? "STATUS" : "COMMAND",
                           ahb_result_cycle[id] - round_release[order], ahb_result_error[id] ? "ERROR" : "OKAY",
                           ahb_result_data[id]));
          if ((i + order) % 2 == 0 && !ahb_result_error[id] && ahb_result_cycle[id] - round_release[order] < first_okay_cycle)
            first_okay_cycle = ahb_result_cycle[id] - round_release[order];
          if ((i + order) % 2 == 1 && !ahb_result_error[id])
            board.add_config(q2, CMD_QUERY, '0, '0, 1'b0, core_cycle);
        end
        wait_not_busy();
        read_result(result);
        if (result != board.context_of(q2))
          fail($sformatf("RESULT after fabric reset is not the QUERY of QP %0d", q2));
      end
      if (first_okay_cycle == FOREVER)
        fail("the fabric logic stayed in reset");
      for (int order = 0; order < 2; order++) begin
        for (int i = 0; i < 16; i++) begin
          id = round_ids[order][i];
          if (ahb_result_cycle[id] - round_release[order] < first_okay_cycle)
            continue;
          if ((i + order) % 2 == 0 && ahb_result_data[id][1:0] != 2'b01) begin
            miss($sformatf("STATUS reads %h %0d cycles after fab_rst_n rose, with no command in flight",
                           ahb_result_data[id], ahb_result_cycle[id] - round_release[order]));
            break;
          end
          if ((i + order) % 2 == 1) begin
            if (ahb_result_error[id])
              miss($sformatf("COMMAND refused %0d cycles after fab_rst_n rose, with no command in flight",
                             ahb_result_cycle[id] - round_release[order]));
            break;
          end
        end
      end

      // a command in flight, then commands from the first cycle after the reset
      /*verilator unroll_disable*/
      for (int round = 0; round < 2; round++) begin
        c = make_context(QPS_RTS, 16'd100 + 16'(round), 8'd20, 4'd3, 3'd1, 16'hffff);
        write_stage(c);
        ahb_write_ok(ADDRESS_COMMAND, command_word(CMD_SETUP, q1, 4'd0));
        board.add_config(q1, CMD_SETUP, c, '0, 1'b0, core_cycle);
        repeat (1 + round) @(posedge fab_clk);
        @(posedge fab_clk);
        #0.3 fab_rst_n = 1'b0;
        assert_cycle = fab_cycle;
        ids.delete();
        repeat (4) @(posedge fab_clk);
        /*verilator unroll_disable*/
        for (int i = 0; i < 3; i++)
          ids.push_back(ahb_push(1'b0, ADDRESS_ID, 32'd0));
        ids.push_back(ahb_push(1'b1, ADDRESS_STAGE, 32'h1234_5678));
        ahb_wait(ids[$]);
        /*verilator unroll_disable*/
        foreach (ids[i])
          if (!ahb_result_error[ids[i]] || ahb_result_data[ids[i]] != 32'd0)
            fail($sformatf("transfer during fabric reset: error %0d data %h", ahb_result_error[ids[i]],
                           ahb_result_data[ids[i]]));
        ids.delete();
        /*verilator unroll_disable*/
        for (int i = 0; i < 10; i++)
          ids.push_back(ahb_push(1'b1, ADDRESS_COMMAND, command_word(CMD_QUERY, q2, 4'd0)));
        @(posedge fab_clk);
        #0.3 fab_rst_n = 1'b1;
        release_cycle = fab_cycle;
        ahb_wait(ids[$]);
        first_taken = -1;
        /*verilator unroll_disable*/
        foreach (ids[i]) begin
          if (!ahb_result_error[ids[i]]) begin
            if (first_taken < 0)
              first_taken = i;
            board.add_config(q2, CMD_QUERY, '0, '0, 1'b0, core_cycle);
          end else if (first_taken < 0 && ahb_result_cycle[ids[i]] > release_cycle + 12) begin
            fail("COMMAND refused 12 cycles after the fabric reset ended with no command in flight");
          end
        end
        if (first_taken < 0)
          fail("no COMMAND taken after the fabric reset");
        note($sformatf("first COMMAND after fabric reset taken %0d fabric cycles after fab_rst_n rose",
                       ahb_result_cycle[ids[first_taken]] - release_cycle));
        wait_not_busy();
        read_result(result);
        if (result != board.context_of(q2))
          fail($sformatf("RESULT after fabric reset is not the QUERY of QP %0d: %s", q2,
                         describe_context(ctx_t'(result))));
        query_qp(q1);
        query_qp(q2);
      end

      // a command held in the core through the fabric reset
      pb_ready_percent = 0;
      cq_ready_percent = 0;
      cycles(150);
      c = make_context(QPS_RTS, 16'd77, 8'd7, 4'd1, 3'd3, 16'hffff);
      write_stage(c);
      ahb_write_ok(ADDRESS_COMMAND, command_word(CMD_SETUP, q3, 4'd0));
      board.add_config(q3, CMD_SETUP, c, '0, 1'b0, core_cycle);
      repeat (20) @(posedge fab_clk);
      ahb_read_ok(ADDRESS_STATUS, status);
      if (!status[1])
        fail("SETUP completed although both output queues were full");
      fabric_reset_pulse(5, assert_cycle, release_cycle);
      id = ahb_push(1'b1, ADDRESS_COMMAND, command_word(CMD_QUERY, q4, 4'd0));
      ahb_wait(id);
      if (!ahb_result_error[id])
        fail("COMMAND taken after fabric reset while the core still worked on the previous one");
      repeat (6) @(posedge fab_clk);
      ahb_read_ok(ADDRESS_STATUS, status);
      if (status[1:0] != 2'b11)
        fail($sformatf("STATUS %h after fabric reset with a command held in the core", status));
      check_cleared_registers("command held");
      pb_ready_percent = 100;
      cq_ready_percent = 100;
      wait_not_busy();
      check_cleared_registers("held command finished");
      run_command(CMD_QUERY, q4, 4'd0, '0, 32'd0, 1'b1, result);
      query_qp(q3);

      finish_traffic();
      fabric_reset_one_edge();
      cut_commands(8 * 45 + 5);
      query_traffic_set();
      finish_traffic();
      check_counters(counters);
    endtask

    // registers, commands and error responses
    task test_ahb();
      logic [31:0] counters[COUNTERS];
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] stage_values[7];
      logic [31:0] inject_value;
      logic [CTX_W-1:0] result;
      logic [11:0] unmapped[8];
      int q;
      int q2;
      int ids[$];
      ctx_t c;
      watchdog_cycles = 40000;
      start_block(0);
      ahb_expect(ADDRESS_ID, ID_VALUE, "ID");
      ahb_read_ok(ADDRESS_STATUS, status);
      if (status[1:0] != 2'b01)
        fail($sformatf("STATUS %h when idle", status));

      // staging and injection registers
      /*verilator unroll_disable*/
      for (int i = 0; i < 7; i++) begin
        stage_values[i] = $urandom();
        ahb_write_ok(ADDRESS_STAGE + 12'(4 * i), stage_values[i]);
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 7; i++)
        ahb_expect(ADDRESS_STAGE + 12'(4 * i), stage_values[i], "STAGE read-back");
      inject_value = $urandom();
      ahb_write_ok(ADDRESS_INJECT, inject_value);
      value = '0;
      ahb_read_ok(ADDRESS_INJECT, value);
      if ((value & 32'h01ff_01ff) != (inject_value & 32'h01ff_01ff))
        fail($sformatf("INJECT read back %h after writing %h", value, inject_value));
      ahb_write_ok(ADDRESS_INJECT, 32'd0);

      // unmapped addresses
      unmapped = '{12'h02c, 12'h030, 12'h03c, 12'h05c, 12'h060, 12'h100, 12'h7fc, 12'hffc};
      /*verilator unroll_disable*/
      foreach (unmapped[i]) begin
        ahb_write_ok(unmapped[i], $urandom());
        ahb_expect(unmapped[i], 32'd0, "unmapped address");
      end

      // transfers that are not selected or idle change nothing
      ids.push_back(ahb_push(1'b1, ADDRESS_STAGE, 32'hdead_beef, 1'b0, 2'b10));
      ids.push_back(ahb_push(1'b1, ADDRESS_STAGE, 32'hfeed_f00d, 1'b1, 2'b00));
      ids.push_back(ahb_push(1'b1, ADDRESS_STAGE + 12'd4, 32'h0bad_cafe, 1'b0, 2'b11));
      ahb_wait(ids[$]);
      cycles(10);
      ahb_expect(ADDRESS_STAGE, stage_values[0], "STAGE0 after an unselected write");
      ahb_expect(ADDRESS_STAGE + 12'd4, stage_values[1], "STAGE1 after an unselected write");

      // SETUP and QUERY
      q = 8 * 12 + 3;
      q2 = 8 * 200 + 7;
      c = make_context(QPS_RTS, 16'd64, 8'd10, 4'd2, 3'd3, 16'hffff);
      setup_qp(q, c, 1'b1);
      query_qp(q);
      c = make_context(QPS_ERROR, 16'd9, 8'd1, 4'd0, 3'd0, 16'h1);
      setup_qp(q2, c, 1'b1);
      setup_qp(q2, make_context(QPS_RESET, 16'd3, 8'd2, 4'd1, 3'd1, 16'h2), 1'b1);
      query_qp(q2);
      query_qp(8 * 100 + 6);
      ahb_expect(ADDRESS_COMMAND, command_word(CMD_QUERY, 8 * 100 + 6, 4'd0), "COMMAND read-back");

      // opcodes without a function complete with a zero result
      /*verilator unroll_disable*/
      for (int opcode = 0; opcode < 16; opcode++) begin
        if (opcode >= 1 && opcode <= 4)
          continue;
        query_qp(q);
        ahb_write_ok(ADDRESS_COMMAND, command_word(4'(opcode), q, 4'(opcode)));
        wait_not_busy();
        read_result(result);
        if (result != '0)
          fail($sformatf("opcode %0d returned %h", opcode, result));
      end

      // writes while busy are refused and change nothing
      c = make_context(QPS_RTS, 16'd50, 8'd8, 4'd1, 3'd2, 16'hffff);
      write_stage(c);
      ahb_write_ok(ADDRESS_INJECT, 32'h0000_0105);
      ids.delete();
      ids.push_back(ahb_push(1'b1, ADDRESS_COMMAND, command_word(CMD_SETUP, q2, 4'd0)));
      ids.push_back(ahb_push(1'b0, ADDRESS_STATUS, 32'd0));
      ids.push_back(ahb_push(1'b1, ADDRESS_STAGE, 32'h5555_aaaa));
      ids.push_back(ahb_push(1'b1, ADDRESS_STAGE + 12'd24, 32'h3333_cccc));
      ids.push_back(ahb_push(1'b1, ADDRESS_INJECT, 32'h0100_0020));
      ids.push_back(ahb_push(1'b1, ADDRESS_COMMAND, command_word(CMD_QUERY, q, 4'd0)));
      ahb_wait(ids[0]);
      if (ahb_result_error[ids[0]])
        fail("COMMAND refused while idle");
      board.add_config(q2, CMD_SETUP, c, '0, 1'b1, core_cycle);
      ahb_wait(ids[$]);
      if (ahb_result_data[ids[1]][1] !== 1'b1)
        fail("STATUS.busy clear right after a COMMAND write");
      /*verilator unroll_disable*/
      for (int i = 2; i < 6; i++)
        if (!ahb_result_error[ids[i]])
          fail($sformatf("write %0d accepted while busy", i));
      wait_not_busy();
      read_result(result);
      board.observe(STREAM_RESULT, result, q2, core_cycle);
      ahb_expect(ADDRESS_STAGE, c[31:0], "STAGE0 after a refused write");
      ahb_expect(ADDRESS_STAGE + 12'd24, c[223:192], "STAGE6 after a refused write");
      ahb_read_ok(ADDRESS_INJECT, value);
      if ((value & 32'h01ff_01ff) != 32'h0000_0105)
        fail($sformatf("INJECT %h after a refused write", value));
      ahb_expect(ADDRESS_COMMAND, command_word(CMD_SETUP, q2, 4'd0), "COMMAND after a refused write");
      ahb_write_ok(ADDRESS_INJECT, 32'd0);
      query_qp(q2);

      // counters after some traffic
      make_traffic_set(8, 8'hff, 1'b1);
      start_traffic(30, 3, 40, 10);
      cycles(600);
      finish_traffic();
      query_traffic_set();
      finish_traffic();
      check_counters(counters);
    endtask

    // one injection at a time: INJECT, then the event whose write-back carries it
    task inject_write(input int qp, input logic [31:0] inject, input bit by_doorbell);
      logic [CTX_W-1:0] result;
      run_command(CMD_INJECT, qp, 4'd0, '0, inject, 1'b0, result);
      if (by_doorbell)
        offer_db(post_word(qp, 16'd1), 0);
      else
        offer_rx(next_request(qp), 0);
    endtask

    // One QP with an armed timer takes a double-bit error in its low
    // codeword, written by the POST that arms the timer. The word is read by
    // a receive event, a second POST, a QUERY, or by the TIMEOUT itself.
    // Every other QP is in RESET and nothing else runs, so the expiry gives
    // exactly one TIMEOUT, which leaves the entry disarmed: no TIMEOUT may
    // issue in the six sweeps after it.
    task expiry_after_ecc(input int reader);
      string names[4] = '{"receive event", "second POST", "QUERY", "TIMEOUT"};
      int timeouts[4] = '{24, 37, 50, 60};
      int first_bits[4] = '{12, 40, 2, 71};
      int second_bits[4] = '{97, 119, 65, 30};
      int qp;
      int timeout;
      int npkts;
      logic [15:0] tag;
      logic [CTX_W-1:0] result;
      ctx_t c;
      ctx_t loaded;
      ctx_t seen;
      logic [31:0] start_count[COUNTERS];
      logic [31:0] expiry_count[COUNTERS];
      logic [31:0] later_count[COUNTERS];
      longint start;
      longint armed;
      longint ecc_cycle;
      longint window_end;
      int completions;
      int requests;
      string what;

      qp = 8 * 191;
      timeout = timeouts[reader];
      npkts = 1 + 3 * reader;
      what = $sformatf("ECC read by the %s", names[reader]);
      read_counter(CNT_TIMEOUT_EVENTS, start_count[CNT_TIMEOUT_EVENTS]);
      read_counter(CNT_DROPPED, start_count[CNT_DROPPED]);
      read_counter(CNT_ECC_UNCORRECTABLE, start_count[CNT_ECC_UNCORRECTABLE]);
      pb_log.delete();
      pb_log_cycle.delete();
      cq_log.delete();
      cq_log_cycle.delete();
      log_responses = 1;
      start = core_cycle;

      c = make_context(QPS_RTS, 16'd100, 8'd50, 4'd1, 3'd3, 16'(timeout));
      c.rq_credits = 8'd3;
      run_command(CMD_SETUP, qp, 4'd0, c, 32'd0, 1'b1, result);
      loaded = ctx_t'(result);
      setup_context[qp] = c;
      remote_psn[qp] = c.epsn;
      window_of[qp] = c.window;

      // the POST arms the timer and stores the flipped bits
      run_command(CMD_INJECT, qp, 4'd0, '0, inject_register(first_bits[reader], second_bits[reader], 1'b1), 1'b0,
                  result);
      offer_db(post_word(qp, 16'(npkts)), 0);
      armed = last_db_accept_cycle;
      cycles(30);
      case (reader)
        0: offer_rx(next_request(qp), 0);
        1: begin
          tag = 16'($urandom());
          offer_db(db_word(qp, OP_POST, 16'd2, tag), 0);
        end
        2: begin
          run_command(CMD_QUERY, qp, 4'd0, '0, 32'd0, 1'b1, result);
          seen = ctx_t'(result);
          if (seen.state != QPS_ERROR)
            miss($sformatf("%s: QUERY returned state %0d, ERROR expected", what, seen.state));
        end
        default: ;
      endcase

      // the single TIMEOUT of the expiry, then six sweeps
      window_end = armed + TICK_CYCLES * (longint'(timeout) + 1) + SWEEP_CYCLES + 64;
      while (core_cycle < window_end)
        @(posedge core_clk);
      read_counter(CNT_TIMEOUT_EVENTS, expiry_count[CNT_TIMEOUT_EVENTS]);
      read_counter(CNT_DROPPED, expiry_count[CNT_DROPPED]);
      read_counter(CNT_ECC_UNCORRECTABLE, expiry_count[CNT_ECC_UNCORRECTABLE]);
      cycles(6 * 2048);
      read_counter(CNT_TIMEOUT_EVENTS, later_count[CNT_TIMEOUT_EVENTS]);
      read_counter(CNT_DROPPED, later_count[CNT_DROPPED]);
      log_responses = 0;

      // counted once, dropped unless it read the flipped bits itself
      if (expiry_count[CNT_TIMEOUT_EVENTS] - start_count[CNT_TIMEOUT_EVENTS] != 32'd1)
        miss($sformatf("%s: %0d TIMEOUT events by the end of the expiry window, 1 expected", what,
                       expiry_count[CNT_TIMEOUT_EVENTS] - start_count[CNT_TIMEOUT_EVENTS]));
      if (expiry_count[CNT_DROPPED] - start_count[CNT_DROPPED] != ((reader == 3) ? 32'd0 : 32'd1))
        miss($sformatf("%s: dropped rose by %0d by the end of the expiry window, %0d expected", what,
                       expiry_count[CNT_DROPPED] - start_count[CNT_DROPPED], (reader == 3) ? 0 : 1));
      if (expiry_count[CNT_ECC_UNCORRECTABLE] - start_count[CNT_ECC_UNCORRECTABLE] != 32'd1)
        miss($sformatf("%s: ecc_uncorrectable rose by %0d, 1 expected", what,
                       expiry_count[CNT_ECC_UNCORRECTABLE] - start_count[CNT_ECC_UNCORRECTABLE]));
      if (later_count[CNT_TIMEOUT_EVENTS] != expiry_count[CNT_TIMEOUT_EVENTS] || later_count[CNT_DROPPED] != expiry_count[CNT_DROPPED])
        miss($sformatf("%s: %0d more TIMEOUT events and %0d more dropped in six sweeps after the expiry, none expected",
                       what, later_count[CNT_TIMEOUT_EVENTS] - expiry_count[CNT_TIMEOUT_EVENTS],
                       later_count[CNT_DROPPED] - expiry_count[CNT_DROPPED]));

      // One SEND, and one ECC completion unless a QUERY read the word. When
      // the TIMEOUT reads it, the completion comes at the expiry.
      ecc_cycle = first_cq(qp, CQ_ERROR, ST_ECC);
      if (ecc_cycle < 0 && reader != 2)
        miss($sformatf("%s: no ECC completion", what));
      if (reader == 3)
        check_expiry(qp, timeout, first_pb(qp, PB_SEND, start), ecc_cycle, "ECC completion from the TIMEOUT");
      completions = 0;
      foreach (cq_log[i])
        if (int'(cq_log[i][31:8]) == qp)
          completions++;
      requests = 0;
      foreach (pb_log[i])
        if (int'(pb_log[i][31:8]) == qp)
          requests++;
      if (completions != ((reader == 2) ? 0 : 1) || requests != 1)
        miss($sformatf("%s: %0d completions and %0d requests, %0d and 1 expected", what, completions, requests,
                       (reader == 2) ? 0 : 1));

      // gen: one step for the arm and one for the disarm by the TIMEOUT
      run_command(CMD_QUERY, qp, 4'd0, '0, 32'd0, 1'b1, result);
      seen = ctx_t'(result);
      if (seen.state != QPS_ERROR || seen.gen != loaded.gen + 8'd2)
        miss($sformatf("%s: QUERY after the expiry gives state %0d gen %0d, ERROR and gen %0d expected", what,
                       seen.state, seen.gen, loaded.gen + 8'd2));
    endtask

    task test_ecc();
      logic [31:0] counters[COUNTERS];
      int qps[5];
      int single_bits[5];
      int double_bits[5][2];
      watchdog_cycles = 110000;
      start_block(0);

      // an armed timer on a context with a double-bit error, before any
      // other QP leaves RESET
      /*verilator unroll_disable*/
      for (int reader = 0; reader < 4; reader++)
        expiry_after_ecc(reader);

      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++) begin
        qps[i] = i + 8 * (20 + 7 * i);
        setup_qp(qps[i], make_context(QPS_RTS, 16'd64, 8'd100, 4'd1, 3'd3, 16'hffff), 1'b1);
      end

      // single-bit errors in data and check bits of both codewords
      single_bits = '{30, 125, 130, 250, 235};
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++)
        inject_write(qps[i], inject_register(single_bits[i], 0, 1'b0), 1'b1);
      cycles(30);
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++)
        offer_db(post_word(qps[i], 16'd2), 0);
      cycles(30);
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++)
        query_qp(qps[i]);
      finish_traffic();
      check_counters(counters);

      // double-bit errors, found by traffic
      double_bits = '{'{10, 20}, '{100, 127}, '{140, 200}, '{129, 255}, '{3, 60}};
      inject_write(qps[0], inject_register(double_bits[0][0], double_bits[0][1], 1'b1), 1'b0);
      inject_write(qps[1], inject_register(double_bits[1][0], double_bits[1][1], 1'b1), 1'b1);
      inject_write(qps[2], inject_register(double_bits[2][0], double_bits[2][1], 1'b1), 1'b0);
      inject_write(qps[3], inject_register(double_bits[3][0], double_bits[3][1], 1'b1), 1'b0);
      cycles(30);
      offer_db(post_word(qps[0], 16'd1), 0);
      offer_rx(next_request(qps[1]), 0);
      offer_db(post_word(qps[2], 16'd1), 0);
      offer_rx(next_request(qps[3]), 0);
      cycles(30);
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++)
        query_qp(qps[i]);
      offer_rx(next_request(qps[0]), 30);
      offer_db(post_word(qps[1], 16'd1), 30);
      setup_qp(qps[0], make_context(QPS_RTS, 16'd64, 8'd100, 4'd1, 3'd3, 16'hffff), 1'b1);
      offer_rx(next_request(qps[0]), 30);
      finish_traffic();
      check_counters(counters);

      // double-bit error found by QUERY
      inject_write(qps[4], inject_register(double_bits[4][0], double_bits[4][1], 1'b1), 1'b0);
      cycles(30);
      query_qp(qps[4]);
      finish_traffic();
      check_counters(counters);
    endtask

    // One expiry of a timer with timeout ticks, between two responses that
    // left 7 cycles after their events issued.
    function automatic void check_expiry(input int qp, input int timeout, input longint armed, input longint expired,
                                         input string what);
      if (armed < 0 || expired < 0)
        fail($sformatf("QP %0d: no %s", qp, what));
      else if (expired - armed < TICK_CYCLES * timeout - 8
               || expired - armed > TICK_CYCLES * (timeout + 1) + SWEEP_CYCLES + 8)
        fail($sformatf("QP %0d: %s %0d cycles after the timer was armed, expected %0d to %0d", qp, what,
                       expired - armed, TICK_CYCLES * timeout, TICK_CYCLES * (timeout + 1) + SWEEP_CYCLES));
    endfunction

    // Arms flow into one timer macro as fast as it takes them, from POSTs on
    // QPs of other rows whose sends are acknowledged a round later, while
    // the timers of four more QPs of the macro run out again and again.
    task sweep_stress(input int macro, input int cycles_long);
      int victims[4];
      int group[2][12];
      logic [23:0] next_psn[2][12];
      logic [23:0] sent_psn[2][12];
      longint start;
      longint stop;
      longint previous;
      longint retx;
      int side;
      int rounds;
      int guard;
      int qp;
      ctx_t c;

      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        victims[i] = 8 * (80 + 50 * i) + 2 * macro + (i % 2);
        setup_qp(victims[i], make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd2, 16'd4), 1'b1);
      end
      /*verilator unroll_disable*/
      for (int g = 0; g < 2; g++)
        for (int j = 0; j < 12; j++) begin
          qp = 8 * (30 + 12 * g + j) + 2 * macro + (j % 2);
          c = make_context(QPS_RTS, 16'd1024, 8'd200, 4'd1, 3'd3, 16'hffff);
          setup_qp(qp, c, 1'b0);
          group[g][j] = qp;
          next_psn[g][j] = c.sq_psn;
        end

      start = core_cycle;
      foreach (victims[i])
        db_queue.push_back(post_word(victims[i], 16'd1));
      stop = core_cycle + cycles_long;
      side = 0;
      rounds = 0;
      while (core_cycle < stop) begin
        for (int j = 0; j < 12; j++) begin
          db_queue.push_back(post_word(group[side][j], 16'd1));
          sent_psn[side][j] = next_psn[side][j];
          next_psn[side][j] = next_psn[side][j] + 24'd1;
          if (rounds > 0)
            rx_queue.push_back(ack_word(group[1 - side][j], sent_psn[1 - side][j], 8'd200));
        end
        side = 1 - side;
        rounds++;
        while (db_queue.size() > 3)
          @(posedge core_clk);
      end
      wait_ports_idle();
      note($sformatf("timer macro %0d: %0d arming rounds of 12 in %0d cycles", macro, rounds, core_cycle - start));

      // every victim fails after two retransmissions, each in its window
      guard = 0;
      foreach (victims[i])
        while (first_cq(victims[i], CQ_ERROR, ST_RETRY_EXCEEDED) < 0) begin
          @(posedge core_clk);
          guard++;
          if (guard > 20000)
            fail($sformatf("QP %0d never reached RETRY_EXCEEDED", victims[i]));
        end
      foreach (victims[i]) begin
        previous = first_pb(victims[i], PB_SEND, start);
        retx = first_pb(victims[i], PB_RETX, start);
        check_expiry(victims[i], 4, previous, retx, "first retransmission");
        previous = retx;
        retx = first_pb(victims[i], PB_RETX, previous + 1);
        check_expiry(victims[i], 4, previous, retx, "second retransmission");
        check_expiry(victims[i], 4, retx, first_cq(victims[i], CQ_ERROR, ST_RETRY_EXCEEDED), "RETRY_EXCEEDED");
        query_qp(victims[i]);
      end
    endtask

    // Retry exhaustions in a pool of 256 QPs, each set up with retry_limit 0
    // and posted once, so that its first timeout fails it. A QP is set up
    // again a pool later, after its RETRY_EXCEEDED completion. COMMAND is
    // written again until it is taken, which is when the SETUP before has
    // completed, and that SETUP's QP then gets its POST.
    task exhaust_retries(input int total);
      logic [31:0] initial_count;
      logic [31:0] final_count;
      ctx_t c;
      int pool[256];
      int qp;
      int previous;
      int seen;
      int guard;
      longint start;
      bit error;
      read_counter(CNT_RETRY_EXCEEDED, initial_count);
      log_responses = 0;
      pb_log.delete();
      pb_log_cycle.delete();
      cq_log.delete();
      cq_log_cycle.delete();
      watchdog_cycles = core_cycle + 64 * longint'(total) + 20000;
      /*verilator unroll_disable*/
      for (int k = 0; k < 256; k++)
        pool[k] = 8 * (140 + k / 8) + k % 8;
      c = make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd0, 16'd1);
      write_stage(c);

      start = core_cycle;
      previous = -1;
      /*verilator unroll_disable*/
      for (int i = 0; i < total; i++) begin
        qp = pool[i % 256];
        guard = 0;
        while (exhausted_count[qp] < i / 256) begin
          @(posedge core_clk);
          guard++;
          if (guard > 5000)
            fail($sformatf("QP %0d: no RETRY_EXCEEDED for round %0d", qp, i / 256 - 1));
        end
        guard = 0;
        do begin
          ahb_write(ADDRESS_COMMAND, command_word(CMD_SETUP, qp, 4'd0), error);
          guard++;
          if (guard > 1000)
            fail("COMMAND refused 1000 times in a row");
        end while (error);
        board.add_config(qp, CMD_SETUP, c, '0, 1'b0, core_cycle);
        if (previous >= 0)
          db_queue.push_back(post_word(previous, 16'd1));
        previous = qp;
      end
      wait_not_busy();
      db_queue.push_back(post_word(previous, 16'd1));

      // every QP of the pool fails once per round
      guard = 0;
      do begin
        cycles(64);
        seen = 0;
        foreach (pool[k])
          seen += exhausted_count[pool[k]];
        guard++;
        if (guard > 200)
          fail($sformatf("%0d of %0d retry exhaustions seen", seen, total));
      end while (seen < total);
      note($sformatf("%0d retry exhaustions in %0d cycles", total, core_cycle - start));

      // the scoreboard places each timeout by the end of its window
      cycles(TICK_CYCLES * (1 + 1) + SWEEP_CYCLES + 200);
      finish_traffic();
      read_counter(CNT_RETRY_EXCEEDED, final_count);
      if (final_count - initial_count != 32'(total))
        fail($sformatf("retry_exceeded went from %0d to %0d over %0d exhaustions", initial_count, final_count, total));
    endtask

    // Credits run out with packets outstanding, then an ACK brings credit 0
    // and acknowledges everything. With nothing outstanding a POST goes out
    // on zero credits, which stay at zero, and a POST behind it with a packet
    // outstanding gets NO_CREDIT. An ACK with credit 8 then restores sending.
    task post_without_credits();
      logic [CTX_W-1:0] result;
      logic [23:0] base;
      longint start;
      longint zero_post;
      ctx_t c;
      ctx_t seen;
      int qp;
      int sends;
      qp = 8 * 200 + 3;
      c = make_context(QPS_RTS, 16'd100, 8'd1, 4'd1, 3'd3, 16'hffff);
      c.rq_credits = 8'd0;
      setup_qp(qp, c, 1'b1);
      base = c.sq_psn;
      pb_log.delete();
      pb_log_cycle.delete();
      cq_log.delete();
      cq_log_cycle.delete();
      log_responses = 1;
      start = core_cycle;

      // the last credit, then everything acknowledged with credit 0
      offer_db(db_word(qp, OP_POST, 16'd2, 16'h0011), 20);
      offer_rx(rx_word(qp, OP_ACK, base + 24'd1, 1'b0, 1'b0, 16'd0, 8'd0, 24'd1), 20);

      // out 0 and credits 0: the POST goes out
      zero_post = core_cycle;
      offer_db(db_word(qp, OP_POST, 16'd1, 16'h0022), 20);
      sends = 0;
      foreach (pb_log[i])
        if (int'(pb_log[i][31:8]) == qp && pb_log[i][7:0] == PB_SEND && pb_log_cycle[i] >= zero_post)
          if (pb_log[i][79:56] == base + 24'd2 && pb_log[i][95:80] == 16'd1 && pb_log[i][159:144] == 16'h0022)
            sends++;
      if (sends != 1)
        miss($sformatf("QP %0d: %0d SEND requests for the POST after the ACK with credit 0, 1 expected", qp, sends));
      if (first_cq(qp, CQ_ERROR, ST_NO_CREDIT) >= 0)
        miss($sformatf("QP %0d: NO_CREDIT with nothing outstanding", qp));
      run_command(CMD_QUERY, qp, 4'd0, '0, 32'd0, 1'b1, result);
      seen = ctx_t'(result);
      if (seen.credits != 8'd0 || seen.sq_psn != base + 24'd3 || seen.una_psn != base + 24'd2)
        miss($sformatf("QP %0d: QUERY after the POST on zero credits gives credits %0d sq_psn %h una_psn %h, 0 %h %h expected",
                       qp, seen.credits, seen.sq_psn, seen.una_psn, base + 24'd3, base + 24'd2));

      // credits 0 with a packet outstanding: NO_CREDIT
      offer_db(db_word(qp, OP_POST, 16'd1, 16'h0033), 20);
      if (first_cq(qp, CQ_ERROR, ST_NO_CREDIT) < 0)
        miss($sformatf("QP %0d: no NO_CREDIT for a POST with credits 0 and a packet outstanding", qp));

      // an ACK with credit 8 restores sending
      offer_rx(rx_word(qp, OP_ACK, base + 24'd2, 1'b0, 1'b0, 16'd0, 8'd8, 24'd2), 20);
      offer_db(db_word(qp, OP_POST, 16'd1, 16'h0044), 0);
      offer_db(db_word(qp, OP_POST, 16'd3, 16'h0055), 20);
      if (count_pb(qp, PB_SEND, start, FOREVER) != 4)
        miss($sformatf("QP %0d: %0d SEND requests, 4 expected", qp, count_pb(qp, PB_SEND, start, FOREVER)));
      run_command(CMD_QUERY, qp, 4'd0, '0, 32'd0, 1'b1, result);
      seen = ctx_t'(result);
      if (seen.credits != 8'd6)
        miss($sformatf("QP %0d: credits %0d after two POSTs on credit 8, 6 expected", qp, seen.credits));
      log_responses = 0;
      finish_traffic();
    endtask

    // timeouts with and without progress, exhaustion, re-setup of armed timers
    task test_timeout();
      logic [31:0] counters[COUNTERS];
      logic [CTX_W-1:0] result;
      int qa;
      int qb;
      int qc;
      int qd;
      int qe;
      int qg;
      int qh;
      int qf;
      int qz;
      logic [31:0] quiet_timeouts;
      logic [31:0] quiet_dropped;
      logic [31:0] quiet_timeouts_after;
      logic [31:0] quiet_dropped_after;
      longint start;
      longint last_ack_cycle;
      longint retx;
      longint previous;
      longint bound;
      logic [23:0] base;
      int acks;
      bit tg_acked;
      int guard;
      watchdog_cycles = 80000;
      start_block(0);
      post_without_credits();
      log_responses = 1;
      qa = 8 * 3 + 0;
      qb = 8 * 7 + 2;
      qc = 8 * 11 + 4;
      qd = 8 * 13 + 6;
      qe = 8 * 15 + 7;
      qg = 8 * 19 + 1;
      qh = 8 * 23 + 5;
      qf = 8 * 24 + 3;
      setup_qp(qa, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd2, 16'd4), 1'b1);
      setup_qp(qb, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd1, 16'd16), 1'b1);
      setup_qp(qc, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd3, 16'd4), 1'b1);
      setup_qp(qd, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd3, 16'd8), 1'b1);
      setup_qp(qe, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd3, 16'd8), 1'b1);
      setup_qp(qg, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd1, 16'd4), 1'b1);

      // one expiry in a quiet block gives exactly one TIMEOUT event
      qz = 8 * 30 + 5;
      setup_qp(qz, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd3, 16'd4), 1'b1);
      read_counter(CNT_TIMEOUT_EVENTS, quiet_timeouts);
      read_counter(CNT_DROPPED, quiet_dropped);
      start = core_cycle;
      db_queue.push_back(post_word(qz, 16'd1));
      guard = 0;
      while (first_pb(qz, PB_RETX, start) < 0) begin
        @(posedge core_clk);
        guard++;
        if (guard > 16 * 5 + 2100 + 200)
          fail("quiet timeout: no retransmission");
      end
      cycles(100);
      read_counter(CNT_TIMEOUT_EVENTS, quiet_timeouts_after);
      read_counter(CNT_DROPPED, quiet_dropped_after);
      if (quiet_timeouts_after - quiet_timeouts != 32'd1 || quiet_dropped_after != quiet_dropped)
        fail($sformatf("quiet timeout: %0d TIMEOUT events and %0d dropped for one expiry",
                       quiet_timeouts_after - quiet_timeouts, quiet_dropped_after - quiet_dropped));
      rx_queue.push_back(ack_word(qz, setup_context[qz].sq_psn, 8'd40));
      wait_ports_idle();

      start = core_cycle;
      db_queue.push_back(post_word(qa, 16'd3));
      db_queue.push_back(post_word(qb, 16'd20));
      db_queue.push_back(post_word(qc, 16'd2));
      db_queue.push_back(post_word(qd, 16'd1));
      db_queue.push_back(post_word(qe, 16'd1));
      db_queue.push_back(post_word(qg, 16'd4));
      wait_ports_idle();

      // the armed timers are replaced before or near their expiry
      fork
        begin
          cycles(40);
          setup_qp(qd, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd3, 16'd8), 1'b1);
          cycles(140);
          setup_qp(qe, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd3, 16'd8), 1'b1);
        end
      join_none

      // ACKs advance QP qb, one packet every 200 cycles, with one NAK
      base = setup_context[qb].sq_psn;
      acks = 0;
      tg_acked = 0;
      last_ack_cycle = 0;
      cycles(100);
      rx_queue.push_back(ack_word(qc, setup_context[qc].sq_psn + 24'd1, 8'd9));
      while (acks < 16) begin
        if (acks == 8)
          rx_queue.push_back(nak_word(qb, base + 24'd9));
        else
          rx_queue.push_back(ack_word(qb, base + 24'(acks) + ((acks > 8) ? 24'd1 : 24'd0), 8'd40));
        acks++;
        last_ack_cycle = core_cycle;
        /*verilator unroll_disable*/
        for (int i = 0; i < 200; i++) begin
          @(posedge core_clk);
          if (!tg_acked && first_pb(qg, PB_RETX, 0) >= 0) begin
            tg_acked = 1;
            rx_queue.push_back(ack_word(qg, setup_context[qg].sq_psn, 8'd40));
          end
        end
      end

      // every scenario ends
      guard = 0;
      while (first_cq(qa, CQ_ERROR, ST_RETRY_EXCEEDED) < 0 || first_cq(qb, CQ_ERROR, ST_RETRY_EXCEEDED) < 0
             || first_cq(qg, CQ_ERROR, ST_RETRY_EXCEEDED) < 0) begin
        @(posedge core_clk);
        if (!tg_acked && first_pb(qg, PB_RETX, 0) >= 0) begin
          tg_acked = 1;
          rx_queue.push_back(ack_word(qg, setup_context[qg].sq_psn, 8'd40));
        end
        guard++;
        if (guard > 30000)
          fail("a timeout scenario did not end with RETRY_EXCEEDED");
      end

      // no progress: two retransmissions, then the QP fails
      bound = TICK_CYCLES * (4 + 1) + SWEEP_CYCLES + 16;
      if (count_pb(qa, PB_RETX, 0, FOREVER) != 2)
        fail($sformatf("QP %0d: %0d retransmissions before RETRY_EXCEEDED, 2 expected", qa,
                       count_pb(qa, PB_RETX, 0, FOREVER)));
      previous = start;
      retx = first_pb(qa, PB_RETX, 0);
      if (retx - previous < TICK_CYCLES * 4 || retx - previous > bound + 20)
        fail($sformatf("QP %0d: first retransmission %0d cycles after the send", qa, retx - previous));
      previous = retx;
      retx = first_pb(qa, PB_RETX, previous + 1);
      if (retx - previous < TICK_CYCLES * 4 - 8 || retx - previous > bound)
        fail($sformatf("QP %0d: second retransmission %0d cycles after the first", qa, retx - previous));
      previous = retx;
      retx = first_cq(qa, CQ_ERROR, ST_RETRY_EXCEEDED);
      if (retx - previous < TICK_CYCLES * 4 - 8 || retx - previous > bound)
        fail($sformatf("QP %0d: RETRY_EXCEEDED %0d cycles after the last retransmission", qa, retx - previous));

      // progress: no timeout retransmission while ACKs advance
      if (count_pb(qb, PB_RETX, 0, last_ack_cycle + TICK_CYCLES * 16) != 1)
        fail($sformatf("QP %0d: %0d retransmissions while ACKs advanced, only the NAK's expected", qb,
                       count_pb(qb, PB_RETX, 0, last_ack_cycle + TICK_CYCLES * 16)));
      retx = first_pb(qb, PB_RETX, last_ack_cycle + 1);
      bound = 2 * (TICK_CYCLES * (16 + 1) + SWEEP_CYCLES) + 64;
      if (retx < 0 || retx - last_ack_cycle > bound)
        fail($sformatf("QP %0d: no retransmission within %0d cycles after progress stopped", qb, bound));

      // progress clears the retry count: two retransmissions with limit 1
      if (count_pb(qg, PB_RETX, 0, FOREVER) != 2)
        fail($sformatf("QP %0d: %0d retransmissions, 2 expected after progress cleared the count", qg,
                       count_pb(qg, PB_RETX, 0, FOREVER)));
      if (count_pb(qd, PB_RETX, 0, FOREVER) != 0)
        fail($sformatf("QP %0d: retransmission after its timer was replaced by SETUP", qd));
      note($sformatf("QP %0d retransmitted %0d times around its re-setup", qe, count_pb(qe, PB_RETX, 0, FOREVER)));

      // A TIMEOUT held behind full output queues is sent again by the sweep.
      // The repeats carry the old generation and are dropped.
      setup_qp(qh, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd0, 16'd4), 1'b1);
      setup_qp(qf, make_context(QPS_RTS, 16'd4000, 8'd200, 4'd1, 3'd3, 16'hffff), 1'b1);
      offer_db(post_word(qh, 16'd1), 20);
      pb_ready_percent = 0;
      cq_ready_percent = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 12; i++)
        db_queue.push_back(post_word(qf, 16'd1));
      cycles(6000);
      pb_ready_percent = 100;
      cq_ready_percent = 100;
      guard = 0;
      while (first_cq(qh, CQ_ERROR, ST_RETRY_EXCEEDED) < 0) begin
        @(posedge core_clk);
        guard++;
        if (guard > 5000)
          fail("the TIMEOUT held behind full output queues never completed");
      end

      // timers left armed expire and are disarmed
      cycles(3000);
      setup_qp(qc, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd3, 16'hffff), 1'b1);
      query_qp(qa);
      query_qp(qb);
      query_qp(qc);
      query_qp(qd);
      query_qp(qe);
      query_qp(qg);
      query_qp(qh);
      finish_traffic();
      check_counters(counters);
      if (counters[CNT_RETRY_EXCEEDED] != 4)
        fail($sformatf("retry_exceeded %0d, 4 expected", counters[CNT_RETRY_EXCEEDED]));
      note($sformatf("%0d TIMEOUT events issued, %0d dropped", counters[CNT_TIMEOUT_EVENTS], counters[CNT_DROPPED]));

      // the sweep of a timer macro under a continuous stream of arms
      /*verilator unroll_disable*/
      for (int macro = 0; macro < 4; macro++)
        sweep_stress(macro, 3000);
      finish_traffic();
      check_counters(counters);
      if (counters[CNT_RETRY_EXCEEDED] != 4 + 16)
        fail($sformatf("retry_exceeded %0d, %0d expected", counters[CNT_RETRY_EXCEEDED], 4 + 16));

      // the counter past 2^14
      exhaust_retries(16384 + 16 - int'(counters[CNT_RETRY_EXCEEDED]));
      check_counters(counters);
      if (counters[CNT_RETRY_EXCEEDED] != 32'd16400)
        fail($sformatf("retry_exceeded %0d, 16400 expected", counters[CNT_RETRY_EXCEEDED]));
    endtask

    // A TIMEOUT waits behind a full pb_ queue while a SETUP of its QP
    // arrives. Single cycles of pb_ready then issue the SETUP, which goes
    // first, and the TIMEOUT exactly distance cycles later. The TIMEOUT holds
    // the old generation and is dropped, and as the last event of the run it
    // must write the SETUP's context and send the SETUP's disarm.
    task timeout_behind_setup(input int qp, input int distance);
      logic [31:0] status;
      logic [31:0] timeouts_before;
      logic [31:0] dropped_before;
      logic [31:0] timeouts_after;
      logic [31:0] dropped_after;
      logic [CTX_W-1:0] result;
      longint armed;
      int transfers;
      bit error;
      ctx_t c;
      setup_qp(qp, make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd3, 16'd8), 1'b1);
      read_counter(CNT_TIMEOUT_EVENTS, timeouts_before);
      read_counter(CNT_DROPPED, dropped_before);

      // the POST arms the timer, then acknowledgements fill the pb_ queue
      pb_ready_percent = 0;
      db_queue.push_back(post_word(qp, 16'd1));
      wait_ports_idle();
      armed = last_db_accept_cycle;
      /*verilator unroll_disable*/
      for (int i = 0; i < 12; i++)
        rx_queue.push_back(next_request(filler_qp()));
      cycles(300);

      // the SETUP waits, and the TIMEOUT is queued by the end of its window
      c = make_context(QPS_RTS, 16'd64, 8'd50, 4'd1, 3'd3, 16'hffff);
      write_stage(c);
      ahb_write(ADDRESS_COMMAND, command_word(CMD_SETUP, qp, 4'd0), error);
      if (error)
        fail("COMMAND refused while idle");
      board.add_config(qp, CMD_SETUP, c, '0, 1'b1, core_cycle);
      while (core_cycle < armed + TICK_CYCLES * (8 + 1) + SWEEP_CYCLES + 100)
        @(posedge core_clk);
      ahb_read_ok(ADDRESS_STATUS, status);
      if (!status[1])
        fail("SETUP completed although the pb_ queue was full");

      transfers = pb_transfers;
      pb_pulses.push_back(core_cycle + 2);
      pb_pulses.push_back(core_cycle + 2 + distance);
      cycles(distance + 20);
      if (pb_transfers - transfers != 2)
        fail($sformatf("%0d pb_ transfers from two single cycles of pb_ready", pb_transfers - transfers));
      pb_ready_percent = 100;
      wait_not_busy();
      read_result(result);
      board.observe(STREAM_RESULT, result, qp, core_cycle);
      setup_context[qp] = c;
      remote_psn[qp] = c.epsn;
      window_of[qp] = c.window;
      wait_quiet();

      // every TIMEOUT of the old generation was dropped
      read_counter(CNT_TIMEOUT_EVENTS, timeouts_after);
      read_counter(CNT_DROPPED, dropped_after);
      note($sformatf("QP %0d: %0d TIMEOUT events dropped, the first %0d cycles behind its SETUP", qp,
                     timeouts_after - timeouts_before, distance));
      if (timeouts_after == timeouts_before)
        fail($sformatf("QP %0d: no TIMEOUT issued behind the SETUP", qp));
      if (dropped_after - dropped_before != timeouts_after - timeouts_before)
        fail($sformatf("QP %0d: %0d TIMEOUT events and %0d dropped", qp, timeouts_after - timeouts_before,
                       dropped_after - dropped_before));

      // the next event sees the SETUP's context
      rx_queue.push_back(next_request(qp));
      wait_ports_idle();
    endtask

    // QP 0, 8 and 16 share bank 0. They issue one per A-stage cycle: QP 0 in
    // cycle 1, QP 8 in cycles 2 to 6, QP 0 in cycle 7, QP 16 up to an idle
    // cycle, then QP 8. With the idle cycle at 12, QP 0's first write parks in
    // cycle 7 and QP 8's in cycle 12. In cycle 13 QP 0's second write replaces
    // its entry while QP 8's entry drains, so the QP 8 event of cycle 13 must
    // find the drained row in the bank. A shift moves the idle cycle and
    // changes the length of the QP 16 run.
    task replace_beside_drain(input int shift);
      logic [31:0] parks_before;
      logic [31:0] parks_after;
      int idle_cycle;
      int least_parks;
      int pattern[$];
      longint offset;
      longint accept;
      idle_cycle = 12 + shift;
      read_counter(CNT_WB_PARKS, parks_before);
      wait_quiet();
      cycles(16);

      // the pattern by A-stage cycle, the idle cycle left out
      pattern = '{0, 8, 8, 8, 8, 8, 0};
      /*verilator unroll_disable*/
      for (int cycle = 8; cycle < idle_cycle; cycle++)
        pattern.push_back(16);
      pattern.push_back(8);
      rx_log_cycle.delete();
      pb_log.delete();
      pb_log_cycle.delete();
      log_responses = 1;
      rx_idle_after = idle_cycle - 1;
      foreach (pattern[i])
        rx_queue.push_back(next_request(pattern[i]));
      wait_ports_idle();
      cycles(20);
      log_responses = 0;

      // accepted around exactly one idle cycle, each answered 7 cycles later
      if (rx_log_cycle.size() != pattern.size())
        fail($sformatf("idle cycle %0d: %0d of %0d events logged", idle_cycle, rx_log_cycle.size(), pattern.size()));
      foreach (pattern[i]) begin
        offset = i + ((i >= idle_cycle - 1) ? 1 : 0);
        accept = rx_log_cycle[i];
        if (accept - rx_log_cycle[0] != offset)
          fail($sformatf("idle cycle %0d: event %0d accepted %0d cycles after the first, %0d expected", idle_cycle,
                         i + 1, accept - rx_log_cycle[0], offset));
        if (count_pb(pattern[i], PB_ACK, accept + 7, accept + 8) != 1)
          fail($sformatf("idle cycle %0d: no ACK on QP %0d 7 cycles after its event of cycle %0d", idle_cycle,
                         pattern[i], offset + 1));
      end

      // later events of the three QPs see every update of the pattern
      offer_rx(next_request(0), 2);
      offer_rx(next_request(8), 2);
      offer_rx(next_request(16), 2);
      wait_quiet();

      // parks in cycle 7 and, unless the idle cycle comes before 12, in cycle 12
      read_counter(CNT_WB_PARKS, parks_after);
      least_parks = (shift >= 0) ? 2 : 1;
      note($sformatf("idle cycle %0d: %0d write-buffer parks", idle_cycle, parks_after - parks_before));
      if (parks_after - parks_before < 32'(least_parks))
        fail($sformatf("idle cycle %0d: %0d write-buffer parks, at least %0d expected", idle_cycle,
                       parks_after - parks_before, least_parks));
    endtask

    // Five QPs of bank 0 issue one per A-stage cycle: X in cycle 1, Y in
    // cycles 2 to 6, P, Q and R in cycles 7 to 9, and X in cycle 10. X's
    // first write parks in cycle 7 behind Y's last read. The reads of P, Q
    // and R, X's match in cycles 10 to 12, and the writes of Y, P, Q and R in
    // cycles 12 to 15 keep the bank busy, so X's second write replaces the
    // entry in cycle 16 as the last write of all. The buffer then holds the
    // row while the block idles, and the later reads of X must return it.
    task parked_last_write(input int x, input int y, input int p, input int q, input int r);
      logic [31:0] parks_before;
      logic [31:0] parks_after;
      int pattern[$];
      longint accept;
      read_counter(CNT_WB_PARKS, parks_before);
      wait_quiet();
      cycles(16);

      pattern = '{x, y, y, y, y, y, p, q, r, x};
      rx_log_cycle.delete();
      pb_log.delete();
      pb_log_cycle.delete();
      log_responses = 1;
      foreach (pattern[i])
        rx_queue.push_back(next_request(pattern[i]));
      wait_ports_idle();
      cycles(20);
      log_responses = 0;
      if (rx_log_cycle.size() != pattern.size())
        fail($sformatf("parked last write: %0d of %0d events logged", rx_log_cycle.size(), pattern.size()));
      foreach (pattern[i]) begin
        accept = rx_log_cycle[i];
        if (accept - rx_log_cycle[0] != i)
          fail($sformatf("parked last write: event %0d accepted %0d cycles after the first", i + 1,
                         accept - rx_log_cycle[0]));
        if (count_pb(pattern[i], PB_ACK, accept + 7, accept + 8) != 1)
          fail($sformatf("parked last write: no ACK on QP %0d 7 cycles after its event of cycle %0d", pattern[i],
                         i + 1));
      end
      read_counter(CNT_WB_PARKS, parks_after);
      note($sformatf("parked last write: %0d write-buffer parks", parks_after - parks_before));
      if (parks_after == parks_before)
        fail("parked last write: X's first write did not park");

      // idle, then X alone
      cycles(200);
      offer_rx(request_word(x, remote_psn[x], 1'b1, 1'b1), 0);
      remote_psn[x] = remote_psn[x] + 24'd1;
      wait_quiet();
      query_qp(x);

      // traffic on other QPs loads the write register, then X again
      offer_rx(next_request(y), 0);
      offer_db(post_word(p, 16'd1), 0);
      offer_rx(next_request(filler_qp()), 0);
      cycles(200);
      offer_rx(next_request(x), 0);
      wait_quiet();
      query_qp(x);
    endtask

    task test_hazards();
      logic [31:0] counters[COUNTERS];
      int accepted_before;
      longint first_cycle;
      int qa;
      int qb;
      int qc;
      int qd;
      int qe;
      int position;
      logic [31:0] timeouts_settled;
      logic [31:0] timeouts_later;
      watchdog_cycles = 60000;
      start_block(0);
      qa = 8 * 10;
      qb = 8 * 20;
      qc = 8 * 30;
      qd = 8 * 40;
      qe = 8 * 50;
      setup_qp(qa, make_context(QPS_RTS, 16'd64, 8'd200, 4'd1, 3'd3, 16'hffff), 1'b1);
      setup_qp(qb, make_context(QPS_RTS, 16'd64, 8'd200, 4'd1, 3'd3, 16'hffff), 1'b1);
      setup_qp(qc, make_context(QPS_RTS, 16'd64, 8'd200, 4'd1, 3'd3, 16'hffff), 1'b1);
      setup_qp(qd, make_context(QPS_RTS, 16'd4000, 8'd200, 4'd1, 3'd3, 16'hffff), 1'b1);
      setup_qp(qe, make_context(QPS_RTS, 16'd4000, 8'd200, 4'd1, 3'd3, 16'hffff), 1'b1);
      /*verilator unroll_disable*/
      for (int qp = 0; qp <= 16; qp += 8)
        setup_qp(qp, make_context(QPS_RTS, 16'd4000, 8'd200, 4'd1, 3'd3, 16'hffff), 1'b1);
      /*verilator unroll_disable*/
      for (int qp = 8 * 110; qp <= 8 * 114; qp += 8)
        setup_qp(qp, make_context(QPS_RTS, 16'd4000, 8'd200, 4'd1, 3'd3, 16'hffff), 1'b1);
      fillers.delete();
      /*verilator unroll_disable*/
      for (int i = 0; i < 14; i++) begin
        fillers.push_back(1 + (i % 7) + 8 * (60 + i));
        setup_qp(fillers[i], make_context(QPS_RTS, 16'd4000, 8'd200, 4'd1, 3'd3, 16'hffff), 1'b0);
      end

      // two QPs of one bank at distances 1 to 8, with a third QP of the bank at every slot
      accepted_before = rx_accepted;
      first_cycle = core_cycle;
      /*verilator unroll_disable*/
      for (int distance = 1; distance <= 8; distance++)
        for (int collider = 0; collider <= 9; collider++) begin
          rx_queue.push_back(next_request(qa));
          /*verilator unroll_disable*/
          for (int slot = 1; slot <= 9; slot++) begin
            if (slot == distance)
              rx_queue.push_back(next_request(qa));
            else if (slot == collider)
              rx_queue.push_back(next_request(qc));
            else if (slot < distance && slot % 2 == 1)
              rx_queue.push_back(next_request(qb));
            else
              rx_queue.push_back(next_request(filler_qp()));
          end
        end
      wait_ports_idle();
      note($sformatf("receive port alone: %0d events in %0d cycles", rx_accepted - accepted_before,
                     last_rx_accept_cycle - first_cycle));

      // a write-buffer replace beside a drain in bank 0, and its neighbours
      replace_beside_drain(0);
      /*verilator unroll_disable*/
      for (int shift = -2; shift <= 2; shift++)
        if (shift != 0)
          replace_beside_drain(shift);

      // the last write of the block left in the write buffer
      parked_last_write(8 * 110, 8 * 111, 8 * 112, 8 * 113, 8 * 114);

      // a normal event, a dropped event at distance 1 to 5, then the next event 7 or more behind it
      accepted_before = rx_accepted;
      first_cycle = core_cycle;
      /*verilator unroll_disable*/
      for (int distance = 1; distance <= 5; distance++)
        for (int kind = 0; kind < 3; kind++)
          foreach (gap_choices[g]) begin
            rx_queue.push_back(next_request(qa));
            /*verilator unroll_disable*/
            for (int slot = 1; slot < distance; slot++)
              rx_queue.push_back(next_request(filler_qp()));
            rx_queue.push_back(dropped_word(qa, kind));
            /*verilator unroll_disable*/
            for (int slot = 1; slot < gap_choices[g]; slot++)
              rx_queue.push_back(next_request((slot % 3 == 0) ? qb : filler_qp()));
            rx_queue.push_back(next_request(qa));
            rx_queue.push_back(next_request(filler_qp()));
          end
      wait_ports_idle();
      note($sformatf("dropped events on the receive port: %0d events in %0d cycles", rx_accepted - accepted_before,
                     last_rx_accept_cycle - first_cycle));

      // the same on the doorbell port alone
      /*verilator unroll_disable*/
      for (int distance = 1; distance <= 5; distance++)
        for (int kind = 0; kind < 2; kind++) begin
          db_queue.push_back(post_word(qd, 16'd1));
          /*verilator unroll_disable*/
          for (int slot = 1; slot < distance; slot++)
            db_queue.push_back(post_word(filler_qp(), 16'd1));
          if (kind == 0)
            db_queue.push_back(db_word(qd, 8'h55, 16'd1, 16'd3));
          else
            db_queue.push_back(post_word(qd, 16'd0));
          /*verilator unroll_disable*/
          for (int slot = 1; slot < 7; slot++)
            db_queue.push_back(post_word((slot == 2) ? qe : filler_qp(), 16'd1));
          db_queue.push_back(post_word(qd, 16'd2));
        end
      /*verilator unroll_disable*/
      for (int distance = 1; distance <= 8; distance++) begin
        db_queue.push_back(post_word(qd, 16'd1));
        /*verilator unroll_disable*/
        for (int slot = 1; slot < distance; slot++)
          db_queue.push_back(post_word((slot % 2 == 1) ? qe : filler_qp(), 16'd1));
        db_queue.push_back(post_word(qd, 16'd1));
      end
      wait_ports_idle();

      // both ports on one QP at once
      /*verilator unroll_disable*/
      for (int i = 0; i < 40; i++) begin
        rx_queue.push_back(next_request(qd));
        db_queue.push_back(post_word(qd, 16'd1));
      end
      wait_ports_idle();

      // A timeout dropped at distances 5 to 1 behind a SETUP. No other timer
      // runs out in this test, so once the disarms are in place no TIMEOUT
      // may issue in two sweeps. A POST arms each QP's timer only after that,
      // because an arm would hide a lost disarm.
      /*verilator unroll_disable*/
      for (int distance = 5; distance >= 1; distance--)
        timeout_behind_setup(8 * (90 + distance) + 5, distance);
      read_counter(CNT_TIMEOUT_EVENTS, timeouts_settled);
      cycles(2 * SWEEP_CYCLES);
      read_counter(CNT_TIMEOUT_EVENTS, timeouts_later);
      if (timeouts_later != timeouts_settled)
        fail($sformatf("%0d TIMEOUT events after every timer was disarmed", timeouts_later - timeouts_settled));
      /*verilator unroll_disable*/
      for (int distance = 5; distance >= 1; distance--)
        db_queue.push_back(post_word(8 * (90 + distance) + 5, 16'd1));
      wait_ports_idle();

      finish_traffic();
      query_qp(qa);
      query_qp(qb);
      query_qp(qc);
      query_qp(qd);
      query_qp(qe);
      query_qp(0);
      query_qp(8);
      query_qp(16);
      /*verilator unroll_disable*/
      for (int qp = 8 * 110; qp <= 8 * 114; qp += 8)
        query_qp(qp);
      /*verilator unroll_disable*/
      for (int distance = 5; distance >= 1; distance--)
        query_qp(8 * (90 + distance) + 5);
      /*verilator unroll_disable*/
      foreach (fillers[i])
        query_qp(fillers[i]);
      finish_traffic();
      check_counters(counters);
    endtask

    // random mix with gaps, random ready and commands in mid-traffic
    task test_random();
      logic [31:0] counters[COUNTERS];
      logic [CTX_W-1:0] result;
      int qp;
      int choice;
      ctx_t c;
      watchdog_cycles = 80000;
      start_block(0);
      /*verilator unroll_disable*/
      for (int i = 0; i < 20; i++) begin
        qp = (i % 8) + 8 * $urandom_range(255);
        if (traffic_member[qp])
          continue;
        choice = $urandom_range(9);
        c = make_context((choice == 0) ? QPS_RESET : ((choice == 1) ? QPS_ERROR : QPS_RTS),
                         16'($urandom_range(128, 4)), 8'($urandom_range(20)), 4'($urandom_range(15)), 3'd3,
                         16'hffff);
        setup_qp(qp, c, 1'b1);
        traffic_member[qp] = 1;
        traffic_qps.push_back(qp);
      end
      gap_max = 6;
      start_traffic(30, 6, 50, 15);
      /*verilator unroll_disable*/
      for (int round = 0; round < 8; round++) begin
        pb_ready_percent = $urandom_range(100, 40);
        cq_ready_percent = $urandom_range(100, 40);
        fork
          begin
            int other;
            other = 8 * 250 + round;
            if (round % 2 == 0)
              setup_qp(other, make_context(QPS_RTS, 16'd10, 8'd3, 4'd1, 3'd1, 16'hffff), 1'b1);
            else
              query_qp(other - 1);
          end
        join_none
        cycles(500);
      end
      finish_traffic();
      query_traffic_set();
      finish_traffic();
      check_counters(counters);
    endtask
  endclass

  initial begin
    int seed;
    bench_sequences sequences;
    finished = 0;
    ports_live = 0;
    core_cycle = 0;
    fab_cycle = 0;
    board = new();
    watchdog_cycles = 200000;
    ready_low_until = FOREVER;
    outputs_low = 0;
    pb_waiting = 0;
    cq_waiting = 0;
    rx_gap_percent = 0;
    db_gap_percent = 0;
    gap_max = 4;
    rx_gap = 0;
    db_gap = 0;
    rx_idle_after = 0;
    pb_ready_percent = 100;
    cq_ready_percent = 100;
    rx_accepted = 0;
    db_accepted = 0;
    pb_transfers = 0;
    cq_transfers = 0;
    window_start = FOREVER;
    window_end = FOREVER;
    window_count = 0;
    traffic_mode = TRAFFIC_NONE;
    run_max = 4;
    ack_share = 0;
    error_share = 0;
    rx_run_qp = 0;
    rx_run_left = 0;
    rx_run_acks = 0;
    db_run_qp = 0;
    db_run_left = 0;
    for (int q = 0; q < QPS; q++) begin
      remote_psn[q] = '0;
      window_of[q] = '0;
      send_seen[q] = 0;
      last_ack[q] = '0;
      ack_sent[q] = 0;
      traffic_member[q] = 0;
      setup_context[q] = '0;
      exhausted_count[q] = 0;
    end
    log_responses = 0;
    pin_watch = 0;
    pin_cycle = 0;
    last_rx_ready = 0;
    last_db_ready = 0;
    last_rx_valid = 0;
    last_db_valid = 0;
    probe_pending = 0;
    probe_armed = 0;
    probe_qp = -1;
    probe_accept_cycle = 0;
    probe_latency = -1;
    ahb_next_id = 0;
    ahb_enabled = 0;
    address_active = 0;
    data_active = 0;
    last_db_accept_cycle = 0;
    last_rx_accept_cycle = 0;

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    db_valid = 1'b0;
    db_data = '0;
    pb_ready = 1'b0;
    cq_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    mbist_mode = 1'b0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("order_window=%d", board.order_window))
      board.order_window = 8;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s seed %0d core period %.4f ns", test_name, seed, core_period_ns);

    sequences = new();
    case (test_name)
      "workload": sequences.test_workload();
      "latency": sequences.test_latency();
      "mbist": sequences.test_mbist();
      "bank_skew": sequences.test_bank_skew();
      "backpressure": sequences.test_backpressure();
      "core_reset": sequences.test_core_reset();
      "fab_reset": sequences.test_fab_reset();
      "ahb": sequences.test_ahb();
      "ecc": sequences.test_ecc();
      "timeout": sequences.test_timeout();
      "hazards": sequences.test_hazards();
      "random": sequences.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    sequences.pass();
  end

endmodule
