// Accumulates the IR and SV level sums of every processed block. Each processed
// block column keeps its sums behind its own clock gate, and one set of adders
// serves the column of the current pixel. At a block's last pixel the totals
// are copied out, and a short sequence forms the variances and divides out the
// raw weight while the next block accumulates. The guide and raw weight then
// go to the statistics memory, which takes them at once.
module block_stats #(
    parameter int STRIP_BLOCKS = 7
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        frame_start,
    input  logic        pair_valid,
    input  logic        pair_block_first,
    input  logic        pair_block_last,
    input  logic        pair_row_last,
    input  logic [3:0]  pair_column,
    input  logic [13:0] pair_ir,
    input  logic [15:0] pair_sv,
    output logic        stats_valid,
    output logic        stats_slot,
    output logic [3:0]  stats_column,
    output logic [7:0]  stats_guide,
    output logic [5:0]  stats_weight,
    output logic        stats_row_done
);

    localparam int PROC_BLOCKS = STRIP_BLOCKS + 2;

    // Levels and squares
    logic        stage_clk;
    logic        stage_valid;
    logic [7:0]  level_ir;
    logic [7:0]  level_sv;
    logic [15:0] square_ir;
    logic [15:0] square_sv;
    logic [3:0]  stage_column;
    logic        stage_first;
    logic        stage_last;
    logic        stage_row_last;

    clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (pair_valid),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        level_ir <= pair_ir[13:6];
        level_sv <= pair_sv[15:8];
        square_ir <= pair_ir[13:6] * pair_ir[13:6];
        square_sv <= pair_sv[15:8] * pair_sv[15:8];
        stage_column <= pair_column;
        stage_first <= pair_block_first;
        stage_last <= pair_block_last;
        stage_row_last <= pair_row_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= pair_valid;
        end
    end

    // Shared adders
    logic [PROC_BLOCKS-1:0][15:0] column_sum_ir;
    logic [PROC_BLOCKS-1:0][23:0] column_squares_ir;
    logic [PROC_BLOCKS-1:0][15:0] column_sum_sv;
    logic [PROC_BLOCKS-1:0][23:0] column_squares_sv;
    logic [15:0]                  running_sum_ir;
    logic [23:0]                  running_squares_ir;
    logic [15:0]                  running_sum_sv;
    logic [23:0]                  running_squares_sv;
    logic [15:0]                  next_sum_ir;
    logic [23:0]                  next_squares_ir;
    logic [15:0]                  next_sum_sv;
    logic [23:0]                  next_squares_sv;

    always_comb begin
        running_sum_ir = '0;
        running_squares_ir = '0;
        running_sum_sv = '0;
        running_squares_sv = '0;
        for (int column = 0; column < PROC_BLOCKS; column++) begin
            if (stage_column == 4'(column)) begin
                running_sum_ir = column_sum_ir[column];
                running_squares_ir = column_squares_ir[column];
                running_sum_sv = column_sum_sv[column];
                running_squares_sv = column_squares_sv[column];
            end
        end
        if (stage_first) begin
            next_sum_ir = 16'(level_ir);
            next_squares_ir = 24'(square_ir);
            next_sum_sv = 16'(level_sv);
            next_squares_sv = 24'(square_sv);
        end else begin
            next_sum_ir = running_sum_ir + 16'(level_ir);
            next_squares_ir = running_squares_ir + 24'(square_ir);
            next_sum_sv = running_sum_sv + 16'(level_sv);
            next_squares_sv = running_squares_sv + 24'(square_sv);
        end
    end

    // Column sums
    for (genvar column = 0; column < PROC_BLOCKS; column++) begin : g_column
        logic        column_clk;
        logic [15:0] sum_ir;
        logic [23:0] squares_ir;
        logic [15:0] sum_sv;
        logic [23:0] squares_sv;

        clock_gate u_column_gate (
            .clk       (clk),
            .enable    (stage_valid && stage_column == 4'(column)),
            .scan_en   (scan_en),
            .gated_clk (column_clk)
        );

        always_ff @(posedge column_clk) begin
            sum_ir <= next_sum_ir;
            squares_ir <= next_squares_ir;
            sum_sv <= next_sum_sv;
            squares_sv <= next_squares_sv;
        end

        assign column_sum_ir[column] = sum_ir;
        assign column_squares_ir[column] = squares_ir;
        assign column_sum_sv[column] = sum_sv;
        assign column_squares_sv[column] = squares_sv;
    end

    // Block result sequence
    typedef enum logic [1:0] {
        FINISH_IDLE,
        FINISH_VARIANCE,
        FINISH_DIVIDE,
        FINISH_WAIT
    } finish_state_t;

    finish_state_t finish_state;
    logic          finish_clk;
    logic          finish_start;
    logic [3:0]    finish_column;
    logic          finish_row_last;
    logic [7:0]    mean_ir;
    logic [15:0]   mean_square_ir;
    logic [7:0]    mean_sv;
    logic [15:0]   mean_square_sv;
    logic [15:0]   variance_ir;
    logic [15:0]   variance_sv;
    logic [16:0]   variance_total;
    logic          divider_busy;
    logic [7:0]    quotient;

    assign finish_start = stage_valid && stage_last;
    assign variance_total = 17'(variance_ir) + 17'(variance_sv);

    clock_gate u_finish_gate (
        .clk       (clk),
        .enable    (finish_start || finish_state != FINISH_IDLE),
        .scan_en   (scan_en),
        .gated_clk (finish_clk)
    );

    // The block's totals are taken from the adders as its last pixel goes in
    always_ff @(posedge finish_clk) begin
        if (finish_start) begin
            finish_column <= stage_column;
            finish_row_last <= stage_row_last;
            mean_ir <= next_sum_ir[15:8];
            mean_square_ir <= next_squares_ir[23:8];
            mean_sv <= next_sum_sv[15:8];
            mean_square_sv <= next_squares_sv[23:8];
        end
        if (finish_state == FINISH_VARIANCE) begin
            variance_ir <= mean_square_ir - mean_ir * mean_ir;
            variance_sv <= mean_square_sv - mean_sv * mean_sv;
        end
    end

    // 64*vi stays below 128*(vi + vs), so eight quotient bits are enough
    serial_divider #(
        .DIVISOR_BITS  (17),
        .QUOTIENT_BITS (8)
    ) u_divider (
        .clk      (finish_clk),
        .rst_n    (rst_n),
        .start    (finish_state == FINISH_DIVIDE),
        .dividend (25'({variance_ir, 6'd0})),
        .divisor  (variance_total),
        .busy     (divider_busy),
        .quotient (quotient)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_state <= FINISH_IDLE;
        end else begin
            case (finish_state)
                FINISH_IDLE: begin
                    if (finish_start) begin
                        finish_state <= FINISH_VARIANCE;
                    end
                end
                FINISH_VARIANCE: finish_state <= FINISH_DIVIDE;
                FINISH_DIVIDE: finish_state <= FINISH_WAIT;
                FINISH_WAIT: begin
                    if (!divider_busy) begin
                        finish_state <= FINISH_IDLE;
                    end
                end
                default: finish_state <= FINISH_IDLE;
            endcase
        end
    end

    // Statistics memory write
    logic finish_done;

    assign finish_done = finish_state == FINISH_WAIT && !divider_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stats_valid <= 1'b0;
            stats_row_done <= 1'b0;
            stats_slot <= 1'b0;
        end else begin
            stats_valid <= finish_done;
            stats_row_done <= finish_done && finish_row_last;
            if (frame_start) begin
                stats_slot <= 1'b0;
            end else if (stats_row_done) begin
                stats_slot <= !stats_slot;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (finish_done) begin
            stats_column <= finish_column;
            stats_guide <= mean_sv;
            if (variance_total == 17'd0) begin
                stats_weight <= 6'd32;
            end else if (quotient > 8'd63) begin
                stats_weight <= 6'd63;
            end else begin
                stats_weight <= quotient[5:0];
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !finish_start || finish_state == FINISH_IDLE);

endmodule
