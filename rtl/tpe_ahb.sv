// AHB-Lite slave for queue pair setup, commands and counter read-back.
// Software stages a context and an INJECT word, then writes COMMAND, which
// tpe_cfg_cdc carries to the core. While a command is busy the staged words
// are held, so writes to them get the two-cycle ERROR response, as does a
// COMMAND write while busy or while the core is not ready.
module tpe_ahb (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // staged command, held while busy
  output logic cmd_start,
  output logic [3:0] cmd_opcode,
  output logic [10:0] cmd_qp,
  output logic [3:0] cmd_index,
  output logic [223:0] cmd_data,
  output logic [17:0] cmd_inject,
  input  logic busy,
  input  logic core_ready,
  // RESULT0 to RESULT6 read straight from result, which tpe_cfg_cdc holds
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic done,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [223:0] result
);

  localparam logic [31:0] ID_VALUE = 32'h5450_4501;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h002;
  localparam logic [9:0] WORD_INJECT = 10'h003;
  localparam logic [9:0] WORD_STAGE0 = 10'h004;
  localparam logic [9:0] WORD_RESULT0 = 10'h010;

  logic transfer;
  logic [9:0] word;
  logic write_supported;
  logic status_busy;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = ahb_haddr[11:2];
  assign write_supported = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  // address decode
  logic hit_command;
  logic hit_inject;
  logic [6:0] hit_stage;
  logic refused;

  always_comb begin
    hit_command = word == WORD_COMMAND;
    hit_inject = word == WORD_INJECT;
    for (int i = 0; i < 7; i++) begin
      hit_stage[i] = word == WORD_STAGE0 + 10'(i);
    end
  end

  assign refused = ahb_hwrite & ((hit_command & (status_busy | ~core_ready)) | ((hit_inject | (|hit_stage)) & status_busy));

  // data phase state
  logic write_command;
  logic write_inject;
  logic [6:0] write_stage;
  logic error_first;
  logic error_second;
  logic accept_write;

  assign accept_write = transfer & ahb_hwrite & write_supported & ~refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_command <= 1'b0;
      write_inject <= 1'b0;
      write_stage <= '0;
      error_first <= 1'b0;
    end else begin
      write_command <= accept_write & hit_command;
      write_inject <= accept_write & hit_inject;
      write_stage <= {7{accept_write}} & hit_stage;
      error_first <= transfer & refused;
    end
  end

  // No reset here: an ERROR whose first cycle meets the start of reset
  // still gets its second cycle.
  always_ff @(posedge clk) begin
    error_second <= error_first;
  end

  assign cmd_start = write_command;
  assign status_busy = busy | write_command;

  // COMMAND and INJECT
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_opcode <= '0;
      cmd_qp <= '0;
      cmd_index <= '0;
    end else if (write_command) begin
      cmd_opcode <= ahb_hwdata[3:0];
      cmd_qp <= ahb_hwdata[26:16];
      cmd_index <= ahb_hwdata[31:28];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_inject <= '0;
    end else if (write_inject) begin
      cmd_inject <= {ahb_hwdata[24:16], ahb_hwdata[8:0]};
    end
  end

  // staging registers
  for (genvar i = 0; i < 7; i++) begin : g_stage
    logic gated_clk;
    logic [31:0] stage;

    tpe_clock_gate u_gate (
      .clk(clk),
      .enable(write_stage[i] | rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        stage <= '0;
      end else begin
        stage <= ahb_hwdata;
      end
    end

    assign cmd_data[32*i+:32] = stage;
  end

  // read mux
  // A read right behind a write to the same register must see the new
  // value, so the mux takes the registers' next state from the write data.
  logic [31:0] command_next;
  logic [31:0] inject_next;
  logic [6:0][31:0] stage_next;
  logic [31:0] read_value;

  always_comb begin
    command_next = {cmd_index, 1'b0, cmd_qp, 12'b0, cmd_opcode};
    if (write_command) begin
      command_next = ahb_hwdata & 32'hF7FF_000F;
    end

    inject_next = {7'b0, cmd_inject[17:9], 7'b0, cmd_inject[8:0]};
    if (write_inject) begin
      inject_next = ahb_hwdata & 32'h01FF_01FF;
    end

    for (int i = 0; i < 7; i++) begin
      stage_next[i] = write_stage[i] ? ahb_hwdata : cmd_data[32*i+:32];
    end
  end

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value = {30'b0, status_busy, core_ready};
      WORD_COMMAND: read_value = command_next;
      WORD_INJECT: read_value = inject_next;
      default: begin
        for (int i = 0; i < 7; i++) begin
          if (word == WORD_STAGE0 + 10'(i)) begin
            read_value = stage_next[i];
          end
          if (word == WORD_RESULT0 + 10'(i)) begin
            read_value = result[32*i+:32];
          end
        end
      end
    endcase
  end

  // read data
  logic read_clk;
  logic [31:0] read_data;

  tpe_clock_gate u_gate_read (
    .clk(clk),
    .enable((transfer & ~ahb_hwrite) | rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

  // in-reset responder
  // The responder sees the same synchronized fabric reset (rst) as a plain
  // input and carries no reset of its own. Outside its own data phase each
  // side shows OKAY with hreadyout high, so an AND and an OR merge them. A
  // plain mux on rst would cut an ERROR that straddles either reset edge.
  logic reset_hreadyout;
  logic reset_hresp;

  tpe_ahb_reset_responder u_reset_responder (
    .clk(clk),
    .in_reset(rst),
    .transfer(transfer),
    .hreadyout(reset_hreadyout),
    .hresp(reset_hresp)
  );

  assign ahb_hreadyout = ~error_first & reset_hreadyout;
  assign ahb_hresp = error_first | error_second | reset_hresp;
  assign ahb_hrdata = read_data;

endmodule
