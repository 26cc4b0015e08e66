// Walks the frame strip by strip and row by row, and decides when each processed pixel issues.
// A row generator runs ahead of issue. It steps the projective values of each row's two end
// pixels, divides them exactly and pushes the row's source-row range, slot origin and clamp
// bounds into a two-row queue. The issue side loads the stepper from the queue and issues
// a pixel whenever the head row's source rows are resident in the ring and a sample credit is free.
module frame_sequencer #(
  parameter int STRIP_BLOCKS = 7
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              frame_start,
  input  logic [6:0]        cfg_width_blocks,
  input  logic [6:0]        cfg_height_blocks,
  input  logic [10:0]       cfg_src_height,
  input  logic [31:0]       cfg_h0,
  input  logic [31:0]       cfg_h1,
  input  logic [31:0]       cfg_h2,
  input  logic [31:0]       cfg_h3,
  input  logic [31:0]       cfg_h4,
  input  logic [31:0]       cfg_h5,
  input  logic [31:0]       cfg_h6,
  input  logic [31:0]       cfg_h7,
  input  logic [31:0]       cfg_h8,
  input  logic              credit_ok,
  input  logic [11:0]       ring_low,
  input  logic [11:0]       ring_end,
  input  logic              ring_restart_done,
  output logic              ring_restart,
  output logic [11:0]       ring_restart_row,
  output logic              keep_valid,
  output logic [11:0]       keep_row,
  output logic [2:0]        fill_valid,
  output logic [2:0][11:0]  fill_rhi,
  output logic [2:0][17:0]  fill_x0,
  output logic              step_restart,
  output logic              step_issue,
  output logic              step_first,
  output logic [31:0]       restart_x,
  output logic [31:0]       restart_y,
  output logic [31:0]       restart_w,
  output logic [24:0]       row_ylo,
  output logic [24:0]       row_yhi
);

  localparam int RETIRE_CYCLES = 17;

  typedef struct packed {
    logic [31:0] start_x;
    logic [31:0] start_y;
    logic [31:0] start_w;
    logic [24:0] ylo;
    logic [24:0] yhi;
    logic [11:0] rlo;
    logic [11:0] rhi;
    logic        empty;
    logic [17:0] x0;
    logic [3:0]  blocks;
    logic        strip_first;
  } row_info_t;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    DIVIDE,
    BOUNDS,
    RANGE,
    PUSH,
    STEP
  } generator_state_t;

  // Strip geometry

  generator_state_t generator_state;
  logic [6:0]  strip_base;
  logic [9:0]  generator_row;
  logic [6:0]  first_block;
  logic [6:0]  end_block;
  logic [3:0]  strip_blocks;
  logic [10:0] first_column;
  logic [10:0] column_span;
  logic        last_strip;
  logic [9:0]  last_row;

  assign first_block = (strip_base == 7'd0) ? 7'd0 : strip_base - 7'd1;
  assign end_block = (strip_base + 7'(STRIP_BLOCKS + 1) > cfg_width_blocks) ? cfg_width_blocks
                                                                            : strip_base + 7'(STRIP_BLOCKS + 1);
  assign strip_blocks = 4'(end_block - first_block);
  assign first_column = {first_block, 4'd0};
  assign column_span = {3'd0, strip_blocks, 4'd0} - 11'd1;
  assign last_strip = strip_base + 7'(STRIP_BLOCKS) >= cfg_width_blocks;
  assign last_row = 10'({cfg_height_blocks, 4'd0} - 11'd1);

  // Generator datapath, behind its own clock gate

  logic generator_enable;
  logic generator_clk;

  assign generator_enable = generator_state != IDLE || frame_start;

  clock_gate u_generator_gate (
    .clk       (clk),
    .enable    (generator_enable),
    .scan_en   (scan_en),
    .gated_clk (generator_clk)
  );

  logic [31:0] left_x;
  logic [31:0] left_y;
  logic [31:0] left_w;
  logic [31:0] right_y;
  logic [31:0] right_w;
  logic [31:0] product;
  logic [2:0]  phase;
  logic [3:0]  product_bit;
  logic [1:0]  division;
  logic        division_busy;
  logic [24:0] exact_left_x;
  logic [24:0] exact_left_y;
  logic [24:0] exact_right_y;
  logic        divider_done;
  logic [24:0] divider_quotient;

  // Strip setup products by shift-add, one multiplier bit a cycle
  // Each of the five products ends with one more add of its base value.
  logic [31:0] multiplicand;
  logic [10:0] multiplier;
  logic [31:0] product_base;
  logic        multiplier_bit;
  logic        product_final;

  always_comb begin
    case (phase)
      3'd0: begin
        multiplicand = cfg_h0;
        multiplier = first_column;
        product_base = cfg_h2;
      end
      3'd1: begin
        multiplicand = cfg_h3;
        multiplier = first_column;
        product_base = cfg_h5;
      end
      3'd2: begin
        multiplicand = cfg_h6;
        multiplier = first_column;
        product_base = cfg_h8;
      end
      3'd3: begin
        multiplicand = cfg_h3;
        multiplier = column_span;
        product_base = left_y;
      end
      default: begin
        multiplicand = cfg_h6;
        multiplier = column_span;
        product_base = left_w;
      end
    endcase
  end

  assign multiplier_bit = !product_final && multiplier[4'd10 - product_bit[3:0]];
  assign product_final = product_bit == 4'd11;

  // Row step of the five end values, one add a cycle
  logic [31:0] step_value;
  logic [31:0] step_increment;

  always_comb begin
    case (phase)
      3'd0: begin
        step_value = left_x;
        step_increment = cfg_h1;
      end
      3'd1: begin
        step_value = left_y;
        step_increment = cfg_h4;
      end
      3'd2: begin
        step_value = left_w;
        step_increment = cfg_h7;
      end
      3'd3: begin
        step_value = right_y;
        step_increment = cfg_h4;
      end
      default: begin
        step_value = right_w;
        step_increment = cfg_h7;
      end
    endcase
  end

  // One shared adder
  logic [31:0] adder_a;
  logic [31:0] adder_b;
  logic [31:0] adder_sum;

  always_comb begin
    if (generator_state == SETUP) begin
      adder_a = product_final ? product : {product[30:0], 1'b0};
      adder_b = product_final ? product_base : (multiplier_bit ? multiplicand : 32'd0);
    end else begin
      adder_a = step_value;
      adder_b = step_increment;
    end
  end

  assign adder_sum = adder_a + adder_b;

  // Exact division of one end value
  logic [31:0] divide_numerator;
  logic [31:0] divide_w;
  logic [30:0] divide_denominator;
  logic        divide_start;

  always_comb begin
    case (division)
      2'd0: begin
        divide_numerator = left_x;
        divide_w = left_w;
      end
      2'd1: begin
        divide_numerator = left_y;
        divide_w = left_w;
      end
      default: begin
        divide_numerator = right_y;
        divide_w = right_w;
      end
    endcase
  end

  // w' below 2^29, negative values included, is clamped to 2^29.
  assign divide_denominator = (divide_w[31] || divide_w[30:29] == 2'b00) ? 31'h2000_0000 : divide_w[30:0];
  assign divide_start = generator_state == DIVIDE && !division_busy;

  row_divider u_row_divider (
    .clk         (generator_clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .done        (divider_done),
    .quotient    (divider_quotient)
  );

  // Row range
  logic signed [24:0] ylo;
  logic signed [24:0] yhi;
  logic signed [17:0] x0;
  logic signed [17:0] range_low;
  logic signed [17:0] range_high;
  logic signed [17:0] range_high_clamped;
  logic               range_empty;
  logic [11:0]        rlo;
  logic [11:0]        rhi;

  assign range_low = (ylo < 0) ? 18'sd0 : 18'(ylo >>> 8);
  assign range_high = 18'(yhi >>> 8) + 18'sd1;
  assign range_high_clamped = (range_high > $signed({7'd0, cfg_src_height}) - 18'sd1)
                            ? $signed({7'd0, cfg_src_height}) - 18'sd1 : range_high;

  logic row_push;
  logic queue_full;

  always_ff @(posedge generator_clk) begin
    case (generator_state)
      SETUP: begin
        if (product_final) begin
          product <= 32'd0;
          case (phase)
            3'd0: left_x <= adder_sum;
            3'd1: left_y <= adder_sum;
            3'd2: left_w <= adder_sum;
            3'd3: right_y <= adder_sum;
            default: right_w <= adder_sum;
          endcase
        end else begin
          product <= adder_sum;
        end
      end
      DIVIDE: begin
        if (divider_done) begin
          case (division)
            2'd0: exact_left_x <= divider_quotient;
            2'd1: exact_left_y <= divider_quotient;
            default: exact_right_y <= divider_quotient;
          endcase
        end
      end
      BOUNDS: begin
        ylo <= ($signed(exact_left_y) < $signed(exact_right_y)) ? exact_left_y : exact_right_y;
        yhi <= ($signed(exact_left_y) < $signed(exact_right_y)) ? exact_right_y : exact_left_y;
        x0 <= (18'($signed(exact_left_x) >>> 8) - 18'sd4) & ~18'sd3;
      end
      RANGE: begin
        // A range beyond the ring's 18 rows is outside the specified geometry. It is cut
        // to 18 rows so that the frame still completes.
        range_empty <= range_low > range_high_clamped;
        rlo <= 12'(range_low);
        rhi <= (range_high_clamped > range_low + 18'sd17) ? 12'(range_low + 18'sd17)
                                                          : 12'(range_high_clamped);
      end
      STEP: begin
        case (phase)
          3'd0: left_x <= adder_sum;
          3'd1: left_y <= adder_sum;
          3'd2: left_w <= adder_sum;
          3'd3: right_y <= adder_sum;
          default: right_w <= adder_sum;
        endcase
      end
      default: begin
        product <= 32'd0;
      end
    endcase
  end

  // Generator control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_state <= IDLE;
      strip_base <= 7'd0;
      generator_row <= 10'd0;
      phase <= 3'd0;
      product_bit <= 4'd0;
      division <= 2'd0;
      division_busy <= 1'b0;
    end else begin
      case (generator_state)
        IDLE: begin
          if (frame_start) begin
            generator_state <= SETUP;
            strip_base <= 7'd0;
            generator_row <= 10'd0;
            phase <= 3'd0;
            product_bit <= 4'd0;
          end
        end
        SETUP: begin
          if (product_final) begin
            product_bit <= 4'd0;
            if (phase == 3'd4) begin
              phase <= 3'd0;
              generator_state <= DIVIDE;
              division <= 2'd0;
            end else begin
              phase <= phase + 3'd1;
            end
          end else begin
            product_bit <= product_bit + 4'd1;
          end
        end
        DIVIDE: begin
          if (!division_busy) begin
            division_busy <= 1'b1;
          end else if (divider_done) begin
            division_busy <= 1'b0;
            if (division == 2'd2)
              generator_state <= BOUNDS;
            else
              division <= division + 2'd1;
          end
        end
        BOUNDS: begin
          generator_state <= RANGE;
        end
        RANGE: begin
          generator_state <= PUSH;
        end
        PUSH: begin
          if (!queue_full) begin
            if (generator_row == last_row) begin
              generator_row <= 10'd0;
              if (last_strip) begin
                generator_state <= IDLE;
              end else begin
                generator_state <= SETUP;
                strip_base <= strip_base + 7'(STRIP_BLOCKS);
                phase <= 3'd0;
                product_bit <= 4'd0;
              end
            end else begin
              generator_state <= STEP;
              generator_row <= generator_row + 10'd1;
              phase <= 3'd0;
            end
          end
        end
        STEP: begin
          if (phase == 3'd4) begin
            phase <= 3'd0;
            generator_state <= DIVIDE;
            division <= 2'd0;
          end else begin
            phase <= phase + 3'd1;
          end
        end
        default: begin
          generator_state <= IDLE;
        end
      endcase
    end
  end

  assign row_push = generator_state == PUSH && !queue_full;

  // Row queue, entry 0 is the row being issued

  row_info_t   queue [2];
  logic [1:0]  queue_valid;
  logic        queue_shift;
  logic        queue_enable;
  logic        queue_clk;
  row_info_t   pushed_row;
  logic        push_second;

  assign queue_full = queue_valid[1] && !queue_shift;
  assign queue_enable = row_push || queue_shift;

  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_enable),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  assign pushed_row.start_x = left_x;
  assign pushed_row.start_y = left_y;
  assign pushed_row.start_w = left_w;
  assign pushed_row.ylo = ylo;
  assign pushed_row.yhi = yhi;
  assign pushed_row.rlo = rlo;
  assign pushed_row.rhi = rhi;
  assign pushed_row.empty = range_empty;
  assign pushed_row.x0 = x0;
  assign pushed_row.blocks = strip_blocks;
  assign pushed_row.strip_first = generator_row == 10'd0;

  // New entry goes to the first free place after the shift
  assign push_second = queue_shift ? queue_valid[1] : queue_valid[0];

  always_ff @(posedge queue_clk) begin
    if (row_push && !push_second)
      queue[0] <= pushed_row;
    else if (queue_shift)
      queue[0] <= queue[1];
    if (row_push && push_second)
      queue[1] <= pushed_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      case ({row_push, queue_shift})
        2'b10: queue_valid <= {queue_valid[0], 1'b1};
        2'b01: queue_valid <= {1'b0, queue_valid[1]};
        2'b11: queue_valid <= queue_valid;
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  // Issue

  row_info_t  head;
  logic       head_valid;
  logic [7:0] pixel_count;
  logic       last_pixel;
  logic       stepper_loaded;
  logic       head_restarted;
  logic       head_started;
  logic       need_restart;
  logic       resident;

  assign head = queue[0];
  assign head_valid = queue_valid[0];
  assign head_started = pixel_count != 8'd0;
  assign last_pixel = pixel_count == {head.blocks, 4'd0} - 8'd1;

  // The ring is refilled at every strip start, and after a row whose range lies below rows
  // already retired, which only a warp that folds back can cause.
  assign need_restart = head_valid && !head_started
                     && ((head.strip_first && !head_restarted) || (!head.empty && head.rlo < ring_low));

  assign resident = head.empty || (head.rlo >= ring_low && head.rhi < ring_end);

  assign step_issue = head_valid && stepper_loaded && !need_restart && resident && credit_ok;
  assign step_first = step_issue && !head_started;
  assign queue_shift = step_issue && last_pixel;
  assign step_restart = head_valid && (!stepper_loaded || (queue_shift && queue_valid[1]));

  assign restart_x = stepper_loaded ? queue[1].start_x : head.start_x;
  assign restart_y = stepper_loaded ? queue[1].start_y : head.start_y;
  assign restart_w = stepper_loaded ? queue[1].start_w : head.start_w;
  assign row_ylo = head.ylo;
  assign row_yhi = head.yhi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= 8'd0;
      stepper_loaded <= 1'b0;
      head_restarted <= 1'b0;
    end else begin
      if (queue_shift) begin
        pixel_count <= 8'd0;
        stepper_loaded <= queue_valid[1];
        head_restarted <= 1'b0;
      end else begin
        if (step_issue)
          pixel_count <= pixel_count + 8'd1;
        if (step_restart)
          stepper_loaded <= 1'b1;
        if (ring_restart_done)
          head_restarted <= 1'b1;
      end
    end
  end

  // Retirement
  // A row's source rows stay in the ring until RETIRE_CYCLES after its last pixel issued.
  // That covers the seven divider stages, the divider output and the eight cycles of margin
  // the ring needs before a slot is refilled.

  logic [RETIRE_CYCLES-1:0] retire_delay;
  logic [3:0][11:0]         retire_rlo;
  logic [3:0]               retire_live;
  logic [1:0]               retire_write;
  logic [1:0]               retire_read;
  logic                     retire_pop;

  assign retire_pop = retire_delay[RETIRE_CYCLES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_delay <= '0;
      retire_live <= 4'd0;
      retire_write <= 2'd0;
      retire_read <= 2'd0;
    end else begin
      retire_delay <= {retire_delay[RETIRE_CYCLES-2:0], queue_shift};
      if (queue_shift) begin
        retire_write <= retire_write + 2'd1;
        retire_live[retire_write] <= !head.empty;
      end
      if (retire_pop) begin
        retire_read <= retire_read + 2'd1;
        retire_live[retire_read] <= 1'b0;
      end
    end
  end

  // An empty row keeps a place in the FIFO with its live bit clear
  logic [3:0] retire_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      retire_used <= 4'd0;
    else begin
      if (queue_shift)
        retire_used[retire_write] <= 1'b1;
      if (retire_pop)
        retire_used[retire_read] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_shift)
      retire_rlo[retire_write] <= head.rlo;
  end

  // Ring control

  // Candidate rows carry a found flag in bit 12
  function automatic logic [12:0] lower(input logic [12:0] first, input logic [12:0] second);
    if (!second[12])
      return first;
    if (!first[12])
      return second;
    return (second[11:0] < first[11:0]) ? second : first;
  endfunction

  // The generator's finished row waiting to be pushed is the third row of lookahead
  row_info_t   lookahead [3];
  logic [2:0]  lookahead_valid;
  logic [2:0]  same_strip;
  logic [12:0] first_row;
  logic [12:0] retire_min;
  logic [12:0] keep_min;

  assign lookahead[0] = queue[0];
  assign lookahead[1] = queue[1];
  assign lookahead[2] = pushed_row;
  assign lookahead_valid = {generator_state == PUSH, queue_valid};

  assign same_strip[0] = lookahead_valid[0];
  assign same_strip[1] = lookahead_valid[1] && !lookahead[1].strip_first;
  assign same_strip[2] = same_strip[1] && lookahead_valid[2] && !lookahead[2].strip_first;

  // The head's strip is not the ring's until the restart is done
  always_comb begin
    first_row = 13'd0;
    for (int entry = 2; entry >= 0; entry--)
      if (same_strip[entry] && !lookahead[entry].empty)
        first_row = {1'b1, lookahead[entry].rlo};
    if (need_restart && head.strip_first)
      first_row = 13'd0;
  end

  assign retire_min = lower(lower({retire_live[0], retire_rlo[0]}, {retire_live[1], retire_rlo[1]}),
                            lower({retire_live[2], retire_rlo[2]}, {retire_live[3], retire_rlo[3]}));
  assign keep_min = lower(retire_min, first_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_valid <= 1'b0;
      keep_row <= 12'd0;
    end else begin
      keep_valid <= keep_min[12];
      keep_row <= keep_min[11:0];
    end
  end

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      fill_valid[entry] = same_strip[entry] && !lookahead[entry].empty && !need_restart;
      fill_rhi[entry] = lookahead[entry].rhi;
      fill_x0[entry] = lookahead[entry].x0;
    end
  end

  assign ring_restart = need_restart && retire_used == 4'd0;
  assign ring_restart_row = head.empty ? 12'd0 : head.rlo;

  // Checks

  assert property (@(posedge clk) disable iff (!rst_n) !queue_shift || !retire_used[retire_write])
    else $error("retire FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !step_issue || (head_valid && stepper_loaded))
    else $error("pixel issued without a loaded row");

endmodule
