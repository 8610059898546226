module nhc_return_lane
  import nhc_pkg::*;
(
  input  logic                  flag,
  input  logic [WORD_WIDTH-1:0] word,
  input  logic                  valid_in,
  input  logic [WORD_WIDTH-1:0] data_in,
  output logic                  valid_out,
  output logic [WORD_WIDTH-1:0] data_out
);

  assign valid_out = valid_in | flag;
  assign data_out = data_in | (word & {WORD_WIDTH{flag}});

endmodule
