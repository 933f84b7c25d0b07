// SEC-DED (128,120) check and correct
module tpe_ecc_check
  import tpe_core_pkg::*;
(
  input  logic [127:0] codeword,
  output logic [119:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [119:0] received;
  logic [7:0] syndrome;
  logic [119:0] flip;

  assign received = codeword[119:0];

  for (genvar bit_index = 0; bit_index < ECC_CHECK_W; bit_index++) begin : g_syndrome
    assign syndrome[bit_index] = codeword[120 + bit_index] ^ (^(received & ECC_ROWS[bit_index]));
  end

  // every odd syndrome names exactly one data or check bit
  for (genvar column = 0; column < ECC_DATA_W; column++) begin : g_flip
    assign flip[column] = (syndrome == ECC_COLUMNS[column]);
  end

  assign data = received ^ flip;
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != 8'd0) & ~(^syndrome);

endmodule
