// Retransmit timers of all 2,048 queue pairs in four 256x64 macros.
// Commands from stage W wait in one 8-entry queue per macro. Each macro's
// sequencer reads a row, merges the commands for that row into a held copy
// and writes it back, reading the next command's row in the cycle before
// that write. A sweep reads every row in the macro's free cycles, and at
// least once in eight cycles, and queues a timeout for each expired entry.
module tpe_timer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // initialization: clear row init_row of every timer macro
  input  logic init_active,
  input  logic [7:0] init_row,

  // commands from stage W, at most one a cycle, into the queue of macro cmd_qp[2:1]
  input  logic cmd_valid,
  input  logic [10:0] cmd_qp,
  input  logic cmd_arm,
  input  logic [7:0] cmd_gen,
  input  logic [15:0] cmd_timeout,
  output logic [3:0] cmd_pop,

  // timeout events to the arbiter
  output logic timeout_valid,
  output logic [10:0] timeout_qp,
  output logic [7:0] timeout_gen,
  input  logic timeout_ready,

  // memory BIST through the collars
  input  logic bist_select,
  input  logic bist_chip_enable,
  input  logic bist_write_enable,
  input  logic [7:0] bist_address,
  input  logic bist_write_bit,
  output logic [255:0] bist_read_data
);

  typedef struct packed {
    logic [7:0] row;
    logic half;
    logic armed;
    logic [7:0] gen;
    logic [22:0] deadline;
  } command_t;

  // tick counter
  logic [3:0] prescale;
  logic [22:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      now <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      if (prescale == 4'd15) begin
        now <= now + 23'd1;
      end
    end
  end

  // sweep and commands start after the last init row
  logic running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (init_active & (init_row == 8'd255)) begin
      running <= 1'b1;
    end
  end

  // new queue entry
  command_t push_entry;

  always_comb begin
    push_entry.row = cmd_qp[10:3];
    push_entry.half = cmd_qp[0];
    push_entry.armed = cmd_arm;
    push_entry.gen = cmd_gen;
    push_entry.deadline = cmd_arm ? now + 23'(cmd_timeout) : '0;
  end

  // sweep results waiting for the timeout queue
  logic [3:0][1:0] result_pending;
  logic [3:0][1:0][7:0] result_gen;
  logic [3:0][7:0] result_row;
  logic [3:0] result_grant;
  logic timeout_space;

  for (genvar m = 0; m < 4; m++) begin : g_macro

    // command queue
    logic push;
    logic pop;
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] count;
    command_t [7:0] entry;
    command_t head;
    logic head_valid;

    assign push = cmd_valid & (cmd_qp[2:1] == 2'(m));

    for (genvar i = 0; i < 8; i++) begin : g_entry
      logic gated_clk;
      command_t stored;

      tpe_clock_gate u_gate (
        .clk(clk),
        .enable(push & (write_pointer == 3'(i))),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= push_entry;
      end

      assign entry[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 3'd1;
        end
        count <= count + 4'(push) - 4'(pop);
      end
    end

    assign head = entry[read_pointer];
    assign head_valid = running & (count != 4'd0);

    // read register, the first flop behind the macro
    logic [63:0] read_data;
    logic [63:0] macro_data;
    logic macro_enable;
    logic read_last;
    logic read_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_last <= 1'b0;
      end else begin
        read_last <= bist_select ? bist_chip_enable : macro_enable;
      end
    end

    tpe_clock_gate u_gate_read (
      .clk(clk),
      .enable(read_last),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= macro_data;
    end

    assign bist_read_data[64*m+:64] = read_data;

    // read tags: command or sweep, one and two cycles after the read
    logic command_read;
    logic command_read_1;
    logic command_read_2;
    logic sweep_read;
    logic sweep_read_1;
    logic sweep_read_2;

    always_ff @(posedge clk) begin
      if (rst) begin
        command_read_1 <= 1'b0;
        command_read_2 <= 1'b0;
        sweep_read_1 <= 1'b0;
        sweep_read_2 <= 1'b0;
      end else begin
        command_read_1 <= command_read;
        command_read_2 <= command_read_1;
        sweep_read_1 <= sweep_read;
        sweep_read_2 <= sweep_read_1;
      end
    end

    // command whose row read is in flight
    command_t pending;
    logic pending_clk;

    tpe_clock_gate u_gate_pending (
      .clk(clk),
      .enable(command_read),
      .test_enable(scan_en),
      .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending <= head;
    end

    // held row
    logic held_valid;
    logic held_dirty;
    logic [7:0] held_row;
    logic [63:0] held_data;
    logic arrival;
    logic merge;
    logic write;

    assign arrival = command_read_2;

    // slot choice
    logic [7:0] current_row;
    logic current_valid;
    logic head_on_current;
    logic read_in_flight;
    logic write_due;
    logic sweep_ready;
    logic sweep_forced;
    logic [2:0] sweep_wait;

    assign read_in_flight = command_read_1 | command_read_2;
    assign current_row = arrival ? pending.row : held_row;
    assign current_valid = arrival | held_valid;
    assign head_on_current = current_valid & (head.row == current_row);

    assign merge = head_valid & ~read_in_flight & held_valid & (head.row == held_row);

    // The held row must be written in the cycle before the next row arrives,
    // because the arrival replaces it. That write goes ahead of everything.
    assign write_due = held_dirty & command_read_1;
    assign sweep_forced = sweep_ready & (sweep_wait == 3'd7);

    always_comb begin
      write = 1'b0;
      command_read = 1'b0;
      sweep_read = 1'b0;
      if (~init_active) begin
        if (write_due) begin
          write = 1'b1;
        end else if (sweep_forced) begin
          sweep_read = 1'b1;
        end else if (held_dirty) begin
          write = 1'b1;
        end else if (head_valid & ~command_read_1 & ~head_on_current) begin
          command_read = 1'b1;
        end else if (sweep_ready) begin
          sweep_read = 1'b1;
        end
      end
    end

    assign pop = command_read | merge;
    assign cmd_pop[m] = pop;

    // held row update
    logic [31:0] pending_word;
    logic [31:0] head_word;
    logic held_clk;

    assign pending_word = {pending.armed, pending.gen, pending.deadline};
    assign head_word = {head.armed, head.gen, head.deadline};

    tpe_clock_gate u_gate_held (
      .clk(clk),
      .enable(arrival | merge),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (arrival) begin
        held_row <= pending.row;
        held_data <= pending.half ? {pending_word, read_data[31:0]} : {read_data[63:32], pending_word};
      end else if (head.half) begin
        held_data[63:32] <= head_word;
      end else begin
        held_data[31:0] <= head_word;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held_valid <= 1'b0;
        held_dirty <= 1'b0;
      end else begin
        if (arrival) begin
          held_valid <= 1'b1;
        end
        held_dirty <= arrival | merge | (held_dirty & ~write);
      end
    end

    // sweep
    logic [7:0] sweep_row;
    logic result_valid;

    assign sweep_ready = running & ~sweep_read_1 & ~sweep_read_2 & ~result_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        sweep_wait <= '0;
      end else if (sweep_read) begin
        sweep_wait <= '0;
      end else if (sweep_wait != 3'd7) begin
        sweep_wait <= sweep_wait + 3'd1;
      end
    end

    // deadline compare, one register stage behind the read register
    logic [1:0] expired;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [22:0] late;

      assign late = now - read_data[32*h+:23] - 23'd1;
      assign expired[h] = read_data[32*h+31] & (late < 23'h40_0000);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        result_valid <= 1'b0;
        result_pending[m] <= '0;
        sweep_row <= '0;
      end else if (sweep_read_2) begin
        result_valid <= 1'b1;
        result_pending[m] <= expired;
      end else if (result_valid) begin
        // an entry that finds the timeout queue full is retried, not skipped
        if (result_pending[m] == 2'b00) begin
          result_valid <= 1'b0;
          sweep_row <= sweep_row + 8'd1;
        end else if (result_grant[m]) begin
          result_pending[m] <= result_pending[m] & (result_pending[m] - 2'd1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (sweep_read_2) begin
        result_gen[m][0] <= read_data[30:23];
        result_gen[m][1] <= read_data[62:55];
      end
    end

    assign result_row[m] = sweep_row;

    // macro
    logic [7:0] address;

    assign macro_enable = init_active | write | command_read | sweep_read;

    always_comb begin
      address = sweep_row;
      if (init_active) begin
        address = init_row;
      end else if (write) begin
        address = held_row;
      end else if (command_read) begin
        address = head.row;
      end
    end

    tpe_sram_256x64 u_sram (
      .clk(clk),
      .bist_select(bist_select),
      .chip_enable(macro_enable),
      .write_enable(init_active | write),
      .address(address),
      .write_data(init_active ? 64'd0 : held_data),
      .bist_chip_enable(bist_chip_enable),
      .bist_write_enable(bist_write_enable),
      .bist_address(bist_address),
      .bist_write_data({64{bist_write_bit}}),
      .read_data(macro_data)
    );
  end

  // timeout queue push, one result a cycle, macros in turn
  logic [1:0] turn;
  logic [1:0] chosen;
  logic chosen_valid;
  logic [10:0] push_qp;
  logic [7:0] push_gen;

  always_comb begin
    chosen = turn;
    chosen_valid = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (result_pending[2'(turn + 2'(step))] != 2'b00) begin
        chosen = 2'(turn + 2'(step));
        chosen_valid = 1'b1;
      end
    end
  end

  always_comb begin
    result_grant = '0;
    result_grant[chosen] = chosen_valid & timeout_space;
  end

  logic [7:0] chosen_row;
  logic [1:0] chosen_pending;
  logic [15:0] chosen_gen;

  assign chosen_row = result_row[chosen];
  assign chosen_pending = result_pending[chosen];
  assign chosen_gen = result_gen[chosen];

  always_comb begin
    push_qp = {chosen_row, chosen, 1'b1};
    push_gen = chosen_gen[15:8];
    if (chosen_pending[0]) begin
      push_qp = {chosen_row, chosen, 1'b0};
      push_gen = chosen_gen[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else if (chosen_valid & timeout_space) begin
      turn <= chosen + 2'd1;
    end
  end

  // timeout queue
  logic [3:0][18:0] timeout_entry;
  logic [1:0] timeout_write;
  logic [1:0] timeout_read;
  logic [2:0] timeout_count;
  logic timeout_push;
  logic timeout_pop;

  assign timeout_space = timeout_count != 3'd4;
  assign timeout_push = chosen_valid & timeout_space;
  assign timeout_pop = timeout_valid & timeout_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_write <= '0;
      timeout_read <= '0;
      timeout_count <= '0;
    end else begin
      if (timeout_push) begin
        timeout_write <= timeout_write + 2'd1;
      end
      if (timeout_pop) begin
        timeout_read <= timeout_read + 2'd1;
      end
      timeout_count <= timeout_count + 3'(timeout_push) - 3'(timeout_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (timeout_push) begin
      timeout_entry[timeout_write] <= {push_qp, push_gen};
    end
  end

  logic [18:0] timeout_head;

  assign timeout_head = timeout_entry[timeout_read];
  assign timeout_valid = timeout_count != 3'd0;
  assign timeout_qp = timeout_head[18:8];
  assign timeout_gen = timeout_head[7:0];

endmodule
