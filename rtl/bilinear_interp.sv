// Reads the four bilinear taps of each divided coordinate from the ring and interpolates them.
// The four taps always fall in four different banks (row parity and column parity), so one
// read of each bank serves a coordinate every cycle. The window runs for seven cycles after the
// divided coordinate without stalling, and ends in the sample FIFO. Credits count free FIFO
// entries less the samples in flight, so a pixel issues only when its sample has room.
module bilinear_interp #(
  parameter int SAMPLE_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [10:0]       cfg_src_width,
  input  logic [10:0]       cfg_src_height,
  input  logic [13:0]       cfg_border,
  input  logic              divided_valid,
  input  logic [24:0]       divided_x,
  input  logic [24:0]       divided_y,
  input  logic [3:0]        slot_even,
  input  logic [3:0]        slot_odd,
  input  logic [17:0][15:0] slot_x0,
  input  logic [17:0][11:0] slot_row,
  input  logic [11:0]       ring_low,
  input  logic [11:0]       ring_end,
  output logic [3:0]        bank_read_en,
  output logic [3:0][8:0]   bank_read_addr,
  input  logic [3:0][31:0]  bank_read_data,
  input  logic              issue,
  output logic              credit_ok,
  output logic              sample_valid,
  input  logic              sample_ready,
  output logic [13:0]       sample_data
);

  localparam int POINTER_BITS = $clog2(SAMPLE_DEPTH);
  localparam int COUNT_BITS = $clog2(SAMPLE_DEPTH + 1);

  // Stage valids
  logic [6:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[5:1], divided_valid};
  end

  logic window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (divided_valid || valid != 6'd0),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // Cycle 1, slots, bank word addresses and fractions

  logic signed [16:0] x_integer;
  logic signed [16:0] y_integer;
  logic [7:0]         x_fraction;
  logic [7:0]         y_fraction;

  assign x_integer = divided_x[24:8];
  assign y_integer = divided_y[24:8];
  assign x_fraction = divided_x[7:0];
  assign y_fraction = divided_y[7:0];

  // Taps inside the source frame, for x and x + 1, y and y + 1
  logic signed [17:0] width;
  logic signed [17:0] height;
  logic               x_inside;
  logic               x_next_inside;
  logic               y_inside;
  logic               y_next_inside;
  logic [1:0]         row_inside;
  logic [1:0]         column_inside;

  assign width = $signed({7'd0, cfg_src_width});
  assign height = $signed({7'd0, cfg_src_height});
  assign x_inside = x_integer >= 0 && 18'(x_integer) < width;
  assign x_next_inside = x_integer >= -1 && 18'(x_integer) + 18'sd1 < width;
  assign y_inside = y_integer >= 0 && 18'(y_integer) < height;
  assign y_next_inside = y_integer >= -1 && 18'(y_integer) + 18'sd1 < height;

  // Even row or column at index 0
  assign row_inside = y_integer[0] ? {y_inside, y_next_inside} : {y_next_inside, y_inside};
  assign column_inside = x_integer[0] ? {x_inside, x_next_inside} : {x_next_inside, x_inside};

  // Word and half of each bank
  // With c = xi - x0 each column-parity bank reads its tap at c or c + 1, in word c >> 2,
  // except that c + 1 falls in the next word when c is 3 mod 4.
  logic [1:0][3:0] row_slot;
  logic [1:0][5:0] row_x0;
  logic [1:0][7:0] offset;
  logic [3:0][8:0] read_addr;
  logic [3:0]      read_half;
  logic [3:0]      read_en;

  assign row_slot[0] = slot_even;
  assign row_slot[1] = slot_odd;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      row_x0[parity] = slot_x0[parity * 9 + int'(row_slot[parity])][5:0];
      offset[parity] = x_integer[7:0] - {row_x0[parity], 2'b00};
      read_addr[2 * parity] = 9'(row_slot[parity]) * 9'd56
                            + 9'(offset[parity][7:2] + 6'(offset[parity][1] & offset[parity][0]));
      read_addr[2 * parity + 1] = 9'(row_slot[parity]) * 9'd56 + 9'(offset[parity][7:2]);
      read_half[2 * parity] = offset[parity][1] ^ offset[parity][0];
      read_half[2 * parity + 1] = offset[parity][1];
      read_en[2 * parity] = divided_valid && row_inside[parity] && column_inside[0];
      read_en[2 * parity + 1] = divided_valid && row_inside[parity] && column_inside[1];
    end
  end

  logic [3:0] s1_half;
  logic [3:0] s1_inside;
  logic       s1_x_odd;
  logic       s1_y_odd;
  logic [7:0] s1_fx;
  logic [7:0] s1_fy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_read_en <= 4'd0;
    else
      bank_read_en <= read_en;
  end

  always_ff @(posedge window_clk) begin
    bank_read_addr <= read_addr;
    s1_half <= read_half;
    s1_inside <= {row_inside[1] && column_inside[1], row_inside[1] && column_inside[0],
                  row_inside[0] && column_inside[1], row_inside[0] && column_inside[0]};
    s1_x_odd <= x_integer[0];
    s1_y_odd <= y_integer[0];
    s1_fx <= x_fraction;
    s1_fy <= y_fraction;
  end

  // Cycle 2, bank clock edge

  logic [3:0] s2_half;
  logic [3:0] s2_inside;
  logic       s2_x_odd;
  logic       s2_y_odd;
  logic [7:0] s2_fx;
  logic [7:0] s2_fy;

  always_ff @(posedge window_clk) begin
    s2_half <= s1_half;
    s2_inside <= s1_inside;
    s2_x_odd <= s1_x_odd;
    s2_y_odd <= s1_y_odd;
    s2_fx <= s1_fx;
    s2_fy <= s1_fy;
  end

  // Cycle 3, bank data straight into registers

  logic [3:0][27:0] s3_word;
  logic [3:0]       s3_half;
  logic [3:0]       s3_inside;
  logic             s3_x_odd;
  logic             s3_y_odd;
  logic [7:0]       s3_fx;
  logic [7:0]       s3_fy;

  always_ff @(posedge window_clk) begin
    for (int bank = 0; bank < 4; bank++)
      s3_word[bank] <= {bank_read_data[bank][29:16], bank_read_data[bank][13:0]};
    s3_half <= s2_half;
    s3_inside <= s2_inside;
    s3_x_odd <= s2_x_odd;
    s3_y_odd <= s2_y_odd;
    s3_fx <= s2_fx;
    s3_fy <= s2_fy;
  end

  // Cycle 4, pixel select and border

  logic [3:0][13:0] bank_pixel;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!s3_inside[bank])
        bank_pixel[bank] = cfg_border;
      else if (s3_half[bank])
        bank_pixel[bank] = s3_word[bank][27:14];
      else
        bank_pixel[bank] = s3_word[bank][13:0];
    end
  end

  // bank = 2 * row parity + column parity
  logic signed [14:0] p00;
  logic signed [14:0] p10;
  logic signed [14:0] p01;
  logic signed [14:0] p11;

  assign p00 = $signed({1'b0, bank_pixel[{s3_y_odd, s3_x_odd}]});
  assign p10 = $signed({1'b0, bank_pixel[{s3_y_odd, !s3_x_odd}]});
  assign p01 = $signed({1'b0, bank_pixel[{!s3_y_odd, s3_x_odd}]});
  assign p11 = $signed({1'b0, bank_pixel[{!s3_y_odd, !s3_x_odd}]});

  logic [13:0]        s4_p00;
  logic signed [14:0] s4_top_step;
  logic signed [14:0] s4_left_step;
  logic signed [15:0] s4_cross_step;
  logic [7:0]         s4_fx;
  logic [7:0]         s4_fy;

  always_ff @(posedge window_clk) begin
    s4_p00 <= p00[13:0];
    s4_top_step <= p10 - p00;
    s4_left_step <= p01 - p00;
    s4_cross_step <= (p11 - p01) - (p10 - p00);
    s4_fx <= s3_fx;
    s4_fy <= s3_fy;
  end

  // Cycle 5, horizontal
  // p00 * (256 - fx) + p10 * fx is formed as 256 * p00 + (p10 - p00) * fx, with one product.
  // The bottom row is kept as its difference from the top row, built from the tap differences,
  // so that no subtraction stands in front of the vertical product.
  logic [21:0]        s5_top;
  logic signed [22:0] s5_vertical_step;
  logic [7:0]         s5_fy;

  always_ff @(posedge window_clk) begin
    s5_top <= 22'($signed({1'b0, s4_p00, 8'd0}) + s4_top_step * $signed({1'b0, s4_fx}));
    s5_vertical_step <= 23'($signed({s4_left_step, 8'd0}) + s4_cross_step * $signed({1'b0, s4_fx}));
    s5_fy <= s4_fy;
  end

  // Cycle 6, vertical product
  logic [21:0]        s6_top;
  logic signed [30:0] s6_product;

  always_ff @(posedge window_clk) begin
    s6_top <= s5_top;
    s6_product <= 31'(s5_vertical_step * $signed({1'b0, s5_fy}));
  end

  // Cycle 7, rounding into the sample FIFO
  logic signed [31:0] rounded;
  logic [13:0]        sample;

  assign rounded = $signed({2'b00, s6_top, 8'd0}) + 32'(s6_product) + 32'sd32768;
  assign sample = rounded[29:16];

  logic [SAMPLE_DEPTH-1:0][13:0] fifo_data;
  logic [POINTER_BITS-1:0]       write_pointer;
  logic [POINTER_BITS-1:0]       read_pointer;
  logic [COUNT_BITS-1:0]         fifo_count;
  logic [COUNT_BITS-1:0]         credits;
  logic                          fifo_write;
  logic                          fifo_read;

  assign fifo_write = valid[6];
  assign fifo_read = sample_valid && sample_ready;

  always_ff @(posedge window_clk) begin
    for (int entry = 0; entry < SAMPLE_DEPTH; entry++)
      if (fifo_write && write_pointer == POINTER_BITS'(entry))
        fifo_data[entry] <= sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      credits <= COUNT_BITS'(SAMPLE_DEPTH);
    end else begin
      if (fifo_write)
        write_pointer <= (write_pointer == POINTER_BITS'(SAMPLE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (fifo_read)
        read_pointer <= (read_pointer == POINTER_BITS'(SAMPLE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      fifo_count <= fifo_count + COUNT_BITS'(fifo_write) - COUNT_BITS'(fifo_read);
      credits <= credits - COUNT_BITS'(issue) + COUNT_BITS'(fifo_read);
    end
  end

  assign sample_valid = fifo_count != '0;
  assign sample_data = fifo_data[read_pointer];
  assign credit_ok = credits != '0;

  // Checks

  assert property (@(posedge clk) disable iff (!rst_n) !fifo_write || fifo_read || fifo_count != COUNT_BITS'(SAMPLE_DEPTH))
    else $error("sample FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !issue || credits != '0)
    else $error("pixel issued without a credit");

  // Every tap read from a bank lies in a slot holding that source row for this strip,
  // within the slot's 224 pixels.
  logic [3:0][11:0]  tap_row;
  logic [3:0][16:0]  tap_column;
  logic [3:0][4:0]   tap_slot;
  logic [3:0]        tap_row_held;
  logic [3:0]        tap_in_slot;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      tap_row[bank] = 12'(y_integer + 17'((bank >> 1) != int'(y_integer[0])));
      tap_column[bank] = 17'(x_integer + 17'((bank & 1) != int'(x_integer[0])));
      tap_slot[bank] = 5'((bank >> 1) * 9) + 5'(row_slot[bank >> 1]);
      tap_row_held[bank] = slot_row[tap_slot[bank]] == tap_row[bank]
                        && tap_row[bank] >= ring_low && tap_row[bank] < ring_end;
      tap_in_slot[bank] = $signed(tap_column[bank]) - $signed({slot_x0[tap_slot[bank]], 2'b00}) >= 0
                       && $signed(tap_column[bank]) - $signed({slot_x0[tap_slot[bank]], 2'b00}) < 224;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : tap_check
    assert property (@(posedge clk) disable iff (!rst_n) !read_en[bank] || tap_row_held[bank])
      else $error("bank %0d read of a row the ring does not hold", bank);
    assert property (@(posedge clk) disable iff (!rst_n) !read_en[bank] || tap_in_slot[bank])
      else $error("bank %0d read outside its slot's 224 pixels", bank);
  end

endmodule
