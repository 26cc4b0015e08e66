// Pairs every IR sample with its SV pixel and tags the pair with its place
// in the processing order (strip, row, processed column), which it walks
// from the frame size. Every pair goes to the statistics, owned pairs also
// to the pixel delay. A pair is taken only when the delay FIFO has room and,
// for a block's last pixel, when the previous block row's coefficients are
// done, because that block's statistics overwrite the row before it.
module pixel_join #(
    parameter int STRIP_BLOCKS = 7
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        frame_start,
    input  logic [6:0]  cfg_width_blocks,
    input  logic [6:0]  cfg_height_blocks,
    input  logic        sample_valid,
    output logic        sample_ready,
    input  logic [13:0] sample_data,
    input  logic        sv_valid,
    output logic        sv_ready,
    input  logic [15:0] sv_data,
    input  logic        delay_space,
    input  logic        row_coefficients_done,
    output logic        pair_valid,
    output logic        pair_block_first,
    output logic        pair_block_last,
    output logic        pair_row_last,
    output logic [3:0]  pair_column,
    output logic [13:0] pair_ir,
    output logic [15:0] pair_sv,
    output logic        delay_push
);

    // SV input skid buffer
    logic        sv_head_valid;
    logic [15:0] sv_head;
    logic        sv_skid_valid;
    logic [15:0] sv_skid;
    logic        sv_take;
    logic        pop;
    logic        sv_head_next;
    logic        sv_skid_next;

    assign sv_take = sv_valid && sv_ready;

    always_comb begin
        if (sv_skid_valid) begin
            sv_head_next = 1'b1;
            sv_skid_next = !pop;
        end else begin
            sv_head_next = (sv_head_valid && !pop) || sv_take;
            sv_skid_next = sv_head_valid && !pop && sv_take;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sv_head_valid <= 1'b0;
            sv_skid_valid <= 1'b0;
            sv_ready <= 1'b0;
        end else begin
            sv_head_valid <= sv_head_next;
            sv_skid_valid <= sv_skid_next;
            sv_ready <= !sv_skid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (sv_skid_valid) begin
            if (pop) begin
                sv_head <= sv_skid;
            end
        end else if (sv_take && (!sv_head_valid || pop)) begin
            sv_head <= sv_data;
        end
        if (sv_take && sv_head_valid && !pop && !sv_skid_valid) begin
            sv_skid <= sv_data;
        end
    end

    // Processing order
    logic       active;
    logic [6:0] strip_first;
    logic [6:0] block;
    logic [3:0] offset;
    logic [9:0] row;
    logic       row_pending;

    logic [6:0] first_processed;
    logic [7:0] end_processed;
    logic [7:0] owned_end;
    logic       last_strip;
    logic       at_block_end;
    logic       at_row_end;
    logic       at_last_row;
    logic       block_first;
    logic       block_last;
    logic       row_last;
    logic       owned;

    always_comb begin
        first_processed = (strip_first == 7'd0) ? 7'd0 : strip_first - 7'd1;
        end_processed = 8'(strip_first) + 8'(STRIP_BLOCKS + 1);
        if (end_processed > 8'(cfg_width_blocks)) begin
            end_processed = 8'(cfg_width_blocks);
        end
        owned_end = 8'(strip_first) + 8'(STRIP_BLOCKS);
        last_strip = owned_end >= 8'(cfg_width_blocks);
        if (last_strip) begin
            owned_end = 8'(cfg_width_blocks);
        end
        at_block_end = offset == 4'd15;
        at_row_end = at_block_end && (8'(block) == end_processed - 8'd1);
        at_last_row = row[9:4] == 6'(cfg_height_blocks - 7'd1) && row[3:0] == 4'd15;
        block_first = (row[3:0] == 4'd0) && (offset == 4'd0);
        block_last = (row[3:0] == 4'd15) && at_block_end;
        row_last = block_last && at_row_end;
        owned = (block >= strip_first) && (8'(block) < owned_end);
    end

    // Pairing and stalls
    logic can_pop;

    assign can_pop = active && sv_head_valid && delay_space && !(block_last && row_pending);
    assign sample_ready = can_pop;
    assign pop = can_pop && sample_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            strip_first <= '0;
            block <= '0;
            offset <= '0;
            row <= '0;
            row_pending <= 1'b0;
        end else if (frame_start) begin
            active <= 1'b1;
            strip_first <= '0;
            block <= '0;
            offset <= '0;
            row <= '0;
            row_pending <= 1'b0;
        end else begin
            if (pop) begin
                offset <= offset + 4'd1;
                if (at_row_end) begin
                    block <= first_processed;
                    if (at_last_row) begin
                        row <= '0;
                        if (last_strip) begin
                            active <= 1'b0;
                        end else begin
                            strip_first <= strip_first + 7'(STRIP_BLOCKS);
                            block <= strip_first + 7'(STRIP_BLOCKS - 1);
                        end
                    end else begin
                        row <= row + 10'd1;
                    end
                end else if (at_block_end) begin
                    block <= block + 7'd1;
                end
            end
            if (pop && row_last) begin
                row_pending <= 1'b1;
            end else if (row_coefficients_done) begin
                row_pending <= 1'b0;
            end
        end
    end

    // Pair register
    logic pair_clk;

    clock_gate u_pair_gate (
        .clk       (clk),
        .enable    (pop),
        .scan_en   (scan_en),
        .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_ir <= sample_data;
        pair_sv <= sv_head;
        pair_column <= 4'(block - first_processed);
        pair_block_first <= block_first;
        pair_block_last <= block_last;
        pair_row_last <= row_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            delay_push <= 1'b0;
        end else begin
            pair_valid <= pop;
            delay_push <= pop && owned;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !row_coefficients_done || row_pending);

endmodule
