// Mixes every owned pixel from the pixel delay with its interpolated block
// weight, in strip order. Weight rows r - 1 and r are held here, and the
// filter's next row is taken at the first pixel of its block row, which frees
// the filter for the row after. The mix is formed in five pipeline stages that
// advance whenever the output skid register is empty.
module blend #(
    parameter int STRIP_BLOCKS = 7
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        frame_start,
    input  logic [6:0]  cfg_width_blocks,
    input  logic [6:0]  cfg_height_blocks,
    input  logic        weight_row_valid,
    input  logic [6*(STRIP_BLOCKS+2)-1:0] weight_row,
    output logic        weight_row_take,
    input  logic        delay_valid,
    input  logic [13:0] delay_ir,
    input  logic [15:0] delay_sv,
    output logic        delay_pop,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [15:0] out_data,
    output logic        frame_out_done
);

    localparam int PROC_BLOCKS = STRIP_BLOCKS + 2;

    // Owned pixel order
    logic       active;
    logic [6:0] strip_first;
    logic [6:0] block;
    logic [3:0] offset;
    logic [9:0] row;
    logic       row_loaded;

    logic [6:0] first_processed;
    logic [7:0] owned_end;
    logic       last_strip;
    logic       at_row_end;
    logic       at_last_row;
    logic       block_row_last;
    logic       frame_last;

    always_comb begin
        first_processed = (strip_first == 7'd0) ? 7'd0 : strip_first - 7'd1;
        owned_end = 8'(strip_first) + 8'(STRIP_BLOCKS);
        last_strip = owned_end >= 8'(cfg_width_blocks);
        if (last_strip) begin
            owned_end = 8'(cfg_width_blocks);
        end
        at_row_end = (offset == 4'd15) && (8'(block) == owned_end - 8'd1);
        at_last_row = row[9:4] == 6'(cfg_height_blocks - 7'd1) && row[3:0] == 4'd15;
        block_row_last = at_row_end && row[3:0] == 4'd15;
        frame_last = at_row_end && at_last_row && last_strip;
    end

    // Weight rows
    logic                     advance;
    logic                     weights_clk;
    logic [6*PROC_BLOCKS-1:0] weights_above;
    logic [6*PROC_BLOCKS-1:0] weights_below;

    assign weight_row_take = active && !row_loaded && weight_row_valid;
    assign delay_pop = active && row_loaded && delay_valid && advance;

    clock_gate u_weights_gate (
        .clk       (clk),
        .enable    (weight_row_take),
        .scan_en   (scan_en),
        .gated_clk (weights_clk)
    );

    // Row 0 of a strip has no row above, so it serves as both.
    always_ff @(posedge weights_clk) begin
        weights_above <= (row[9:4] == 6'd0) ? weight_row : weights_below;
        weights_below <= weight_row;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            strip_first <= '0;
            block <= '0;
            offset <= '0;
            row <= '0;
            row_loaded <= 1'b0;
        end else if (frame_start) begin
            active <= 1'b1;
            strip_first <= '0;
            block <= '0;
            offset <= '0;
            row <= '0;
            row_loaded <= 1'b0;
        end else begin
            if (weight_row_take) begin
                row_loaded <= 1'b1;
            end
            if (delay_pop) begin
                offset <= offset + 4'd1;
                if (block_row_last) begin
                    row_loaded <= 1'b0;
                end
                if (at_row_end) begin
                    block <= strip_first;
                    if (at_last_row) begin
                        row <= '0;
                        if (last_strip) begin
                            active <= 1'b0;
                        end else begin
                            strip_first <= strip_first + 7'(STRIP_BLOCKS);
                            block <= strip_first + 7'(STRIP_BLOCKS);
                        end
                    end else begin
                        row <= row + 10'd1;
                    end
                end else if (offset == 4'd15) begin
                    block <= block + 7'd1;
                end
            end
        end
    end

    // Neighbour blocks and fractions
    logic [3:0] column;
    logic [3:0] column_left;
    logic [3:0] column_right;
    logic [4:0] fraction_h;
    logic [4:0] fraction_v;

    always_comb begin
        column = 4'(block - first_processed);
        column_left = column;
        column_right = column;
        if (!offset[3]) begin
            if (block != 7'd0) begin
                column_left = column - 4'd1;
            end
        end else if (8'(block) + 8'd1 < 8'(cfg_width_blocks)) begin
            column_right = column + 4'd1;
        end
        fraction_h = {!offset[3], offset[2:0], 1'b1};
        fraction_v = {row[3:0], 1'b1};
    end

    // Pipeline valid flags
    logic [4:0] stage_valid;
    logic [4:0] stage_last;
    logic       pipeline_clk;

    clock_gate u_pipeline_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (pipeline_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_last <= '0;
        end else if (advance) begin
            stage_valid <= {stage_valid[3:0], delay_pop};
            stage_last <= {stage_last[3:0], delay_pop && frame_last};
        end
    end

    // Weight select
    logic [13:0] ir_0;
    logic [15:0] sv_0;
    logic [5:0]  above_left;
    logic [5:0]  above_right;
    logic [5:0]  below_left;
    logic [5:0]  below_right;
    logic [4:0]  fraction_h_0;
    logic [4:0]  fraction_v_0;

    function automatic logic [5:0] weight_of(input logic [6*PROC_BLOCKS-1:0] weights, input logic [3:0] index);
        logic [5:0] weight;
        weight = '0;
        for (int entry = 0; entry < PROC_BLOCKS; entry++) begin
            if (index == 4'(entry)) begin
                weight = weights[6*entry +: 6];
            end
        end
        return weight;
    endfunction

    always_ff @(posedge pipeline_clk) begin
        ir_0 <= delay_ir;
        sv_0 <= delay_sv;
        above_left <= weight_of(weights_above, column_left);
        above_right <= weight_of(weights_above, column_right);
        below_left <= weight_of(weights_below, column_left);
        below_right <= weight_of(weights_below, column_right);
        fraction_h_0 <= fraction_h;
        fraction_v_0 <= fraction_v;
    end

    // Horizontal interpolation
    logic [13:0] ir_1;
    logic [15:0] sv_1;
    logic [10:0] level_above;
    logic [10:0] level_below;
    logic [4:0]  fraction_v_1;

    always_ff @(posedge pipeline_clk) begin
        ir_1 <= ir_0;
        sv_1 <= sv_0;
        level_above <= above_left * (6'd32 - fraction_h_0) + above_right * fraction_h_0;
        level_below <= below_left * (6'd32 - fraction_h_0) + below_right * fraction_h_0;
        fraction_v_1 <= fraction_v_0;
    end

    // Vertical interpolation. The mix is computed as
    // sv + (((4*ir - sv)*U + 32768) >> 16) with one multiply. This equals the
    // specified form exactly, because sv*65536 has no bits below bit 16.
    logic [15:0]        sv_2;
    logic [15:0]        ir_share_2;
    logic signed [16:0] difference_2;
    logic [15:0]        ir_share;

    assign ir_share = level_above * (6'd32 - fraction_v_1) + level_below * fraction_v_1;

    always_ff @(posedge pipeline_clk) begin
        sv_2 <= sv_1;
        ir_share_2 <= ir_share;
        difference_2 <= $signed({1'b0, ir_1, 2'b00}) - $signed({1'b0, sv_1});
    end

    // Partial products
    logic [15:0]        sv_3;
    logic signed [24:0] part_low;
    logic signed [24:0] part_high;

    always_ff @(posedge pipeline_clk) begin
        sv_3 <= sv_2;
        part_low <= difference_2 * $signed({1'b0, ir_share_2[7:0]});
        part_high <= difference_2 * $signed({1'b0, ir_share_2[15:8]});
    end

    // Sum and round
    logic [15:0]        result;
    logic signed [33:0] weighted;
    logic signed [17:0] correction;

    assign weighted = 34'(part_low) + (34'(part_high) <<< 8) + 34'sd32768;
    assign correction = 18'(weighted >>> 16);

    always_ff @(posedge pipeline_clk) begin
        result <= 16'($signed({2'b00, sv_3}) + correction);
    end

    // Output skid buffer
    logic        skid_valid;
    logic [15:0] skid_data;
    logic        skid_last;
    logic        out_last;
    logic        out_free;

    assign advance = !skid_valid;
    assign out_free = !out_valid || out_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= '0;
            out_last <= 1'b0;
            skid_valid <= 1'b0;
            skid_last <= 1'b0;
            frame_out_done <= 1'b0;
        end else begin
            frame_out_done <= out_valid && out_ready && out_last;
            if (skid_valid) begin
                if (out_ready) begin
                    out_data <= skid_data;
                    out_last <= skid_last;
                    skid_valid <= 1'b0;
                end
            end else if (stage_valid[4]) begin
                if (out_free) begin
                    out_valid <= 1'b1;
                    out_data <= result;
                    out_last <= stage_last[4];
                end else begin
                    skid_valid <= 1'b1;
                    skid_last <= stage_last[4];
                end
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid && stage_valid[4] && !out_free) begin
            skid_data <= result;
        end
    end

endmodule
