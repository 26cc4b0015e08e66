// Exact divider for the row ranges, quotient = floor(numerator * 2^22 / denominator).
// The magnitude is divided by restoring division, two quotient bits a cycle for 13 cycles,
// and the sign goes on at the end so that a negative quotient rounds down. The denominator
// is a clamped w', between 2^29 and 2^31 - 1, so the quotient fits 25 bits.
module row_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] numerator,
  input  logic [30:0] denominator,
  output logic        done,
  output logic [24:0] quotient
);

  logic        busy;
  logic        finishing;
  logic [3:0]  steps_left;
  logic        negative;
  logic [30:0] divisor;
  logic [30:0] remainder;
  logic [25:0] dividend_bits;
  logic [25:0] quotient_bits;

  // Sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      steps_left <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= finishing;
      finishing <= busy && steps_left == 4'd0;
      if (start && !busy) begin
        busy <= 1'b1;
        steps_left <= 4'd12;
      end else if (busy) begin
        busy <= steps_left != 4'd0;
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  // Two restoring steps a cycle
  logic [31:0] shifted_first;
  logic [31:0] shifted_second;
  logic [32:0] trial_first;
  logic [32:0] trial_second;
  logic        bit_first;
  logic        bit_second;
  logic [30:0] partial_first;
  logic [30:0] partial_second;

  assign shifted_first = {remainder, dividend_bits[25]};
  assign trial_first = {1'b0, shifted_first} - {2'b00, divisor};
  assign bit_first = !trial_first[32];
  assign partial_first = bit_first ? trial_first[30:0] : shifted_first[30:0];

  assign shifted_second = {partial_first, dividend_bits[24]};
  assign trial_second = {1'b0, shifted_second} - {2'b00, divisor};
  assign bit_second = !trial_second[32];
  assign partial_second = bit_second ? trial_second[30:0] : shifted_second[30:0];

  // Datapath
  logic [31:0] magnitude;

  assign magnitude = numerator[31] ? -numerator : numerator;

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      negative <= numerator[31];
      divisor <= denominator;
      remainder <= 31'(magnitude[31:4]);
      dividend_bits <= {magnitude[3:0], 22'd0};
      quotient_bits <= 26'd0;
    end else if (busy) begin
      remainder <= partial_second;
      dividend_bits <= {dividend_bits[23:0], 2'b00};
      quotient_bits <= {quotient_bits[23:0], bit_first, bit_second};
    end
    // The floor of a negative quotient is -(q + 1) when the remainder is not zero.
    if (finishing)
      quotient <= negative ? 25'(~quotient_bits + 26'(remainder == 31'd0)) : 25'(quotient_bits);
  end

endmodule
