// March C- controller for all 20 macros, run at core speed after a core reset
// with mbist_mode high. The first element writes every context bank at once.
// In each later element the context banks are read one per cycle through the
// context read register, and bank k is written in the cycle that reads bank
// k+1, with bank 7 written alone in a ninth cycle per address. The four timer
// macros follow the same addresses through their own read registers, and
// every read is compared behind those first flops. No read is compared from a
// macro in a cycle that writes it.
module tpe_mbist (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic mbist_mode,
  output logic active,

  // pattern to every collar
  output logic [7:0] address,
  output logic write_bit,

  // context banks: bank b is both macros of that bank
  output logic [7:0] ctx_chip_enable,
  output logic [7:0] ctx_write_enable,
  output logic ctx_read_valid,
  output logic [2:0] ctx_read_bank,
  input  logic [255:0] ctx_read_data,

  // timer macros, all four together
  output logic timer_chip_enable,
  output logic timer_write_enable,
  input  logic [255:0] timer_read_data,

  output logic done,
  output logic fail
);

  // March C- elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_READ_ZERO = 3'd1;
  localparam logic [2:0] UP_READ_ONE = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= mbist_mode;
    end
  end

  // sequence counters
  logic [2:0] element;
  logic [7:0] step;
  logic [3:0] bank;
  logic sequence_done;
  logic read_write;
  logic last_step;
  logic last_bank;

  assign read_write = (element != WRITE_ZERO) & (element != READ_ZERO);
  assign last_step = step == 8'd255;
  assign last_bank = (element == WRITE_ZERO) | (bank == (read_write ? 4'd8 : 4'd7));

  always_ff @(posedge clk) begin
    if (rst) begin
      element <= WRITE_ZERO;
      step <= '0;
      bank <= '0;
      sequence_done <= 1'b0;
    end else if (active & ~sequence_done) begin
      if (element != WRITE_ZERO) begin
        bank <= last_bank ? 4'd0 : bank + 4'd1;
      end
      if (last_bank) begin
        step <= step + 8'd1;
        if (last_step) begin
          element <= element + 3'd1;
          if (element == READ_ZERO) begin
            sequence_done <= 1'b1;
          end
        end
      end
    end
  end

  // pattern for the next cycle
  logic running;
  logic [7:0] bank_bit;
  logic [7:0] trailing_bit;
  logic [7:0] next_ctx_chip_enable;
  logic [7:0] next_ctx_write_enable;

  assign running = active & ~sequence_done;
  assign bank_bit = (8'b1 << bank[2:0]) & {8{bank != 4'd8}};

  // The banks share one address bus, so bank 7 cannot be written in the
  // first cycle of the next address. It is written alone in a ninth cycle
  // (bank 8) and not in the cycle that reads it, because a single-port
  // macro's read data in a write cycle is not the old word in general.
  assign trailing_bit = (8'b1 << (bank[2:0] - 3'd1)) & {8{bank != 4'd0}};

  always_comb begin
    next_ctx_chip_enable = '0;
    next_ctx_write_enable = '0;
    if (running) begin
      if (element == WRITE_ZERO) begin
        next_ctx_chip_enable = 8'hFF;
        next_ctx_write_enable = 8'hFF;
      end else if (read_write) begin
        next_ctx_chip_enable = bank_bit | trailing_bit;
        next_ctx_write_enable = trailing_bit;
      end else begin
        next_ctx_chip_enable = bank_bit;
      end
    end
  end

  logic timer_read;
  logic timer_check;
  logic expected;
  logic ctx_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      address <= '0;
      write_bit <= 1'b0;
      ctx_chip_enable <= '0;
      ctx_write_enable <= '0;
      ctx_read_valid <= 1'b0;
      ctx_read_bank <= '0;
      timer_chip_enable <= 1'b0;
      timer_write_enable <= 1'b0;
      timer_read <= 1'b0;
      expected <= 1'b0;
    end else begin
      address <= ((element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE)) ? ~step : step;
      write_bit <= (element == UP_READ_ZERO) | (element == DOWN_READ_ZERO);
      ctx_chip_enable <= next_ctx_chip_enable;
      ctx_write_enable <= next_ctx_write_enable;
      ctx_read_valid <= running & (element != WRITE_ZERO) & (bank != 4'd8);
      ctx_read_bank <= bank[2:0];
      timer_chip_enable <= running & ((element == WRITE_ZERO) | (bank == 4'd0) | (read_write & (bank == 4'd1)));
      timer_write_enable <= running & ((element == WRITE_ZERO) | (read_write & (bank == 4'd1)));
      timer_read <= running & (element != WRITE_ZERO) & (bank == 4'd0);
      expected <= (element == UP_READ_ONE) | (element == DOWN_READ_ONE);
    end
  end

  // compare behind the read registers, two cycles after the read
  logic ctx_check_1;
  logic timer_check_1;
  logic expected_1;
  logic expected_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_check_1 <= 1'b0;
      ctx_check <= 1'b0;
      timer_check_1 <= 1'b0;
      timer_check <= 1'b0;
      expected_1 <= 1'b0;
      expected_2 <= 1'b0;
    end else begin
      ctx_check_1 <= ctx_read_valid;
      ctx_check <= ctx_check_1;
      timer_check_1 <= timer_read;
      timer_check <= timer_check_1;
      expected_1 <= expected;
      expected_2 <= expected_1;
    end
  end

  logic [7:0] mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch <= '0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        mismatch[group] <= ctx_check & (ctx_read_data[64*group+:64] != {64{expected_2}});
        mismatch[4+group] <= timer_check & (timer_read_data[64*group+:64] != {64{expected_2}});
      end
    end
  end

  // result
  logic [2:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 1'b0;
      drain <= '0;
    end else begin
      if (|mismatch) begin
        fail <= 1'b1;
      end
      if (sequence_done & (drain != 3'd5)) begin
        drain <= drain + 3'd1;
      end
    end
  end

  // done drives a port, so it falls with the early port reset
  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      done <= 1'b0;
    end else if (drain == 3'd5) begin
      done <= 1'b1;
    end
  end

endmodule
