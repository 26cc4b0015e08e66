// Divides x' and y' by w' for every issued pixel, giving the source position with 8 fraction bits.
// A seeded reciprocal of the normalized w' is refined by one Newton-Raphson step, and x' and y'
// are multiplied by it, over seven stages that never stall. The last stage clamps y into the
// row's bounds and also registers the ring slots of the coordinate's two tap rows.
module warp_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic        issue_first,
  input  logic [24:0] row_ylo,
  input  logic [24:0] row_yhi,
  input  logic [31:0] coord_x,
  input  logic [31:0] coord_y,
  input  logic [31:0] coord_w,
  output logic        divided_valid,
  output logic [24:0] divided_x,
  output logic [24:0] divided_y,
  output logic [3:0]  slot_even,
  output logic [3:0]  slot_odd
);

  function automatic logic [63:0][15:0] seed_table();
    for (int index = 0; index < 64; index++)
      seed_table[index] = 16'((1 << 23) / (2 * index + 129));
  endfunction

  localparam logic [63:0][15:0] SEED = seed_table();

  // Stage valids
  logic [7:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[6:1], issue};
  end

  assign divided_valid = valid[7];

  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (issue || valid[1] || valid[2] || valid[3] || valid[4] || valid[5] || valid[6]),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // Row bounds, two sets
  // A row's pixels have left the pipe before the row after next starts, because every row
  // has at least 16 pixels.
  logic               row_toggle;
  logic               pixel_toggle;
  logic signed [24:0] bound_low [2];
  logic signed [24:0] bound_high [2];

  assign pixel_toggle = issue_first ? !row_toggle : row_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_toggle <= 1'b0;
    else if (issue)
      row_toggle <= pixel_toggle;
  end

  always_ff @(posedge pipe_clk) begin
    if (issue_first) begin
      bound_low[pixel_toggle] <= row_ylo;
      bound_high[pixel_toggle] <= row_yhi;
    end
  end

  // Stage 1, clamp and normalize w, seed
  logic [31:0] w_clamped;
  logic [30:0] w_normal;

  assign w_clamped = (coord_w[31] || coord_w[30:29] == 2'b00) ? 32'h2000_0000 : coord_w;
  assign w_normal = w_clamped[30] ? w_clamped[30:0] : {w_clamped[29:0], 1'b0};

  logic [30:0] s1_m;
  logic        s1_e;
  logic [15:0] s1_seed;
  logic [31:0] s1_x;
  logic [31:0] s1_y;
  logic        s1_toggle;

  always_ff @(posedge pipe_clk) begin
    s1_m <= w_normal;
    s1_e <= !w_clamped[30];
    s1_seed <= SEED[w_normal[29:24]];
    s1_x <= coord_x;
    s1_y <= coord_y;
    s1_toggle <= pixel_toggle;
  end

  // Stage 2, m * seed in two halves
  logic [30:0] s2_high;
  logic [31:0] s2_low;
  logic [15:0] s2_seed;
  logic        s2_e;
  logic [31:0] s2_x;
  logic [31:0] s2_y;
  logic        s2_toggle;

  always_ff @(posedge pipe_clk) begin
    s2_high <= s1_m[30:16] * s1_seed;
    s2_low <= s1_m[15:0] * s1_seed;
    s2_seed <= s1_seed;
    s2_e <= s1_e;
    s2_x <= s1_x;
    s2_y <= s1_y;
    s2_toggle <= s1_toggle;
  end

  // Stage 3, t = (m * seed) >> 30
  // t lies between 65027 and 66043, so 2^17 - t is kept as 2^16 plus a small delta.
  logic [31:0]        s2_sum;
  logic signed [10:0] s3_delta;
  logic [15:0]        s3_seed;
  logic               s3_e;
  logic [31:0]        s3_x;
  logic [31:0]        s3_y;
  logic               s3_toggle;

  assign s2_sum = {1'b0, s2_high} + {16'd0, s2_low[31:16]};

  always_ff @(posedge pipe_clk) begin
    s3_delta <= 11'(18'h1_0000 - s2_sum[31:14]);
    s3_seed <= s2_seed;
    s3_e <= s2_e;
    s3_x <= s2_x;
    s3_y <= s2_y;
    s3_toggle <= s2_toggle;
  end

  // Stage 4, r1 = (seed * (2^17 - t)) >> 16 = seed + ((seed * delta) >> 16), at most 65532
  logic signed [27:0] s3_product;
  logic [15:0]        s4_reciprocal;
  logic               s4_e;
  logic [31:0]        s4_x;
  logic [31:0]        s4_y;
  logic               s4_toggle;

  assign s3_product = $signed({12'd0, s3_seed}) * s3_delta;

  always_ff @(posedge pipe_clk) begin
    s4_reciprocal <= s3_seed + 16'(s3_product >>> 16);
    s4_e <= s3_e;
    s4_x <= s3_x;
    s4_y <= s3_y;
    s4_toggle <= s3_toggle;
  end

  // Stage 5, partial products of x' and y' by r1
  logic signed [31:0] s5_x_high;
  logic [31:0]        s5_x_low;
  logic signed [31:0] s5_y_high;
  logic [31:0]        s5_y_low;
  logic               s5_e;
  logic               s5_toggle;

  always_ff @(posedge pipe_clk) begin
    s5_x_high <= 32'($signed(s4_x[31:16]) * $signed({1'b0, s4_reciprocal}));
    s5_x_low <= s4_x[15:0] * s4_reciprocal;
    s5_y_high <= 32'($signed(s4_y[31:16]) * $signed({1'b0, s4_reciprocal}));
    s5_y_low <= s4_y[15:0] * s4_reciprocal;
    s5_e <= s4_e;
    s5_toggle <= s4_toggle;
  end

  // Stage 6, sum and shift by 24 - e
  logic [31:0] x_upper;
  logic [31:0] y_upper;
  logic [47:0] x_product;
  logic [47:0] y_product;
  logic signed [24:0] s6_x;
  logic signed [24:0] s6_y;
  logic               s6_toggle;

  assign x_upper = s5_x_high + {16'd0, s5_x_low[31:16]};
  assign y_upper = s5_y_high + {16'd0, s5_y_low[31:16]};
  assign x_product = {x_upper, s5_x_low[15:0]};
  assign y_product = {y_upper, s5_y_low[15:0]};

  always_ff @(posedge pipe_clk) begin
    s6_x <= s5_e ? x_product[47:23] : {x_product[47], x_product[47:24]};
    s6_y <= s5_e ? y_product[47:23] : {y_product[47], y_product[47:24]};
    s6_toggle <= s5_toggle;
  end

  // Stage 7, y clamp and tap-row slots
  logic signed [24:0] y_low;
  logic signed [24:0] y_high;
  logic signed [24:0] y_clamped;
  logic [9:0]         odd_pair;
  logic [9:0]         even_pair;
  logic [3:0]         odd_slot;
  logic [3:0]         even_slot;

  assign y_low = bound_low[s6_toggle];
  assign y_high = bound_high[s6_toggle];
  assign y_clamped = (s6_y < y_low) ? y_low : ((s6_y > y_high) ? y_high : s6_y);

  // With y odd the even tap row is y + 1, in the next pair. At y = -1 the increment wraps
  // the pair index to 0, which is row 0's pair.
  assign odd_pair = y_clamped[18:9];
  assign even_pair = y_clamped[18:9] + 10'(y_clamped[8]);

  ring_slot u_odd_slot (
    .row_pair (odd_pair),
    .slot     (odd_slot)
  );

  ring_slot u_even_slot (
    .row_pair (even_pair),
    .slot     (even_slot)
  );

  always_ff @(posedge pipe_clk) begin
    divided_x <= s6_x;
    divided_y <= y_clamped;
    slot_odd <= odd_slot;
    slot_even <= even_slot;
  end

endmodule
