// Core side of the register crossing, and the frame control. A synchronized
// request from ahb_regs is taken only between frames, when the holding set is
// loaded into the shadow registers in one edge and acknowledged. The
// acknowledge falls once the request is seen low. A set's FRAME_COUNT frames
// are then started back to back, each after the previous frame's last output
// pixel and last weight write.
module config_sync (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      holding_frame_count,
  input  logic [6:0]       holding_width_blocks,
  input  logic [6:0]       holding_height_blocks,
  input  logic [10:0]      holding_src_width,
  input  logic [10:0]      holding_src_height,
  input  logic [31:3]      holding_src_base,
  input  logic [15:3]      holding_src_stride,
  input  logic [8:0][31:0] holding_homography,
  input  logic [13:0]      holding_border,
  input  logic [4:0]       holding_damp,
  input  logic [7:0]       holding_eps,
  input  logic             config_request,
  output logic             config_ack,
  output logic             busy,
  input  logic             frame_out_done,
  input  logic             frame_weights_done,
  output logic             frame_start,
  output logic [6:0]       cfg_width_blocks,
  output logic [6:0]       cfg_height_blocks,
  output logic [10:0]      cfg_src_width,
  output logic [10:0]      cfg_src_height,
  output logic [31:0]      cfg_src_base,
  output logic [15:0]      cfg_src_stride,
  output logic [31:0]      cfg_h0,
  output logic [31:0]      cfg_h1,
  output logic [31:0]      cfg_h2,
  output logic [31:0]      cfg_h3,
  output logic [31:0]      cfg_h4,
  output logic [31:0]      cfg_h5,
  output logic [31:0]      cfg_h6,
  output logic [31:0]      cfg_h7,
  output logic [31:0]      cfg_h8,
  output logic [13:0]      cfg_border,
  output logic [4:0]       cfg_damp,
  output logic [7:0]       cfg_eps,
  output logic             weights_valid
);

  // Request synchronizer
  logic request_seen;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (request_seen)
  );

  // Frame state
  logic        frame_running;
  logic        out_seen;
  logic        weights_seen;
  logic [15:0] frames_left;

  logic        take;
  logic        start;
  logic        complete;
  logic        size_changed;
  logic [15:0] frames_left_next;
  logic        running_next;

  assign take = request_seen && !config_ack && !frame_running;
  assign start = !frame_running && frames_left != 16'd0 && !take;
  assign complete = frame_running && (out_seen || frame_out_done) && (weights_seen || frame_weights_done);

  assign size_changed = holding_width_blocks != cfg_width_blocks
                     || holding_height_blocks != cfg_height_blocks;

  always_comb begin
    frames_left_next = frames_left;
    if (take) begin
      frames_left_next = holding_frame_count;
    end else if (start) begin
      frames_left_next = frames_left - 16'd1;
    end
  end

  assign running_next = start || (frame_running && !complete);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_running <= 1'b0;
      out_seen <= 1'b0;
      weights_seen <= 1'b0;
      frames_left <= '0;
      frame_start <= 1'b0;
      busy <= 1'b0;
      config_ack <= 1'b0;
      weights_valid <= 1'b0;
    end else begin
      frame_running <= running_next;
      out_seen <= !start && (out_seen || frame_out_done);
      weights_seen <= !start && (weights_seen || frame_weights_done);
      frames_left <= frames_left_next;
      frame_start <= start;
      busy <= running_next || frames_left_next != 16'd0;
      if (take) begin
        config_ack <= 1'b1;
      end else if (!request_seen) begin
        config_ack <= 1'b0;
      end
      if (take && size_changed) begin
        weights_valid <= 1'b0;
      end else if (complete) begin
        weights_valid <= 1'b1;
      end
    end
  end

  // Shadow set
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  logic [31:3] shadow_src_base;
  logic [15:3] shadow_src_stride;

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width_blocks <= '0;
      cfg_height_blocks <= '0;
      cfg_src_width <= '0;
      cfg_src_height <= '0;
      shadow_src_base <= '0;
      shadow_src_stride <= '0;
      cfg_h0 <= '0;
      cfg_h1 <= '0;
      cfg_h2 <= '0;
      cfg_h3 <= '0;
      cfg_h4 <= '0;
      cfg_h5 <= '0;
      cfg_h6 <= '0;
      cfg_h7 <= '0;
      cfg_h8 <= '0;
      cfg_border <= '0;
      cfg_damp <= '0;
      cfg_eps <= '0;
    end else begin
      cfg_width_blocks <= holding_width_blocks;
      cfg_height_blocks <= holding_height_blocks;
      cfg_src_width <= holding_src_width;
      cfg_src_height <= holding_src_height;
      shadow_src_base <= holding_src_base;
      shadow_src_stride <= holding_src_stride;
      cfg_h0 <= holding_homography[0];
      cfg_h1 <= holding_homography[1];
      cfg_h2 <= holding_homography[2];
      cfg_h3 <= holding_homography[3];
      cfg_h4 <= holding_homography[4];
      cfg_h5 <= holding_homography[5];
      cfg_h6 <= holding_homography[6];
      cfg_h7 <= holding_homography[7];
      cfg_h8 <= holding_homography[8];
      cfg_border <= holding_border;
      cfg_damp <= holding_damp;
      cfg_eps <= holding_eps;
    end
  end

  assign cfg_src_base = {shadow_src_base, 3'd0};
  assign cfg_src_stride = {shadow_src_stride, 3'd0};

  // Completion pulses belong to a running frame, one of each
  assert property (@(posedge clk) disable iff (!rst_n) !frame_out_done || (frame_running && !out_seen));
  assert property (@(posedge clk) disable iff (!rst_n) !frame_weights_done || (frame_running && !weights_seen));

endmodule
