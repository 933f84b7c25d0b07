// Pipeline payloads and the SEC-DED code of the core
package tpe_core_pkg;

  import tpe_pkg::*;

  // event as it travels from A to W
  typedef struct packed {
    logic [2:0] kind;
    logic [10:0] qp;
    logic [7:0] opcode;
    logic [23:0] psn;
    logic [15:0] length;
    logic ackreq;
    logic solicited;
    logic [7:0] credit;
    logic [23:0] msn;
    logic [15:0] tag;
  } event_t;

  // Doorbells carry npkts in length, timeouts carry their generation in credit.

  // context with the timer command that its run still owes
  typedef struct packed {
    logic timer_pending;
    logic timer_arm;
    ctx_t ctx;
  } work_t;

  // response descriptor from U to W
  localparam logic [1:0] COUNT_ZERO = 2'd0;
  localparam logic [1:0] COUNT_NPKTS = 2'd1;
  localparam logic [1:0] COUNT_OUTSTANDING = 2'd2;

  typedef struct packed {
    logic pb_push;
    logic [7:0] pb_type;
    logic [23:0] pb_psn;
    logic pb_psn_decrement;
    logic [1:0] pb_count;
    logic cq_push;
    logic [7:0] cq_type;
    logic [23:0] cq_psn;
    logic [7:0] cq_status;
    logic psn_error;
    logic dropped;
    logic retry_exceeded;
  } resp_t;

  // SEC-DED (128,120): every data column has odd weight of at least three,
  // taken in rising numeric order, and the check bits have weight one
  localparam int ECC_DATA_W = 120;
  localparam int ECC_CHECK_W = 8;

  function automatic logic [ECC_DATA_W-1:0][ECC_CHECK_W-1:0] ecc_columns();
    logic [ECC_DATA_W-1:0][ECC_CHECK_W-1:0] columns;
    int count;
    int weight;
    logic [7:0] value;
    columns = '0;
    count = 0;
    for (int candidate = 0; candidate < 256; candidate++) begin
      value = candidate[7:0];
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight = weight + int'(value[position]);
      end
      if (weight >= 3 && weight % 2 == 1 && count < ECC_DATA_W) begin
        columns[count] = value;
        count = count + 1;
      end
    end
    return columns;
  endfunction

  localparam logic [ECC_DATA_W-1:0][ECC_CHECK_W-1:0] ECC_COLUMNS = ecc_columns();

  // data bits that feed each check bit
  function automatic logic [ECC_CHECK_W-1:0][ECC_DATA_W-1:0] ecc_rows();
    logic [ECC_CHECK_W-1:0][ECC_DATA_W-1:0] rows;
    for (int check = 0; check < ECC_CHECK_W; check++) begin
      for (int column = 0; column < ECC_DATA_W; column++) begin
        rows[check][column] = ECC_COLUMNS[column][check];
      end
    end
    return rows;
  endfunction

  localparam logic [ECC_CHECK_W-1:0][ECC_DATA_W-1:0] ECC_ROWS = ecc_rows();

endpackage
