// Context memory: eight banks of two 256x128 macros, bank = QP[2:0] and
// row = QP[10:3]. Stage R drives the read address, stage D selects the bank
// (a 2:1 mux per bank pair, then a 4:1 mux) or the write-buffer entry into the
// read register, and stage W encodes the new context into the write register.
// Writes reach a bank from the write register or from a draining buffer
// entry, and initialization and memory BIST use the same macro ports.
module tpe_ctx_bank (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // initialization
  input  logic init_active,
  input  logic [7:0] init_row,

  // memory BIST through the collars
  input  logic bist_select,
  input  logic [7:0] bist_address,
  input  logic bist_write_bit,
  input  logic [7:0] bist_chip_enable,
  input  logic [7:0] bist_write_enable,
  input  logic bist_read_valid,
  input  logic [2:0] bist_read_bank,
  output logic [255:0] bist_read_data,

  // stage R
  input  logic r_valid,
  input  logic r_hit,
  input  logic [10:0] r_qp,

  // stage D: the matched write-buffer entry
  input  logic [255:0] wb_select_data,

  // read register, used by stage C
  output logic [255:0] read_data,

  // stage W
  input  logic w_load,
  input  logic w_keep,
  input  logic [10:0] w_qp,
  input  tpe_pkg::ctx_t w_ctx,

  // one-shot error injection
  input  logic inject_arm,
  input  logic [10:0] inject_qp,
  input  logic [17:0] inject_bits,

  // write register
  output logic wr_valid,
  output logic [10:0] wr_qp,
  output logic [255:0] wr_data,

  // write-buffer decisions for this cycle, the bank ones from flops
  input  logic [7:0] direct_bank,
  input  logic [7:0] drain_bank,
  input  logic [7:0] drain_row,
  input  logic [255:0] drain_data
);

  logic read_enable;
  logic [7:0][255:0] bank_data;

  assign read_enable = r_valid & ~r_hit;

  // banks
  // A direct write to the bank that R reads parks instead, so the read
  // overrides direct_bank here. The write data can follow direct_bank alone,
  // because the macro ignores it on a read.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic read_here;
    logic chip_enable;
    logic write_enable;
    logic [7:0] address;
    logic [255:0] write_data;

    assign read_here = read_enable & (r_qp[2:0] == 3'(bank));

    assign chip_enable = init_active | read_here | direct_bank[bank] | drain_bank[bank];
    assign write_enable = init_active | (direct_bank[bank] & ~read_here) | drain_bank[bank];

    always_comb begin
      if (init_active) begin
        address = init_row;
      end else if (read_here) begin
        address = r_qp[10:3];
      end else if (direct_bank[bank]) begin
        address = wr_qp[10:3];
      end else begin
        address = drain_row;
      end
    end

    // The drain bus is zero when nothing drains, which is also the
    // initialization pattern, so the write data needs no third input.
    assign write_data = direct_bank[bank] ? wr_data : drain_data;

    tpe_sram_256x128 u_sram_lo (
      .clk(clk),
      .bist_select(bist_select),
      .chip_enable(chip_enable),
      .write_enable(write_enable),
      .address(address),
      .write_data(write_data[127:0]),
      .bist_chip_enable(bist_chip_enable[bank]),
      .bist_write_enable(bist_write_enable[bank]),
      .bist_address(bist_address),
      .bist_write_data({128{bist_write_bit}}),
      .read_data(bank_data[bank][127:0])
    );

    tpe_sram_256x128 u_sram_hi (
      .clk(clk),
      .bist_select(bist_select),
      .chip_enable(chip_enable),
      .write_enable(write_enable),
      .address(address),
      .write_data(write_data[255:128]),
      .bist_chip_enable(bist_chip_enable[bank]),
      .bist_write_enable(bist_write_enable[bank]),
      .bist_address(bist_address),
      .bist_write_data({128{bist_write_bit}}),
      .read_data(bank_data[bank][255:128])
    );
  end

  // stage D selects, registered in R
  logic [3:0] pair_odd;
  logic [3:0] pair_select;
  logic select_buffer;
  logic load_read;

  always_ff @(posedge clk) begin
    if (bist_select) begin
      pair_odd <= {4{bist_read_bank[0]}};
      pair_select <= 4'b0001 << bist_read_bank[2:1];
      select_buffer <= 1'b0;
      load_read <= bist_read_valid;
    end else begin
      pair_odd <= {4{r_qp[0]}};
      pair_select <= 4'b0001 << r_qp[2:1];
      select_buffer <= r_hit;
      load_read <= r_valid;
    end
  end

  // bank select: local pair mux, then the pair
  // The pair mux is kept as its own gates so that placement can put it at its
  // column's channel mouth. Left to synthesis, it merges into the final select
  // and pulls read data across the neighbouring columns.
  (* keep *)
  logic [3:0][255:0] pair_data;
  logic [255:0] bank_select_data;
  logic [255:0] read_next;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_data[pair] = pair_odd[pair] ? bank_data[2 * pair + 1] : bank_data[2 * pair];
  end

  always_comb begin
    bank_select_data = '0;
    for (int pair = 0; pair < 4; pair++) begin
      bank_select_data = bank_select_data | (pair_select[pair] ? pair_data[pair] : 256'd0);
    end
  end

  assign read_next = select_buffer ? wb_select_data : bank_select_data;

  // read register
  logic read_clk;

  tpe_clock_gate u_read_gate (
    .clk(clk),
    .enable(load_read),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_next;
  end

  assign bist_read_data = read_data;

  // error injection
  logic flip_armed;
  logic [10:0] flip_qp;
  logic [17:0] flip_bits;
  logic flip_here;
  logic [255:0] flip_mask;

  assign flip_here = flip_armed & (flip_qp == w_qp);

  always_comb begin
    flip_mask = '0;
    if (flip_bits[8]) begin
      flip_mask[flip_bits[7:0]] = 1'b1;
    end
    if (flip_bits[17]) begin
      flip_mask[flip_bits[16:9]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_armed <= 1'b0;
    end else if (inject_arm) begin
      flip_armed <= 1'b1;
    end else if (w_keep & flip_here) begin
      flip_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      flip_qp <= inject_qp;
      flip_bits <= inject_bits;
    end
  end

  // stage W: encode both codewords
  logic [127:0] code_lo;
  logic [127:0] code_hi;

  tpe_ecc_encode u_encode_lo (
    .data(w_ctx[119:0]),
    .codeword(code_lo)
  );

  tpe_ecc_encode u_encode_hi (
    .data({16'd0, w_ctx[223:120]}),
    .codeword(code_hi)
  );

  // write register
  logic write_clk;

  tpe_clock_gate u_write_gate (
    .clk(clk),
    .enable(w_load),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_qp <= w_qp;
    wr_data <= {code_hi, code_lo} ^ (flip_here ? flip_mask : 256'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= w_keep;
    end
  end

endmodule
