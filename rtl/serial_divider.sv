// Restoring divider, two quotient bits a cycle
module serial_divider #(
    parameter int DIVISOR_BITS  = 22,
    parameter int QUOTIENT_BITS = 24
) (
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  start,
    input  logic [DIVISOR_BITS+QUOTIENT_BITS-1:0] dividend,
    input  logic [DIVISOR_BITS-1:0]               divisor,
    output logic                                  busy,
    output logic [QUOTIENT_BITS-1:0]              quotient
);

    // QUOTIENT_BITS must be even, as two bits are formed a cycle
    localparam int CYCLES = QUOTIENT_BITS / 2;
    localparam int COUNT_BITS = $clog2(CYCLES + 1);
    localparam int WIDE = DIVISOR_BITS + 3;

    logic [COUNT_BITS-1:0]   cycles_left;
    logic [DIVISOR_BITS-1:0] remainder;
    logic [DIVISOR_BITS-1:0] divisor_held;
    logic [DIVISOR_BITS+1:0] divisor_triple;

    // The caller keeps the dividend below divisor * 2^QUOTIENT_BITS, so the
    // top part starts below the divisor. Dividend bits leave the top of the
    // shift register as quotient bits enter at the bottom.
    logic [QUOTIENT_BITS-1:0] shifter;

    // Radix-4 step with three trial subtractions
    logic [WIDE-1:0]         partial;
    logic [WIDE-1:0]         less_one;
    logic [WIDE-1:0]         less_two;
    logic [WIDE-1:0]         less_three;
    logic [1:0]              digit;
    logic [DIVISOR_BITS-1:0] remainder_next;

    always_comb begin
        partial = WIDE'({remainder, shifter[QUOTIENT_BITS-1:QUOTIENT_BITS-2]});
        less_one = partial - WIDE'(divisor_held);
        less_two = partial - WIDE'({divisor_held, 1'b0});
        less_three = partial - WIDE'(divisor_triple);
        if (!less_three[WIDE-1]) begin
            digit = 2'd3;
            remainder_next = less_three[DIVISOR_BITS-1:0];
        end else if (!less_two[WIDE-1]) begin
            digit = 2'd2;
            remainder_next = less_two[DIVISOR_BITS-1:0];
        end else if (!less_one[WIDE-1]) begin
            digit = 2'd1;
            remainder_next = less_one[DIVISOR_BITS-1:0];
        end else begin
            digit = 2'd0;
            remainder_next = partial[DIVISOR_BITS-1:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles_left <= '0;
        end else if (start) begin
            cycles_left <= COUNT_BITS'(CYCLES);
        end else if (cycles_left != 0) begin
            cycles_left <= cycles_left - 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= dividend[DIVISOR_BITS+QUOTIENT_BITS-1:QUOTIENT_BITS];
            shifter <= dividend[QUOTIENT_BITS-1:0];
            divisor_held <= divisor;
            divisor_triple <= (DIVISOR_BITS+2)'(divisor) + (DIVISOR_BITS+2)'({divisor, 1'b0});
        end else if (cycles_left != 0) begin
            remainder <= remainder_next;
            shifter <= {shifter[QUOTIENT_BITS-3:0], digit};
        end
    end

    assign busy = cycles_left != 0;
    assign quotient = shifter;

endmodule
