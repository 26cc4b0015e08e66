// Ring slot of a source row pair, (row >> 1) mod 9
module ring_slot (
  input  logic [9:0] row_pair,
  output logic [3:0] slot
);

  function automatic logic [127:0][3:0] remainder_table();
    for (int value = 0; value < 128; value++)
      remainder_table[value] = 4'(value % 9);
  endfunction

  localparam logic [127:0][3:0] REMAINDER = remainder_table();

  // 64 is 1 mod 9, so the upper four bits fold onto the lower six
  logic [6:0] folded;

  assign folded = 7'(row_pair[9:6]) + 7'(row_pair[5:0]);
  assign slot = REMAINDER[folded];

endmodule
