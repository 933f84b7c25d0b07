module tpe_top #(
  parameter int WB_DEPTH = 6
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,

  // receive header parser
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [159:0] rx_data,

  // doorbell engine
  input  logic db_valid,
  output logic db_ready,
  input  logic [127:0] db_data,

  // packet builder
  output logic pb_valid,
  input  logic pb_ready,
  output logic [191:0] pb_data,

  // completions
  output logic cq_valid,
  input  logic cq_ready,
  output logic [127:0] cq_data,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // test
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic test_mode,
  input  logic mbist_mode,
  output logic mbist_done,
  output logic mbist_fail
);

  import tpe_pkg::*;
  import tpe_core_pkg::*;

  // resets
  // The core's port registers enter reset one cycle ahead of its logic, so
  // ready and valid fall on the edge at which the logic enters reset. The
  // fabric ports need no early reset.
  logic core_rst;
  logic core_port_rst;
  logic fab_rst;
  /* verilator lint_off UNUSEDSIGNAL */
  logic fab_port_rst;
  /* verilator lint_on UNUSEDSIGNAL */

  tpe_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst),
    .port_rst(core_port_rst)
  );

  tpe_reset_sync u_fab_reset_sync (
    .clk(fab_clk),
    .rst_n_pin(fab_rst_n),
    .test_mode(test_mode),
    .rst(fab_rst),
    .port_rst(fab_port_rst)
  );

  // initialization and memory BIST
  logic init_active;
  logic [7:0] init_row;
  logic init_done;
  logic core_ready;

  tpe_init u_init (
    .clk(core_clk),
    .rst(core_rst),
    .mbist_mode(mbist_mode),
    .active(init_active),
    .row(init_row),
    .done(init_done)
  );

  assign core_ready = init_done;

  logic bist_active;
  logic [7:0] bist_address;
  logic bist_write_bit;
  logic [7:0] bist_ctx_chip_enable;
  logic [7:0] bist_ctx_write_enable;
  logic bist_ctx_read_valid;
  logic [2:0] bist_ctx_read_bank;
  logic [255:0] bist_ctx_read_data;
  logic bist_timer_chip_enable;
  logic bist_timer_write_enable;
  logic [255:0] bist_timer_read_data;

  tpe_mbist u_mbist (
    .clk(core_clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .mbist_mode(mbist_mode),
    .active(bist_active),
    .address(bist_address),
    .write_bit(bist_write_bit),
    .ctx_chip_enable(bist_ctx_chip_enable),
    .ctx_write_enable(bist_ctx_write_enable),
    .ctx_read_valid(bist_ctx_read_valid),
    .ctx_read_bank(bist_ctx_read_bank),
    .ctx_read_data(bist_ctx_read_data),
    .timer_chip_enable(bist_timer_chip_enable),
    .timer_write_enable(bist_timer_write_enable),
    .timer_read_data(bist_timer_read_data),
    .done(mbist_done),
    .fail(mbist_fail)
  );

  // event ports
  logic rx_head_valid;
  event_t rx_head_event;
  logic rx_pop;
  logic rx_accepted;
  logic db_head_valid;
  event_t db_head_event;
  logic db_pop;
  logic db_accepted;

  tpe_rx_if u_rx_if (
    .clk(core_clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .scan_en(scan_en),
    .enable(core_ready),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .head_valid(rx_head_valid),
    .head_event(rx_head_event),
    .pop(rx_pop),
    .accepted(rx_accepted)
  );

  tpe_db_if u_db_if (
    .clk(core_clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .scan_en(scan_en),
    .enable(core_ready),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .head_valid(db_head_valid),
    .head_event(db_head_event),
    .pop(db_pop),
    .accepted(db_accepted)
  );

  // configuration commands
  logic cmd_start;
  logic [3:0] cmd_opcode;
  logic [10:0] cmd_qp;
  logic [3:0] cmd_index;
  logic [223:0] cmd_data;
  logic [17:0] cmd_inject;
  logic fab_busy;
  logic fab_core_ready;
  logic fab_done;
  logic [223:0] fab_result;

  tpe_ahb u_ahb (
    .clk(fab_clk),
    .rst(fab_rst),
    .scan_en(scan_en),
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
    .cmd_start(cmd_start),
    .cmd_opcode(cmd_opcode),
    .cmd_qp(cmd_qp),
    .cmd_index(cmd_index),
    .cmd_data(cmd_data),
    .cmd_inject(cmd_inject),
    .busy(fab_busy),
    .core_ready(fab_core_ready),
    .done(fab_done),
    .result(fab_result)
  );

  logic core_cmd_valid;
  logic [3:0] core_cmd_opcode;
  logic [10:0] core_cmd_qp;
  logic [3:0] core_cmd_index;
  logic [223:0] core_cmd_data;
  logic [17:0] core_cmd_inject;
  logic core_cmd_taken;
  logic core_cmd_done;
  logic [223:0] core_result;

  tpe_cfg_cdc u_cfg_cdc (
    .scan_en(scan_en),
    .fab_clk(fab_clk),
    .fab_rst(fab_rst),
    .fab_start(cmd_start),
    .fab_busy(fab_busy),
    .fab_core_ready(fab_core_ready),
    .fab_done(fab_done),
    .fab_result(fab_result),
    .fab_cmd_opcode(cmd_opcode),
    .fab_cmd_qp(cmd_qp),
    .fab_cmd_index(cmd_index),
    .fab_cmd_data(cmd_data),
    .fab_cmd_inject(cmd_inject),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_ready(core_ready),
    .core_cmd_valid(core_cmd_valid),
    .core_cmd_opcode(core_cmd_opcode),
    .core_cmd_qp(core_cmd_qp),
    .core_cmd_index(core_cmd_index),
    .core_cmd_data(core_cmd_data),
    .core_cmd_inject(core_cmd_inject),
    .core_cmd_taken(core_cmd_taken),
    .core_cmd_done(core_cmd_done),
    .core_result(core_result)
  );

  // command glue: SETUP and QUERY run as events, the rest complete here
  logic cmd_running;
  logic cmd_is_event;
  logic cfg_valid;
  logic cfg_taken;
  logic local_take;
  logic local_done;
  logic [31:0] local_result;
  logic [31:0] counter_value;
  logic inject_arm;
  logic event_done;

  assign cmd_is_event = (core_cmd_opcode == CMD_SETUP) | (core_cmd_opcode == CMD_QUERY);
  assign cfg_valid = core_cmd_valid & ~cmd_running & cmd_is_event;
  assign local_take = core_cmd_valid & ~cmd_running & ~cmd_is_event;
  assign core_cmd_taken = cfg_taken | local_take;
  assign inject_arm = local_take & (core_cmd_opcode == CMD_INJECT);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cmd_running <= 1'b0;
      local_done <= 1'b0;
    end else begin
      if (core_cmd_taken) begin
        cmd_running <= 1'b1;
      end else if (core_cmd_done) begin
        cmd_running <= 1'b0;
      end
      local_done <= local_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (local_take) begin
      local_result <= (core_cmd_opcode == CMD_COUNTER) ? counter_value : 32'd0;
    end
  end

  // stage A and R
  logic issue;
  logic [10:0] issue_qp;
  logic stall;
  logic r_valid;
  event_t r_event;
  logic [2:0] r_distance;
  logic r_hit;
  logic [WB_DEPTH-1:0] r_index;
  logic timeout_valid;
  logic [10:0] timeout_qp;
  logic [7:0] timeout_gen;
  logic timeout_taken;

  logic d_valid;
  event_t d_event;
  logic d_last;
  logic [2:0] d_distance;
  logic d_hit;
  logic [WB_DEPTH-1:0] d_index;
  logic c_valid;
  event_t c_event;
  logic c_last;
  logic [2:0] c_distance;
  logic u_valid;
  logic [10:0] u_qp;
  logic w_valid;
  event_t w_event;
  logic w_last;
  logic w_keep;
  work_t w_work;
  resp_t w_resp;
  logic w_ecc_corrected;
  logic w_ecc_uncorrectable;

  logic [WB_DEPTH-1:0] wb_valid;
  logic [WB_DEPTH-1:0][10:0] wb_qp;
  logic [WB_DEPTH-1:0] wb_draining;
  logic wb_park_new;
  logic [WB_DEPTH-1:0] wb_alloc;
  logic wb_spare;
  logic wb_park;
  logic wr_valid;
  logic [10:0] wr_qp;
  logic [255:0] wr_data;
  logic [7:0] direct_bank;
  logic [7:0] drain_bank;
  logic [7:0] drain_row;
  logic [255:0] drain_data;
  logic [255:0] wb_select_data;

  logic pb_release;
  logic pb_pop;
  logic cq_release;
  logic cq_pop;
  logic timer_cmd_valid;
  logic [3:0] timer_release;
  logic [3:0] timer_pop;

  tpe_arbiter #(
    .WB_DEPTH(WB_DEPTH)
  ) u_arbiter (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(core_ready),
    .cfg_valid(cfg_valid),
    .cfg_kind((core_cmd_opcode == CMD_SETUP) ? EV_SETUP : EV_QUERY),
    .cfg_qp(core_cmd_qp),
    .cfg_taken(cfg_taken),
    .timeout_valid(timeout_valid),
    .timeout_qp(timeout_qp),
    .timeout_gen(timeout_gen),
    .timeout_taken(timeout_taken),
    .rx_valid(rx_head_valid),
    .rx_event(rx_head_event),
    .rx_pop(rx_pop),
    .db_valid(db_head_valid),
    .db_event(db_head_event),
    .db_pop(db_pop),
    .stage_valid({w_valid, u_valid, c_valid, d_valid}),
    .stage_qp({w_event.qp, u_qp, c_event.qp, d_event.qp}),
    .w_writes(w_valid & w_last),
    .wb_valid(wb_valid),
    .wb_qp(wb_qp),
    .wb_draining(wb_draining),
    .wr_valid(wr_valid),
    .wr_qp(wr_qp),
    .wr_park_new(wb_park_new),
    .wr_alloc(wb_alloc),
    .wb_spare(wb_spare),
    .pb_release(pb_release),
    .pb_pop(pb_pop),
    .cq_release(cq_release),
    .cq_pop(cq_pop),
    .timer_release(timer_release),
    .timer_pop(timer_pop),
    .issue(issue),
    .issue_qp(issue_qp),
    .stall(stall),
    .r_valid(r_valid),
    .r_event(r_event),
    .r_distance(r_distance),
    .r_hit(r_hit),
    .r_index(r_index)
  );

  // stage D and C event registers
  tpe_event_stage #(
    .SIDE_W(4 + WB_DEPTH)
  ) u_stage_d (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(r_valid),
    .in_event(r_event),
    .in_last(1'b1),
    .in_side({r_distance, r_hit, r_index}),
    .issue(issue),
    .issue_qp(issue_qp),
    .out_valid(d_valid),
    .out_event(d_event),
    .out_last(d_last),
    .out_side({d_distance, d_hit, d_index})
  );

  tpe_event_stage #(
    .SIDE_W(3)
  ) u_stage_c (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(d_valid),
    .in_event(d_event),
    .in_last(d_last),
    .in_side(d_distance),
    .issue(issue),
    .issue_qp(issue_qp),
    .out_valid(c_valid),
    .out_event(c_event),
    .out_last(c_last),
    .out_side(c_distance)
  );

  // context memory and write buffer
  logic [255:0] read_data;

  tpe_ctx_bank u_ctx_bank (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_row(init_row),
    .bist_select(bist_active),
    .bist_address(bist_address),
    .bist_write_bit(bist_write_bit),
    .bist_chip_enable(bist_ctx_chip_enable),
    .bist_write_enable(bist_ctx_write_enable),
    .bist_read_valid(bist_ctx_read_valid),
    .bist_read_bank(bist_ctx_read_bank),
    .bist_read_data(bist_ctx_read_data),
    .r_valid(r_valid),
    .r_hit(r_hit),
    .r_qp(r_event.qp),
    .wb_select_data(wb_select_data),
    .read_data(read_data),
    .w_load(w_valid & w_last),
    .w_keep(w_keep),
    .w_qp(w_event.qp),
    .w_ctx(w_work.ctx),
    .inject_arm(inject_arm),
    .inject_qp(core_cmd_qp),
    .inject_bits(core_cmd_inject),
    .wr_valid(wr_valid),
    .wr_qp(wr_qp),
    .wr_data(wr_data),
    .direct_bank(direct_bank),
    .drain_bank(drain_bank),
    .drain_row(drain_row),
    .drain_data(drain_data)
  );

  tpe_write_buffer #(
    .WB_DEPTH(WB_DEPTH)
  ) u_write_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_qp(wr_qp),
    .wr_data(wr_data),
    .next_load(w_valid & w_last),
    .next_keep(w_keep),
    .next_qp(w_event.qp),
    .next_read_bank(issue_qp[2:0]),
    .rd_valid(r_valid),
    .rd_hit(r_hit),
    .rd_index(r_index),
    .rd_qp(r_event.qp),
    .entry_valid(wb_valid),
    .entry_qp(wb_qp),
    .draining(wb_draining),
    .park_new(wb_park_new),
    .alloc(wb_alloc),
    .spare(wb_spare),
    .park(wb_park),
    .direct_bank(direct_bank),
    .drain_bank(drain_bank),
    .drain_row(drain_row),
    .drain_data(drain_data),
    .select_index(d_valid & d_hit ? d_index : '0),
    .select_data(wb_select_data)
  );

  // stages C, U and W
  tpe_update u_update (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .issue(issue),
    .issue_qp(issue_qp),
    .c_valid(c_valid),
    .c_event(c_event),
    .c_last(c_last),
    .c_distance(c_distance),
    .read_data(read_data),
    .setup_ctx(ctx_t'(core_cmd_data)),
    .u_valid(u_valid),
    .u_qp(u_qp),
    .w_valid(w_valid),
    .w_event(w_event),
    .w_last(w_last),
    .w_keep(w_keep),
    .w_work(w_work),
    .w_resp(w_resp),
    .w_ecc_corrected(w_ecc_corrected),
    .w_ecc_uncorrectable(w_ecc_uncorrectable)
  );

  assign event_done = w_valid & ((w_event.kind == EV_SETUP) | (w_event.kind == EV_QUERY));
  assign core_cmd_done = local_done | event_done;
  assign core_result = local_done ? {192'd0, local_result} : w_work.ctx;

  // responses
  tpe_output u_output (
    .clk(core_clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .scan_en(scan_en),
    .w_valid(w_valid),
    .w_event(w_event),
    .w_ctx(w_work.ctx),
    .w_resp(w_resp),
    .pb_valid(pb_valid),
    .pb_ready(pb_ready),
    .pb_data(pb_data),
    .cq_valid(cq_valid),
    .cq_ready(cq_ready),
    .cq_data(cq_data),
    .pb_release(pb_release),
    .pb_pop(pb_pop),
    .cq_release(cq_release),
    .cq_pop(cq_pop)
  );

  // timer commands from W, and the timer's queue entries back to the arbiter
  assign timer_cmd_valid = w_keep & w_work.timer_pending;
  assign timer_release = (w_valid & ~timer_cmd_valid) ? (4'b0001 << w_event.qp[2:1]) : 4'b0000;

  tpe_timer u_timer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_row(init_row),
    .cmd_valid(timer_cmd_valid),
    .cmd_qp(w_event.qp),
    .cmd_arm(w_work.timer_arm),
    .cmd_gen(w_work.ctx.gen),
    .cmd_timeout(w_work.ctx.timeout),
    .cmd_pop(timer_pop),
    .timeout_valid(timeout_valid),
    .timeout_qp(timeout_qp),
    .timeout_gen(timeout_gen),
    .timeout_ready(timeout_taken),
    .bist_select(bist_active),
    .bist_chip_enable(bist_timer_chip_enable),
    .bist_write_enable(bist_timer_write_enable),
    .bist_address(bist_address),
    .bist_write_bit(bist_write_bit),
    .bist_read_data(bist_timer_read_data)
  );

  // Counter increments are registered, so the port handshakes and the
  // arbiter's late issue decision see no 32-bit adder behind them.
  logic [11:0] count_pulse;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_pulse <= '0;
    end else begin
      count_pulse[CNT_RX_EVENTS] <= rx_accepted;
      count_pulse[CNT_DB_EVENTS] <= db_accepted;
      count_pulse[CNT_TIMEOUT_EVENTS] <= r_valid & (r_event.kind == EV_TIMEOUT);
      count_pulse[CNT_PB_RESPONSES] <= pb_pop;
      count_pulse[CNT_CQ_COMPLETIONS] <= cq_pop;
      count_pulse[CNT_PSN_ERRORS] <= w_valid & w_resp.psn_error;
      count_pulse[CNT_DROPPED] <= w_valid & w_resp.dropped;
      count_pulse[CNT_ECC_CORRECTED] <= w_valid & w_ecc_corrected;
      count_pulse[CNT_ECC_UNCORRECTABLE] <= w_valid & w_ecc_uncorrectable;
      count_pulse[CNT_RETRY_EXCEEDED] <= w_valid & w_resp.retry_exceeded;
      count_pulse[CNT_STALL_CYCLES] <= stall;
      count_pulse[CNT_WB_PARKS] <= wb_park;
    end
  end

  tpe_counters u_counters (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .increment(count_pulse),
    .read_index(core_cmd_index),
    .read_value(counter_value)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
