// Refines the raw block weights of a strip's block row with a guided filter,
// damps them against last frame's weights and hands the row to blend. The
// statistics memory holds block rows r - 1 and r, two words a block. Pass 1
// walks the processed blocks with a three-column window and stores the
// coefficients a and b, and pass 2 averages them over the same window for the
// filtered blocks and damps the result by read-modify-write of the weight
// memory. One multiplier and one divider serve every step.
module guided_filter #(
    parameter int STRIP_BLOCKS = 7
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        frame_start,
    input  logic [6:0]  cfg_width_blocks,
    input  logic [6:0]  cfg_height_blocks,
    input  logic [4:0]  cfg_damp,
    input  logic [7:0]  cfg_eps,
    input  logic        weights_valid,
    input  logic        stats_valid,
    input  logic        stats_slot,
    input  logic [3:0]  stats_column,
    input  logic [7:0]  stats_guide,
    input  logic [5:0]  stats_weight,
    input  logic        stats_row_done,
    output logic        row_coefficients_done,
    output logic        weight_row_valid,
    output logic [6*(STRIP_BLOCKS+2)-1:0] weight_row,
    input  logic        weight_row_take,
    output logic        frame_weights_done
);

    localparam int PROC_BLOCKS = STRIP_BLOCKS + 2;

    typedef enum logic [4:0] {
        IDLE,
        STRIP,
        WAIT_ROW,
        COLUMN_READ,
        COLUMN_WAIT,
        COLUMN_READ_ABOVE,
        COLUMN_WAIT_ABOVE,
        COLUMN_TAKE_ABOVE,
        COLUMN_PRODUCTS,
        COLUMN_SHIFT,
        COEFFICIENT_SUMS,
        COEFFICIENT_PRODUCTS,
        COEFFICIENT_CHECK,
        COEFFICIENT_DIVIDE_A,
        COEFFICIENT_OFFSET,
        COEFFICIENT_DIVIDE_B,
        COEFFICIENT_WRITE,
        HANDOFF_WAIT,
        HALO_READ,
        HALO_WAIT,
        HALO_TAKE,
        FILTER_SUMS,
        FILTER_DIVIDE_A,
        FILTER_DIVIDE_B,
        FILTER_PRODUCT,
        FILTER_DAMP,
        FILTER_STORE,
        ROW_END
    } state_t;

    typedef enum logic [3:0] {
        TO_NONE,
        TO_SQUARE_SET,
        TO_SQUARE_ADD,
        TO_CROSS_SET,
        TO_CROSS_ADD,
        TO_NUMERATOR_SET,
        TO_NUMERATOR_SUB,
        TO_DENOMINATOR_SET,
        TO_DENOMINATOR_SUB,
        TO_DENOMINATOR_ADD,
        TO_OFFSET,
        TO_LEVEL,
        TO_DAMPED
    } product_target_t;

    state_t     state;
    logic [2:0] step;
    logic       second_pass;
    logic       rows_ready;

    // Strip and row position
    logic [6:0] strip_first;
    logic [3:0] block_count;
    logic       left_halo;
    logic       right_halo;
    logic [5:0] block_row;
    logic       slot;
    logic [3:0] width_tens;
    logic [3:0] width_units;
    logic [8:0] row_word;
    logic [3:0] row_field;
    logic [8:0] weight_word;
    logic [3:0] weight_field;
    logic [3:0] column;
    logic [3:0] block;

    logic [6:0] strip_first_processed;
    logic [7:0] strip_end_processed;
    logic [6:0] strip_first_tens;
    logic       block_owned;
    logic       block_last;

    always_comb begin
        strip_first_processed = (strip_first == 7'd0) ? 7'd0 : strip_first - 7'd1;
        strip_end_processed = 8'(strip_first) + 8'(STRIP_BLOCKS + 1);
        if (strip_end_processed > 8'(cfg_width_blocks)) begin
            strip_end_processed = 8'(cfg_width_blocks);
        end
        // x*205 >> 11 equals x/10 for x below 1029
        strip_first_tens = 7'((18'(strip_first_processed) * 18'd205) >> 11);
        block_last = block == block_count - 4'd1;
        block_owned = !(block == 4'd0 && left_halo) && !(block_last && right_halo);
    end

    // Statistics memory port. A write from block_stats takes the port at
    // once and a filter access waits a cycle.
    logic        stats_ram_enable;
    logic        stats_ram_write;
    logic [8:0]  stats_ram_address;
    logic [63:0] stats_ram_write_data;
    logic [63:0] stats_ram_read_data;
    logic        filter_read;
    logic        filter_write;
    logic [8:0]  filter_address;
    logic [63:0] filter_write_data;
    logic        granted;

    assign granted = !stats_valid;
    assign stats_ram_enable = stats_valid || filter_read || filter_write;
    assign stats_ram_write = stats_valid || filter_write;
    assign stats_ram_address = stats_valid ? {3'b000, stats_slot, stats_column, 1'b0} : filter_address;
    assign stats_ram_write_data = stats_valid ? {50'd0, stats_guide, stats_weight} : filter_write_data;

    sram_1p_512x64 u_stats_ram (
        .clk        (clk),
        .enable     (stats_ram_enable),
        .write_en   (stats_ram_write),
        .addr       (stats_ram_address),
        .write_data (stats_ram_write_data),
        .read_data  (stats_ram_read_data)
    );

    // Weight memory
    logic        weight_read;
    logic        weight_write;
    logic [63:0] weight_write_data;
    logic [63:0] weight_read_data;

    sram_1p_512x64 u_weight_ram (
        .clk        (clk),
        .enable     (weight_read || weight_write),
        .write_en   (weight_write),
        .addr       (weight_word),
        .write_data (weight_write_data),
        .read_data  (weight_read_data)
    );

    // Datapath clock
    logic datapath_clk;
    logic working;

    assign working = state != IDLE && state != WAIT_ROW && state != HANDOFF_WAIT;

    clock_gate u_datapath_gate (
        .clk       (clk),
        .enable    (working),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    // Memory read captures
    logic        weight_capture;
    logic [42:0] stats_word;
    logic [63:0] weight_word_data;

    always_ff @(posedge datapath_clk) begin
        if (state == COLUMN_WAIT || state == COLUMN_WAIT_ABOVE) begin
            stats_word <= stats_ram_read_data[42:0];
        end
        if (weight_capture) begin
            weight_word_data <= weight_read_data;
        end
    end

    // Incoming column from row r and the row above
    logic [7:0]         guide_row;
    logic [5:0]         raw_row;
    logic signed [12:0] coefficient_a_row;
    logic signed [21:0] coefficient_b_row;
    logic [7:0]         guide_above;
    logic [5:0]         raw_above;
    logic signed [12:0] coefficient_a_above;
    logic signed [21:0] coefficient_b_above;

    always_ff @(posedge datapath_clk) begin
        if (state == COLUMN_READ_ABOVE) begin
            if (second_pass) begin
                guide_row <= stats_word[42:35];
                coefficient_a_row <= stats_word[34:22];
                coefficient_b_row <= stats_word[21:0];
            end else begin
                guide_row <= stats_word[13:6];
                raw_row <= stats_word[5:0];
            end
            guide_above <= '0;
            raw_above <= '0;
            coefficient_a_above <= '0;
            coefficient_b_above <= '0;
        end
        if (state == COLUMN_TAKE_ABOVE) begin
            if (second_pass) begin
                coefficient_a_above <= stats_word[34:22];
                coefficient_b_above <= stats_word[21:0];
            end else begin
                guide_above <= stats_word[13:6];
                raw_above <= stats_word[5:0];
            end
        end
    end

    // Shared multiplier. A product lands in its target register three cycles
    // after issue, so the issuing state only waits before it reads the target.
    logic signed [13:0] factor_left;
    logic [19:0]        factor_right;
    product_target_t    issue_target;
    logic signed [13:0] operand_left;
    logic [19:0]        operand_right;
    product_target_t    operand_target;
    logic signed [24:0] part_low;
    logic signed [24:0] part_high;
    product_target_t    part_target;
    logic signed [34:0] product;

    always_ff @(posedge datapath_clk) begin
        operand_left <= factor_left;
        operand_right <= factor_right;
        part_low <= operand_left * $signed({1'b0, operand_right[9:0]});
        part_high <= operand_left * $signed({1'b0, operand_right[19:10]});
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_target <= TO_NONE;
            part_target <= TO_NONE;
        end else begin
            operand_target <= issue_target;
            part_target <= operand_target;
        end
    end

    assign product = 35'(part_low) + (35'(part_high) <<< 10);

    // Three-column window, left to right
    logic [2:0]         window_valid;
    logic [2:0][8:0]    window_g;
    logic [2:0][6:0]    window_p;
    logic [2:0][16:0]   window_gg;
    logic [2:0][14:0]   window_gp;
    logic [2:1][7:0]    window_guide;
    logic [2:0][13:0]   window_a;
    logic [2:0][22:0]   window_b;
    logic [16:0]        incoming_gg;
    logic [14:0]        incoming_gp;

    // Window sums
    logic [2:0]         window_columns;
    logic [2:0]         window_count;
    logic [5:0]         window_count_squared;
    logic [10:0]        sum_g;
    logic [8:0]         sum_p;
    logic [18:0]        sum_gg;
    logic [16:0]        sum_gp;
    logic signed [15:0] sum_a;
    logic signed [24:0] sum_b;
    logic [7:0]         guide;

    // Coefficient and weight arithmetic
    logic signed [23:0] numerator;
    logic signed [23:0] denominator;
    logic signed [12:0] coefficient_a;
    logic signed [21:0] coefficient_b;
    logic signed [24:0] offset;
    logic signed [12:0] mean_a;
    logic signed [21:0] mean_b;
    logic signed [23:0] level;
    logic [5:0]         filtered;
    logic [5:0]         previous;
    logic [5:0]         last_weight;
    logic signed [6:0]  weight_change;
    logic [5:0]         damped;
    logic [4:0]         damp;
    logic [5:0]         new_weight;

    assign damp = (cfg_damp > 5'd16) ? 5'd16 : cfg_damp;
    assign new_weight = weights_valid ? damped : filtered;

    always_comb begin
        previous = '0;
        weight_write_data = weight_word_data;
        for (int field = 0; field < 10; field++) begin
            if (weight_field == 4'(field)) begin
                previous = weight_word_data[6*field +: 6];
                weight_write_data[6*field +: 6] = new_weight;
            end
        end
    end

    // Divider
    logic        divide_start;
    logic [45:0] divide_dividend;
    logic [21:0] divide_divisor;
    logic        divider_busy;
    logic [23:0] quotient;
    logic        negative;

    serial_divider #(
        .DIVISOR_BITS  (22),
        .QUOTIENT_BITS (24)
    ) u_divider (
        .clk      (datapath_clk),
        .rst_n    (rst_n),
        .start    (divide_start),
        .dividend (divide_dividend),
        .divisor  (divide_divisor),
        .busy     (divider_busy),
        .quotient (quotient)
    );

    // Quotients are formed on magnitudes and given the dividend's sign
    // afterwards, which truncates toward zero.
    function automatic logic [23:0] magnitude(input logic signed [24:0] value);
        return value[24] ? 24'(-value) : 24'(value);
    endfunction

    // Blocks in the window
    assign window_columns = 3'd1 + 3'(window_valid[0]) + 3'(window_valid[2]);
    assign window_count = (block_row == 6'd0) ? window_columns : {window_columns[1:0], 1'b0};

    // Step control
    always_comb begin
        filter_read = 1'b0;
        filter_write = 1'b0;
        filter_address = {3'b000, slot, column, second_pass};
        filter_write_data = {21'd0, guide, coefficient_a, coefficient_b};
        weight_read = 1'b0;
        weight_write = 1'b0;
        issue_target = TO_NONE;
        factor_left = '0;
        factor_right = '0;
        divide_start = 1'b0;
        divide_dividend = '0;
        divide_divisor = 22'(window_count);

        case (state)
            COLUMN_READ: begin
                filter_read = column < block_count;
            end
            COLUMN_READ_ABOVE: begin
                filter_read = block_row != 6'd0;
                filter_address = {3'b000, !slot, column, second_pass};
            end
            COLUMN_PRODUCTS: begin
                case (step)
                    3'd0: begin
                        factor_left = 14'(guide_row);
                        factor_right = 20'(guide_row);
                        issue_target = TO_SQUARE_SET;
                    end
                    3'd1: begin
                        factor_left = 14'(raw_row);
                        factor_right = 20'(guide_row);
                        issue_target = TO_CROSS_SET;
                    end
                    3'd2: begin
                        factor_left = 14'(guide_above);
                        factor_right = 20'(guide_above);
                        issue_target = TO_SQUARE_ADD;
                    end
                    3'd3: begin
                        factor_left = 14'(raw_above);
                        factor_right = 20'(guide_above);
                        issue_target = TO_CROSS_ADD;
                    end
                    default: ;
                endcase
            end
            COEFFICIENT_PRODUCTS: begin
                case (step)
                    3'd0: begin
                        factor_left = 14'(window_count);
                        factor_right = 20'(sum_gp);
                        issue_target = TO_NUMERATOR_SET;
                    end
                    3'd1: begin
                        factor_left = 14'(sum_p);
                        factor_right = 20'(sum_g);
                        issue_target = TO_NUMERATOR_SUB;
                    end
                    3'd2: begin
                        factor_left = 14'(window_count);
                        factor_right = 20'(sum_gg);
                        issue_target = TO_DENOMINATOR_SET;
                    end
                    3'd3: begin
                        factor_left = 14'(sum_g);
                        factor_right = 20'(sum_g);
                        issue_target = TO_DENOMINATOR_SUB;
                    end
                    3'd4: begin
                        factor_left = 14'(window_count_squared);
                        factor_right = 20'(cfg_eps);
                        issue_target = TO_DENOMINATOR_ADD;
                    end
                    default: ;
                endcase
            end
            COEFFICIENT_CHECK: begin
                divide_dividend = 46'(magnitude(25'(numerator))) << 8;
                divide_divisor = denominator[21:0];
                divide_start = denominator != 24'sd0
                            && 26'(magnitude(25'(numerator))) < {denominator[21:0], 4'd0};
            end
            COEFFICIENT_OFFSET: begin
                if (step == 3'd0) begin
                    factor_left = 14'(coefficient_a);
                    factor_right = 20'(sum_g);
                    issue_target = TO_OFFSET;
                end
                divide_dividend = 46'(magnitude(offset));
                divide_start = step == 3'd3;
            end
            FILTER_SUMS: begin
                weight_read = 1'b1;
            end
            FILTER_DIVIDE_A: begin
                divide_dividend = 46'(magnitude(25'(sum_a)));
                divide_start = step == 3'd0;
            end
            FILTER_DIVIDE_B: begin
                divide_dividend = 46'(magnitude(sum_b));
                divide_start = step == 3'd0;
            end
            FILTER_PRODUCT: begin
                if (step == 3'd0) begin
                    factor_left = 14'(mean_a);
                    factor_right = 20'(guide);
                    issue_target = TO_LEVEL;
                end
            end
            FILTER_DAMP: begin
                if (step == 3'd2) begin
                    factor_left = 14'(weight_change);
                    factor_right = 20'(damp);
                    issue_target = TO_DAMPED;
                end
            end
            FILTER_STORE: begin
                weight_write = block_owned;
            end
            HALO_READ: begin
                weight_read = 1'b1;
            end
            COEFFICIENT_WRITE: begin
                filter_write = 1'b1;
                filter_address = {3'b000, slot, block, 1'b1};
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_capture <= 1'b0;
        end else begin
            weight_capture <= weight_read;
        end
    end

    // Datapath registers
    always_ff @(posedge datapath_clk) begin
        case (part_target)
            TO_SQUARE_SET: incoming_gg <= 17'(product);
            TO_SQUARE_ADD: incoming_gg <= incoming_gg + 17'(product);
            TO_CROSS_SET: incoming_gp <= 15'(product);
            TO_CROSS_ADD: incoming_gp <= incoming_gp + 15'(product);
            TO_NUMERATOR_SET: numerator <= 24'(product);
            TO_NUMERATOR_SUB: numerator <= numerator - 24'(product);
            TO_DENOMINATOR_SET: denominator <= 24'(product);
            TO_DENOMINATOR_SUB: denominator <= denominator - 24'(product);
            TO_DENOMINATOR_ADD: denominator <= denominator + 24'(product);
            TO_OFFSET: offset <= 25'($signed({1'b0, sum_p, 8'd0})) - 25'(product);
            TO_LEVEL: level <= 24'(product) + 24'(mean_b) + 24'sd128;
            TO_DAMPED: damped <= 6'($signed({6'd0, last_weight}) + ((12'(product) + 12'sd8) >>> 4));
            default: ;
        endcase

        if (state == COLUMN_SHIFT) begin
            window_g <= {9'(guide_row) + 9'(guide_above), window_g[2:1]};
            window_p <= {7'(raw_row) + 7'(raw_above), window_p[2:1]};
            window_gg <= {incoming_gg, window_gg[2:1]};
            window_gp <= {incoming_gp, window_gp[2:1]};
            window_guide <= {guide_row, window_guide[2]};
            window_a <= {14'(coefficient_a_row) + 14'(coefficient_a_above), window_a[2:1]};
            window_b <= {23'(coefficient_b_row) + 23'(coefficient_b_above), window_b[2:1]};
        end

        if (state == COEFFICIENT_SUMS || state == FILTER_SUMS) begin
            guide <= window_guide[1];
            window_count_squared <= 6'(window_count) * 6'(window_count);
            sum_g <= 11'(window_g[1])
                   + (window_valid[0] ? 11'(window_g[0]) : 11'd0)
                   + (window_valid[2] ? 11'(window_g[2]) : 11'd0);
            sum_p <= 9'(window_p[1])
                   + (window_valid[0] ? 9'(window_p[0]) : 9'd0)
                   + (window_valid[2] ? 9'(window_p[2]) : 9'd0);
            sum_gg <= 19'(window_gg[1])
                    + (window_valid[0] ? 19'(window_gg[0]) : 19'd0)
                    + (window_valid[2] ? 19'(window_gg[2]) : 19'd0);
            sum_gp <= 17'(window_gp[1])
                    + (window_valid[0] ? 17'(window_gp[0]) : 17'd0)
                    + (window_valid[2] ? 17'(window_gp[2]) : 17'd0);
            sum_a <= 16'($signed(window_a[1]))
                   + (window_valid[0] ? 16'($signed(window_a[0])) : 16'sd0)
                   + (window_valid[2] ? 16'($signed(window_a[2])) : 16'sd0);
            sum_b <= 25'($signed(window_b[1]))
                   + (window_valid[0] ? 25'($signed(window_b[0])) : 25'sd0)
                   + (window_valid[2] ? 25'($signed(window_b[2])) : 25'sd0);
        end

        if (state == COEFFICIENT_CHECK) begin
            negative <= numerator < 0;
            if (denominator == 24'sd0) begin
                coefficient_a <= '0;
            end else if (!divide_start) begin
                coefficient_a <= (numerator < 0) ? -13'sd4095 : 13'sd4095;
            end
        end
        if (state == COEFFICIENT_DIVIDE_A && !divider_busy) begin
            coefficient_a <= negative ? -13'(quotient) : 13'(quotient);
        end
        if (state == COEFFICIENT_OFFSET && step == 3'd3) begin
            negative <= offset < 0;
        end
        if (state == COEFFICIENT_DIVIDE_B && !divider_busy) begin
            coefficient_b <= negative ? -22'(quotient) : 22'(quotient);
        end

        if (state == FILTER_DIVIDE_A) begin
            if (step == 3'd0) begin
                negative <= sum_a < 0;
            end else if (!divider_busy) begin
                mean_a <= negative ? -13'(quotient) : 13'(quotient);
            end
        end
        if (state == FILTER_DIVIDE_B) begin
            if (step == 3'd0) begin
                negative <= sum_b < 0;
            end else if (!divider_busy) begin
                mean_b <= negative ? -22'(quotient) : 22'(quotient);
            end
        end
        if (state == FILTER_DAMP && step == 3'd1) begin
            weight_change <= $signed({1'b0, filtered}) - $signed({1'b0, last_weight});
        end
        if (state == FILTER_DAMP && step == 3'd0) begin
            last_weight <= previous;
            if (level < 0) begin
                filtered <= '0;
            end else if (level[23:8] > 16'd63) begin
                filtered <= 6'd63;
            end else begin
                filtered <= level[13:8];
            end
        end
    end

    // Hand-off row for blend
    logic       handoff_clk;
    logic       handoff_write;
    logic [5:0] handoff_value;

    assign handoff_write = state == HALO_TAKE || state == FILTER_STORE;
    assign handoff_value = (state == HALO_TAKE) ? previous : new_weight;

    clock_gate u_handoff_gate (
        .clk       (clk),
        .enable    (handoff_write),
        .scan_en   (scan_en),
        .gated_clk (handoff_clk)
    );

    always_ff @(posedge handoff_clk) begin
        for (int field = 0; field < PROC_BLOCKS; field++) begin
            if (block == 4'(field)) begin
                weight_row[6*field +: 6] <= handoff_value;
            end
        end
    end

    // Sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= '0;
            second_pass <= 1'b0;
            rows_ready <= 1'b0;
            strip_first <= '0;
            block_count <= '0;
            left_halo <= 1'b0;
            right_halo <= 1'b0;
            block_row <= '0;
            slot <= 1'b0;
            width_tens <= '0;
            width_units <= '0;
            row_word <= '0;
            row_field <= '0;
            weight_word <= '0;
            weight_field <= '0;
            column <= '0;
            block <= '0;
            window_valid <= '0;
            weight_row_valid <= 1'b0;
            row_coefficients_done <= 1'b0;
            frame_weights_done <= 1'b0;
        end else begin
            row_coefficients_done <= 1'b0;
            frame_weights_done <= 1'b0;
            if (stats_row_done) begin
                rows_ready <= 1'b1;
            end
            if (weight_row_take) begin
                weight_row_valid <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (frame_start) begin
                        strip_first <= '0;
                        block_row <= '0;
                        slot <= 1'b0;
                        rows_ready <= 1'b0;
                        width_tens <= 4'((16'(cfg_width_blocks) * 16'd205) >> 11);
                        state <= STRIP;
                    end
                end

                STRIP: begin
                    block_count <= 4'(strip_end_processed - 8'(strip_first_processed));
                    left_halo <= strip_first != 7'd0;
                    right_halo <= 8'(strip_first) + 8'(STRIP_BLOCKS) < 8'(cfg_width_blocks);
                    width_units <= 4'(cfg_width_blocks - 7'(width_tens) * 7'd10);
                    row_word <= 9'(strip_first_tens);
                    row_field <= 4'(strip_first_processed - strip_first_tens * 7'd10);
                    block_row <= '0;
                    state <= WAIT_ROW;
                end

                WAIT_ROW: begin
                    if (rows_ready) begin
                        rows_ready <= 1'b0;
                        second_pass <= 1'b0;
                        column <= '0;
                        window_valid <= '0;
                        state <= COLUMN_READ;
                    end
                end

                COLUMN_READ: begin
                    if (column >= block_count) begin
                        state <= COLUMN_SHIFT;
                    end else if (granted) begin
                        state <= COLUMN_WAIT;
                    end
                end

                COLUMN_WAIT: state <= COLUMN_READ_ABOVE;

                COLUMN_READ_ABOVE: begin
                    step <= '0;
                    if (block_row == 6'd0 && second_pass) begin
                        state <= COLUMN_SHIFT;
                    end else if (block_row == 6'd0) begin
                        state <= COLUMN_PRODUCTS;
                    end else if (granted) begin
                        state <= COLUMN_WAIT_ABOVE;
                    end
                end

                COLUMN_WAIT_ABOVE: state <= COLUMN_TAKE_ABOVE;

                COLUMN_TAKE_ABOVE: begin
                    if (second_pass) begin
                        state <= COLUMN_SHIFT;
                    end else begin
                        state <= COLUMN_PRODUCTS;
                    end
                end

                COLUMN_PRODUCTS: begin
                    step <= step + 3'd1;
                    if (step == 3'd5) begin
                        state <= COLUMN_SHIFT;
                    end
                end

                COLUMN_SHIFT: begin
                    window_valid <= {column < block_count, window_valid[2:1]};
                    column <= column + 4'd1;
                    block <= column - 4'd1;
                    step <= '0;
                    if (column == 4'd0) begin
                        state <= COLUMN_READ;
                    end else if (!second_pass) begin
                        state <= COEFFICIENT_SUMS;
                    end else if (column == 4'd1 && left_halo) begin
                        state <= HALO_READ;
                    end else begin
                        state <= FILTER_SUMS;
                    end
                end

                COEFFICIENT_SUMS: state <= COEFFICIENT_PRODUCTS;

                COEFFICIENT_PRODUCTS: begin
                    step <= step + 3'd1;
                    if (step == 3'd6) begin
                        state <= COEFFICIENT_CHECK;
                    end
                end

                COEFFICIENT_CHECK: begin
                    step <= '0;
                    if (divide_start) begin
                        state <= COEFFICIENT_DIVIDE_A;
                    end else begin
                        state <= COEFFICIENT_OFFSET;
                    end
                end

                COEFFICIENT_DIVIDE_A: begin
                    if (!divider_busy) begin
                        state <= COEFFICIENT_OFFSET;
                    end
                end

                COEFFICIENT_OFFSET: begin
                    step <= step + 3'd1;
                    if (step == 3'd3) begin
                        state <= COEFFICIENT_DIVIDE_B;
                    end
                end

                COEFFICIENT_DIVIDE_B: begin
                    if (!divider_busy) begin
                        state <= COEFFICIENT_WRITE;
                    end
                end

                COEFFICIENT_WRITE: begin
                    if (granted) begin
                        if (block_last) begin
                            row_coefficients_done <= 1'b1;
                            state <= HANDOFF_WAIT;
                        end else begin
                            state <= COLUMN_READ;
                        end
                    end
                end

                HANDOFF_WAIT: begin
                    if (!weight_row_valid) begin
                        second_pass <= 1'b1;
                        column <= '0;
                        window_valid <= '0;
                        weight_word <= row_word;
                        weight_field <= row_field;
                        state <= COLUMN_READ;
                    end
                end

                HALO_READ: state <= HALO_WAIT;

                HALO_WAIT: state <= HALO_TAKE;

                HALO_TAKE: begin
                    {weight_word, weight_field} <= next_position(weight_word, weight_field, 4'd0, 4'd1);
                    state <= COLUMN_READ;
                end

                FILTER_SUMS: state <= FILTER_DIVIDE_A;

                FILTER_DIVIDE_A: begin
                    if (step == 3'd0) begin
                        step <= 3'd1;
                    end else if (!divider_busy) begin
                        step <= '0;
                        state <= FILTER_DIVIDE_B;
                    end
                end

                FILTER_DIVIDE_B: begin
                    if (step == 3'd0) begin
                        step <= 3'd1;
                    end else if (!divider_busy) begin
                        step <= '0;
                        state <= FILTER_PRODUCT;
                    end
                end

                FILTER_PRODUCT: begin
                    step <= step + 3'd1;
                    if (step == 3'd2) begin
                        step <= '0;
                        state <= FILTER_DAMP;
                    end
                end

                FILTER_DAMP: begin
                    step <= step + 3'd1;
                    if ((!weights_valid && step == 3'd0) || step == 3'd4) begin
                        state <= FILTER_STORE;
                    end
                end

                FILTER_STORE: begin
                    {weight_word, weight_field} <= next_position(weight_word, weight_field, 4'd0, 4'd1);
                    if (block_last) begin
                        state <= ROW_END;
                    end else begin
                        state <= COLUMN_READ;
                    end
                end

                ROW_END: begin
                    weight_row_valid <= 1'b1;
                    slot <= !slot;
                    if (block_row == 6'(cfg_height_blocks - 7'd1)) begin
                        // Only the last strip has no right halo
                        if (!right_halo) begin
                            frame_weights_done <= 1'b1;
                            state <= IDLE;
                        end else begin
                            strip_first <= strip_first + 7'(STRIP_BLOCKS);
                            state <= STRIP;
                        end
                    end else begin
                        block_row <= block_row + 6'd1;
                        {row_word, row_field} <= next_position(row_word, row_field, width_tens, width_units);
                        state <= WAIT_ROW;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Weight memory position step
    function automatic logic [12:0] next_position(
        input logic [8:0] word,
        input logic [3:0] field,
        input logic [3:0] tens,
        input logic [3:0] units
    );
        logic [4:0] field_sum;
        field_sum = 5'(field) + 5'(units);
        if (field_sum >= 5'd10) begin
            return {word + 9'(tens) + 9'd1, 4'(field_sum - 5'd10)};
        end
        return {word + 9'(tens), 4'(field_sum)};
    endfunction

    assert property (@(posedge clk) disable iff (!rst_n) !(stats_row_done && rows_ready));
    assert property (@(posedge clk) disable iff (!rst_n) !weight_row_take || weight_row_valid);

endmodule
