// Keeps the ring of 18 source-row slots filled from the frame store.
// The ring holds a window of consecutive source rows. Rows from ring_low up to ring_end - 1 are
// complete and rows up to fill_row - 1 have their bursts requested, in order, because the frame
// store answers in order. A row is filled once its slot's old row lies below ring_low, which the
// sequencer raises only after every coordinate that could read the old row has left the window.
module tile_fetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [10:0]       cfg_src_width,
  input  logic [10:0]       cfg_src_height,
  input  logic [31:0]       cfg_src_base,
  input  logic [15:0]       cfg_src_stride,
  input  logic              ring_restart,
  input  logic [11:0]       ring_restart_row,
  output logic              ring_restart_done,
  input  logic              keep_valid,
  input  logic [11:0]       keep_row,
  input  logic [2:0]        fill_valid,
  input  logic [2:0][11:0]  fill_rhi,
  input  logic [2:0][17:0]  fill_x0,
  output logic [11:0]       ring_low,
  output logic [11:0]       ring_end,
  output logic [17:0][15:0] slot_x0,
  output logic [17:0][11:0] slot_row,
  output logic              fetch_req_valid,
  input  logic              fetch_req_ready,
  output logic [31:0]       fetch_req_addr,
  input  logic              fetch_rsp_valid,
  output logic              fetch_rsp_ready,
  input  logic [63:0]       fetch_rsp_data,
  output logic [3:0]        cache_write_en,
  output logic [8:0]        cache_write_addr,
  output logic [31:0]       cache_write_even,
  output logic [31:0]       cache_write_odd
);

  localparam int OUTSTANDING = 4;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_ADDRESS,
    FILL_ORIGIN,
    FILL_BURSTS
  } fill_state_t;

  fill_state_t        fill_state;
  logic [11:0]        fill_row;
  logic               address_valid;
  logic [31:0]        row_address;
  logic [3:0]         multiply_step;
  logic [2:0]         burst_index;
  logic signed [18:0] burst_x;
  logic [31:0]        burst_address;
  logic               burst_overlaps;
  logic               burst_more;
  logic               burst_past;
  logic [8:0]         slot_base;

  // Outstanding bursts, oldest first
  logic [OUTSTANDING-1:0][8:0]  pending_base;
  logic [OUTSTANDING-1:0]       pending_odd;
  logic [OUTSTANDING-1:0]       pending_row_last;
  logic [OUTSTANDING-1:0][11:0] pending_row;
  logic [1:0]                   pending_write;
  logic [1:0]                   pending_read;
  logic [2:0]                   pending_count;
  logic [2:0]                   beat;

  // Response beat, registered at the port

  logic        response_valid;
  logic [55:0] response_pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      fetch_rsp_ready <= 1'b1;
      response_valid <= fetch_rsp_valid && fetch_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_pixels <= {fetch_rsp_data[61:48], fetch_rsp_data[45:32], fetch_rsp_data[29:16], fetch_rsp_data[13:0]};
  end

  // Beat into the two banks of the row's parity, even columns in one and odd in the other
  logic beat_last;
  logic row_done_by_beat;

  assign cache_write_en = !response_valid ? 4'b0000 : (pending_odd[pending_read] ? 4'b1100 : 4'b0011);
  assign cache_write_addr = pending_base[pending_read] + 9'(beat);
  assign cache_write_even = {2'b00, response_pixels[41:28], 2'b00, response_pixels[13:0]};
  assign cache_write_odd = {2'b00, response_pixels[55:42], 2'b00, response_pixels[27:14]};

  assign beat_last = response_valid && beat == 3'd7;
  assign row_done_by_beat = beat_last && pending_row_last[pending_read];

  // Slot origin from the first queued row whose range reaches fill_row

  logic               candidate_found;
  logic signed [17:0] candidate_x0;

  always_comb begin
    candidate_found = 1'b0;
    candidate_x0 = fill_x0[0];
    for (int entry = 2; entry >= 0; entry--) begin
      if (fill_valid[entry] && fill_rhi[entry] >= fill_row) begin
        candidate_found = 1'b1;
        candidate_x0 = fill_x0[entry];
      end
    end
  end

  logic [3:0]  fill_slot;
  logic [4:0]  fill_slot_index;
  logic [12:0] ring_limit;
  logic        restart_now;
  logic        start_row;
  logic        skip_rows;

  ring_slot u_fill_slot (
    .row_pair (fill_row[10:1]),
    .slot     (fill_slot)
  );

  assign fill_slot_index = fill_row[0] ? 5'(fill_slot) + 5'd9 : 5'(fill_slot);
  assign ring_limit = 13'(ring_low) + 13'd18;

  assign restart_now = ring_restart && !ring_restart_done && pending_count == 3'd0;
  assign skip_rows = fill_state == FILL_IDLE && !ring_restart && fill_row < ring_low;
  assign start_row = fill_state == FILL_IDLE && !ring_restart && address_valid && fill_row >= ring_low
                  && 13'(fill_row) < ring_limit && fill_row < {1'b0, cfg_src_height} && candidate_found;

  // Bursts overlapping columns 0 to SW - 1
  // The three flags of a burst are registered when the burst becomes current, from the row's
  // origin or from the burst before, so that the request decision starts from flops.
  logic signed [18:0] flag_x;
  logic [2:0]         flag_index;
  logic signed [18:0] width;
  logic               request_free;
  logic               skid_valid;
  logic [31:0]        skid_addr;
  logic               send_burst;
  logic               advance_burst;
  logic               row_finished;

  assign flag_x = (fill_state == FILL_ORIGIN) ? burst_x : burst_x + 19'sd32;
  assign flag_index = (fill_state == FILL_ORIGIN) ? 3'd0 : burst_index + 3'd1;
  assign width = $signed({8'd0, cfg_src_width});
  assign request_free = pending_count != 3'(OUTSTANDING) && !skid_valid;

  assign send_burst = fill_state == FILL_BURSTS && !ring_restart && burst_overlaps && request_free;
  assign advance_burst = fill_state == FILL_BURSTS && !ring_restart
                      && (burst_overlaps ? (request_free && burst_more) : !burst_past);
  assign row_finished = fill_state == FILL_BURSTS && !ring_restart
                     && (burst_overlaps ? (request_free && !burst_more) : burst_past);

  // Fill control

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_row <= 12'd0;
      address_valid <= 1'b0;
      multiply_step <= 4'd0;
      burst_index <= 3'd0;
      burst_overlaps <= 1'b0;
      burst_more <= 1'b0;
      burst_past <= 1'b0;
      ring_low <= 12'd0;
      ring_end <= 12'd0;
      ring_restart_done <= 1'b0;
    end else begin
      ring_restart_done <= restart_now;

      if (restart_now) begin
        fill_state <= FILL_IDLE;
        fill_row <= ring_restart_row;
        address_valid <= 1'b0;
        ring_low <= ring_restart_row;
        ring_end <= ring_restart_row;
      end else begin
        if (keep_valid && keep_row > ring_low && !ring_restart)
          ring_low <= keep_row;

        // Rows wholly requested are complete once nothing is outstanding.
        if (row_done_by_beat)
          ring_end <= pending_row[pending_read] + 12'd1;
        else if (pending_count == 3'd0)
          ring_end <= fill_row;

        case (fill_state)
          FILL_IDLE: begin
            if (skip_rows) begin
              fill_row <= ring_low;
              address_valid <= 1'b0;
            end else if (!address_valid && !ring_restart) begin
              fill_state <= FILL_ADDRESS;
              multiply_step <= 4'd0;
            end else if (start_row) begin
              fill_state <= FILL_ORIGIN;
              burst_index <= 3'd0;
            end
          end
          FILL_ADDRESS: begin
            if (multiply_step == 4'd11) begin
              fill_state <= FILL_IDLE;
              address_valid <= 1'b1;
            end
            multiply_step <= multiply_step + 4'd1;
          end
          FILL_ORIGIN: begin
            fill_state <= ring_restart ? FILL_IDLE : FILL_BURSTS;
          end
          FILL_BURSTS: begin
            if (ring_restart) begin
              fill_state <= FILL_IDLE;
            end else if (row_finished) begin
              fill_state <= FILL_IDLE;
              fill_row <= fill_row + 12'd1;
            end else if (advance_burst) begin
              burst_index <= burst_index + 3'd1;
            end
          end
          default: begin
            fill_state <= FILL_IDLE;
          end
        endcase

        if (fill_state == FILL_ORIGIN || advance_burst) begin
          burst_overlaps <= flag_x < width && flag_x >= -19'sd31;
          burst_more <= flag_index != 3'd6 && flag_x + 19'sd32 < width;
          burst_past <= flag_index == 3'd6 || flag_x >= width;
        end
      end
    end
  end

  // Row address SRC_BASE + row * SRC_STRIDE
  // A jump of fill_row costs a shift-add multiply, and each next row one add.
  logic [31:0] stride;

  assign stride = {16'd0, cfg_src_stride[15:3], 3'd0};

  always_ff @(posedge clk) begin
    if (fill_state == FILL_ADDRESS) begin
      if (multiply_step == 4'd11)
        row_address <= row_address + cfg_src_base;
      else
        row_address <= {row_address[30:0], 1'b0} + (fill_row[4'd10 - multiply_step] ? stride : 32'd0);
    end else if (fill_state == FILL_IDLE && !address_valid) begin
      row_address <= 32'd0;
    end else if (row_finished) begin
      row_address <= row_address + stride;
    end

    // The origin is registered before it is added to the row address, so that choosing the
    // row's origin and the add fall in separate cycles.
    if (start_row) begin
      burst_x <= 19'(candidate_x0);
    end else if (fill_state == FILL_ORIGIN) begin
      burst_address <= row_address + 32'($signed({burst_x, 1'b0}));
      slot_base <= 9'(fill_slot) * 9'd56;
    end else if (advance_burst) begin
      burst_x <= burst_x + 19'sd32;
      burst_address <= burst_address + 32'd64;
    end
  end

  // Slot tags, written when a row's fill starts

  logic tag_write;
  logic tag_clk;

  assign tag_write = fill_state == FILL_ORIGIN;

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (tag_write),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    for (int slot = 0; slot < 18; slot++) begin
      if (tag_write && fill_slot_index == 5'(slot)) begin
        slot_x0[slot] <= burst_x[17:2];
        slot_row[slot] <= fill_row;
      end
    end
  end

  // Request port and skid register
  // The skid register takes a burst while the port is held, so fetch_req_ready only steers
  // these registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
      fetch_req_addr <= 32'd0;
      skid_valid <= 1'b0;
      skid_addr <= 32'd0;
    end else if (!fetch_req_valid || fetch_req_ready) begin
      fetch_req_valid <= skid_valid || send_burst;
      if (skid_valid)
        fetch_req_addr <= skid_addr;
      else if (send_burst)
        fetch_req_addr <= burst_address;
      skid_valid <= 1'b0;
    end else if (send_burst) begin
      skid_valid <= 1'b1;
      skid_addr <= burst_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= 2'd0;
      pending_read <= 2'd0;
      pending_count <= 3'd0;
      beat <= 3'd0;
    end else begin
      if (send_burst)
        pending_write <= pending_write + 2'd1;
      if (response_valid)
        beat <= beat + 3'd1;
      if (beat_last)
        pending_read <= pending_read + 2'd1;
      pending_count <= pending_count + 3'(send_burst) - 3'(beat_last);
    end
  end

  always_ff @(posedge clk) begin
    if (send_burst) begin
      pending_base[pending_write] <= slot_base + {3'd0, burst_index, 3'd0};
      pending_odd[pending_write] <= fill_row[0];
      pending_row_last[pending_write] <= !burst_more;
      pending_row[pending_write] <= fill_row;
    end
  end

  // Checks

  assert property (@(posedge clk) disable iff (!rst_n) !response_valid || pending_count != 3'd0)
    else $error("response beat with no burst outstanding");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(fetch_req_valid && !fetch_req_ready) || (fetch_req_valid && fetch_req_addr == $past(fetch_req_addr)))
    else $error("request dropped before it was taken");

endmodule
