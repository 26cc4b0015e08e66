// Circular FIFO of owned pixel pairs across four single-port memories, two
// pairs a word and consecutive words in consecutive memories, 4096 pairs in
// all. A word is written when its second pair arrives. Reads run ahead into
// one capture register per memory and are held off only by a write to the
// same memory, so one push and one pop a cycle are sustained.
module pixel_delay (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        delay_push,
    input  logic [13:0] pair_ir,
    input  logic [15:0] pair_sv,
    output logic        delay_space,
    output logic        delay_valid,
    output logic [13:0] delay_ir,
    output logic [15:0] delay_sv,
    input  logic        delay_pop
);

    localparam int BANKS = 4;

    // Occupancy
    logic [12:0] pair_count;
    logic [12:0] pair_count_next;

    // A popped pair reaches the FIFO two cycles after the join saw
    // delay_space, with one more pair possibly already on its way, so room
    // is reported only while two more pairs fit.
    always_comb begin
        pair_count_next = pair_count;
        if (delay_push && !delay_pop) begin
            pair_count_next = pair_count + 13'd1;
        end else if (delay_pop && !delay_push) begin
            pair_count_next = pair_count - 13'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= '0;
            delay_space <= 1'b0;
        end else begin
            pair_count <= pair_count_next;
            delay_space <= pair_count_next <= 13'd4094;
        end
    end

    // Word assembly
    logic        low_clk;
    logic        low_held;
    logic [29:0] low_pair;
    logic        write_now;
    logic [11:0] words_written;
    logic [1:0]  write_bank;

    assign write_now = delay_push && low_held;
    assign write_bank = words_written[1:0];

    clock_gate u_low_gate (
        .clk       (clk),
        .enable    (delay_push && !low_held),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_pair <= {pair_sv, pair_ir};
    end

    // Read ahead
    logic [11:0]      words_read;
    logic [1:0]       read_bank;
    logic             read_now;
    logic [BANKS-1:0] capture_pending;
    logic [BANKS-1:0] capture_full;
    logic             head_half;
    logic [1:0]       head_bank;

    assign read_bank = words_read[1:0];
    assign read_now = (words_read != words_written)
                   && !capture_full[read_bank]
                   && !capture_pending[read_bank]
                   && !(write_now && write_bank == read_bank);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_held <= 1'b0;
            words_written <= '0;
            words_read <= '0;
            capture_pending <= '0;
            capture_full <= '0;
            head_bank <= '0;
            head_half <= 1'b0;
        end else begin
            if (delay_push) begin
                low_held <= !low_held;
            end
            if (write_now) begin
                words_written <= words_written + 12'd1;
            end
            if (read_now) begin
                words_read <= words_read + 12'd1;
            end
            for (int bank = 0; bank < BANKS; bank++) begin
                capture_pending[bank] <= read_now && read_bank == 2'(bank);
                if (capture_pending[bank]) begin
                    capture_full[bank] <= 1'b1;
                end else if (delay_pop && head_half && head_bank == 2'(bank)) begin
                    capture_full[bank] <= 1'b0;
                end
            end
            if (delay_pop) begin
                head_half <= !head_half;
                if (head_half) begin
                    head_bank <= head_bank + 2'd1;
                end
            end
        end
    end

    // Memories and capture registers
    logic [BANKS-1:0]       bank_write;
    logic [BANKS-1:0]       bank_read;
    logic [BANKS-1:0]       bank_enable;
    logic [BANKS-1:0][8:0]  bank_address;
    logic [BANKS-1:0][63:0] read_data;
    logic [BANKS-1:0][59:0] capture;
    logic [63:0]            write_word;

    assign write_word = {2'b00, pair_sv, pair_ir, 2'b00, low_pair};

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            bank_write[bank] = write_now && write_bank == 2'(bank);
            bank_read[bank] = read_now && read_bank == 2'(bank);
            bank_enable[bank] = bank_write[bank] || bank_read[bank];
            bank_address[bank] = bank_write[bank] ? words_written[10:2] : words_read[10:2];
        end
    end

    sram_1p_512x64 u_delay_ram_0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write_en   (bank_write[0]),
        .addr       (bank_address[0]),
        .write_data (write_word),
        .read_data  (read_data[0])
    );

    sram_1p_512x64 u_delay_ram_1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write_en   (bank_write[1]),
        .addr       (bank_address[1]),
        .write_data (write_word),
        .read_data  (read_data[1])
    );

    sram_1p_512x64 u_delay_ram_2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write_en   (bank_write[2]),
        .addr       (bank_address[2]),
        .write_data (write_word),
        .read_data  (read_data[2])
    );

    sram_1p_512x64 u_delay_ram_3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write_en   (bank_write[3]),
        .addr       (bank_address[3]),
        .write_data (write_word),
        .read_data  (read_data[3])
    );

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture
        logic        capture_clk;
        logic [59:0] captured;

        clock_gate u_capture_gate (
            .clk       (clk),
            .enable    (capture_pending[bank]),
            .scan_en   (scan_en),
            .gated_clk (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            captured <= {read_data[bank][61:32], read_data[bank][29:0]};
        end

        assign capture[bank] = captured;
    end

    // Head pair
    logic [59:0] head_pairs;

    assign head_pairs = capture[head_bank];
    assign delay_valid = capture_full[head_bank];
    assign {delay_sv, delay_ir} = head_half ? head_pairs[59:30] : head_pairs[29:0];

    assert property (@(posedge clk) disable iff (!rst_n) !(delay_push && !delay_pop && pair_count == 13'd4096));
    assert property (@(posedge clk) disable iff (!rst_n) !delay_pop || delay_valid);

endmodule
