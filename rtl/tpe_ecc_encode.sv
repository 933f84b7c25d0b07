// SEC-DED (128,120) encoder
module tpe_ecc_encode
  import tpe_core_pkg::*;
(
  input  logic [119:0] data,
  output logic [127:0] codeword
);

  logic [7:0] check;

  for (genvar bit_index = 0; bit_index < ECC_CHECK_W; bit_index++) begin : g_check
    assign check[bit_index] = ^(data & ECC_ROWS[bit_index]);
  end

  assign codeword = {check, data};

endmodule
