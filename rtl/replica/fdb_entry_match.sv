// Residual compare and parity check of one entry word
module fdb_entry_match (
  input  logic [63:0] word,
  input  logic [51:0] residual,
  output logic        hit,
  output logic        parity_error
);

  import fdb_pkg::*;

  assign hit = word[EN_VALID] & (word[RESIDUAL_W-1:0] == residual);
  assign parity_error = ^word;

endmodule
