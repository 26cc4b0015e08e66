// Divides x' and y' by w' for every issued pixel, giving the source position with 8 fraction bits.
// A seeded reciprocal of the normalized w' is refined by one Newton-Raphson step, and x' and y'
// are multiplied by it, over eight stages that never stall. The last stage clamps y into the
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
  logic [8:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[7:1], issue};
  end

  assign divided_valid = valid[8];

  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (issue || valid[7:1] != 7'd0),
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

  // Stage 5, x' and y' by each byte of r1, four partial products each
  // Axis 0 is x and axis 1 is y. Only bits 23:8 of the lowest product can reach the result.
  logic [1:0][31:0] s4_coord;
  logic [1:0][23:0] upper_high;
  logic [1:0][23:0] upper_low;
  logic [1:0][23:0] lower_high;
  logic [1:0][23:0] lower_low;

  assign s4_coord = {s4_y, s4_x};

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      upper_high[axis] = 24'($signed(s4_coord[axis][31:16]) * $signed({1'b0, s4_reciprocal[15:8]}));
      upper_low[axis] = 24'($signed(s4_coord[axis][31:16]) * $signed({1'b0, s4_reciprocal[7:0]}));
      lower_high[axis] = 24'(s4_coord[axis][15:0]) * 24'(s4_reciprocal[15:8]);
      lower_low[axis] = 24'(s4_coord[axis][15:0]) * 24'(s4_reciprocal[7:0]);
    end
  end

  logic [1:0][23:0] s5_upper_high;
  logic [1:0][23:0] s5_upper_low;
  logic [1:0][23:0] s5_lower_high;
  logic [1:0][15:0] s5_lower_low;
  logic             s5_e;
  logic             s5_toggle;

  always_ff @(posedge pipe_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      s5_upper_high[axis] <= upper_high[axis];
      s5_upper_low[axis] <= upper_low[axis];
      s5_lower_high[axis] <= lower_high[axis];
      s5_lower_low[axis] <= lower_low[axis][23:8];
    end
    s5_e <= s4_e;
    s5_toggle <= s4_toggle;
  end

  // Stage 6, products of the upper half (signed) and lower half by r1
  // The lower product keeps only its bits 31:16, which is all the sum needs.
  logic [1:0][31:0] s6_high;
  logic [1:0][15:0] s6_low;
  logic             s6_e;
  logic             s6_toggle;

  always_ff @(posedge pipe_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      s6_high[axis] <= {s5_upper_high[axis], 8'd0} + {{8{s5_upper_low[axis][23]}}, s5_upper_low[axis]};
      s6_low[axis] <= 16'((25'(s5_lower_high[axis]) + 25'(s5_lower_low[axis])) >> 8);
    end
    s6_e <= s5_e;
    s6_toggle <= s5_toggle;
  end

  // Stage 7, sum and shift by 24 - e
  // The 48-bit product is {s6_high + s6_low, lower bits}, and bits 47:23 come from the sum alone.
  logic [1:0][31:0]   product_upper;
  logic [1:0][24:0]   shifted;
  logic signed [24:0] s7_x;
  logic signed [24:0] s7_y;
  logic               s7_toggle;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      product_upper[axis] = s6_high[axis] + {16'd0, s6_low[axis]};
      shifted[axis] = s6_e ? product_upper[axis][31:7] : {product_upper[axis][31], product_upper[axis][31:8]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    s7_x <= shifted[0];
    s7_y <= shifted[1];
    s7_toggle <= s6_toggle;
  end

  // Stage 8, y clamp and tap-row slots
  logic signed [24:0] y_low;
  logic signed [24:0] y_high;
  logic signed [24:0] y_clamped;
  logic [9:0]         odd_pair;
  logic [9:0]         even_pair;
  logic [3:0]         odd_slot;
  logic [3:0]         even_slot;

  assign y_low = bound_low[s7_toggle];
  assign y_high = bound_high[s7_toggle];
  assign y_clamped = (s7_y < y_low) ? y_low : ((s7_y > y_high) ? y_high : s7_y);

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
    divided_x <= s7_x;
    divided_y <= y_clamped;
    slot_odd <= odd_slot;
    slot_even <= even_slot;
  end

endmodule
