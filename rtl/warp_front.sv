// Warp front: IR samples in processing order, fetched, warped and interpolated
module warp_front #(
  parameter int STRIP_BLOCKS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [6:0]  cfg_width_blocks,
  input  logic [6:0]  cfg_height_blocks,
  input  logic [10:0] cfg_src_width,
  input  logic [10:0] cfg_src_height,
  input  logic [31:0] cfg_src_base,
  input  logic [15:0] cfg_src_stride,
  input  logic [31:0] cfg_h0,
  input  logic [31:0] cfg_h1,
  input  logic [31:0] cfg_h2,
  input  logic [31:0] cfg_h3,
  input  logic [31:0] cfg_h4,
  input  logic [31:0] cfg_h5,
  input  logic [31:0] cfg_h6,
  input  logic [31:0] cfg_h7,
  input  logic [31:0] cfg_h8,
  input  logic [13:0] cfg_border,
  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [31:0] fetch_req_addr,
  input  logic        fetch_rsp_valid,
  output logic        fetch_rsp_ready,
  input  logic [63:0] fetch_rsp_data,
  output logic        sample_valid,
  input  logic        sample_ready,
  output logic [13:0] sample_data
);

  // Sequencer to stepper, divider and ring
  logic              step_restart;
  logic              step_issue;
  logic              step_first;
  logic [31:0]       restart_x;
  logic [31:0]       restart_y;
  logic [31:0]       restart_w;
  logic [24:0]       row_ylo;
  logic [24:0]       row_yhi;
  logic              credit_ok;
  logic              ring_restart;
  logic [11:0]       ring_restart_row;
  logic              ring_restart_done;
  logic              keep_valid;
  logic [11:0]       keep_row;
  logic [2:0]        fill_valid;
  logic [2:0][11:0]  fill_rhi;
  logic [2:0][17:0]  fill_x0;
  logic [11:0]       ring_low;
  logic [11:0]       ring_end;

  // Stepper to divider to interpolator
  logic [31:0]       coord_x;
  logic [31:0]       coord_y;
  logic [31:0]       coord_w;
  logic              divided_valid;
  logic [24:0]       divided_x;
  logic [24:0]       divided_y;
  logic [3:0]        slot_even;
  logic [3:0]        slot_odd;

  // Ring tags and banks
  logic [17:0][15:0] slot_x0;
  logic [17:0][11:0] slot_row;
  logic [3:0]        cache_write_en;
  logic [8:0]        cache_write_addr;
  logic [31:0]       cache_write_even;
  logic [31:0]       cache_write_odd;
  logic [3:0]        bank_read_en;
  logic [3:0][8:0]   bank_read_addr;
  logic [3:0][31:0]  bank_read_data;

  frame_sequencer #(
    .STRIP_BLOCKS (STRIP_BLOCKS)
  ) u_frame_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .cfg_width_blocks  (cfg_width_blocks),
    .cfg_height_blocks (cfg_height_blocks),
    .cfg_src_height    (cfg_src_height),
    .cfg_h0            (cfg_h0),
    .cfg_h1            (cfg_h1),
    .cfg_h2            (cfg_h2),
    .cfg_h3            (cfg_h3),
    .cfg_h4            (cfg_h4),
    .cfg_h5            (cfg_h5),
    .cfg_h6            (cfg_h6),
    .cfg_h7            (cfg_h7),
    .cfg_h8            (cfg_h8),
    .credit_ok         (credit_ok),
    .ring_low          (ring_low),
    .ring_end          (ring_end),
    .ring_restart_done (ring_restart_done),
    .ring_restart      (ring_restart),
    .ring_restart_row  (ring_restart_row),
    .keep_valid        (keep_valid),
    .keep_row          (keep_row),
    .fill_valid        (fill_valid),
    .fill_rhi          (fill_rhi),
    .fill_x0           (fill_x0),
    .step_restart      (step_restart),
    .step_issue        (step_issue),
    .step_first        (step_first),
    .restart_x         (restart_x),
    .restart_y         (restart_y),
    .restart_w         (restart_w),
    .row_ylo           (row_ylo),
    .row_yhi           (row_yhi)
  );

  warp_stepper u_warp_stepper (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (step_restart),
    .step      (step_issue),
    .restart_x (restart_x),
    .restart_y (restart_y),
    .restart_w (restart_w),
    .cfg_h0    (cfg_h0),
    .cfg_h3    (cfg_h3),
    .cfg_h6    (cfg_h6),
    .coord_x   (coord_x),
    .coord_y   (coord_y),
    .coord_w   (coord_w)
  );

  warp_divide u_warp_divide (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue         (step_issue),
    .issue_first   (step_first),
    .row_ylo       (row_ylo),
    .row_yhi       (row_yhi),
    .coord_x       (coord_x),
    .coord_y       (coord_y),
    .coord_w       (coord_w),
    .divided_valid (divided_valid),
    .divided_x     (divided_x),
    .divided_y     (divided_y),
    .slot_even     (slot_even),
    .slot_odd      (slot_odd)
  );

  tile_fetch u_tile_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_src_width     (cfg_src_width),
    .cfg_src_height    (cfg_src_height),
    .cfg_src_base      (cfg_src_base),
    .cfg_src_stride    (cfg_src_stride),
    .ring_restart      (ring_restart),
    .ring_restart_row  (ring_restart_row),
    .ring_restart_done (ring_restart_done),
    .keep_valid        (keep_valid),
    .keep_row          (keep_row),
    .fill_valid        (fill_valid),
    .fill_rhi          (fill_rhi),
    .fill_x0           (fill_x0),
    .ring_low          (ring_low),
    .ring_end          (ring_end),
    .slot_x0           (slot_x0),
    .slot_row          (slot_row),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_addr    (fetch_req_addr),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_ready   (fetch_rsp_ready),
    .fetch_rsp_data    (fetch_rsp_data),
    .cache_write_en    (cache_write_en),
    .cache_write_addr  (cache_write_addr),
    .cache_write_even  (cache_write_even),
    .cache_write_odd   (cache_write_odd)
  );

  line_cache u_line_cache (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_en   (cache_write_en),
    .write_addr (cache_write_addr),
    .write_even (cache_write_even),
    .write_odd  (cache_write_odd),
    .read_en    (bank_read_en),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data)
  );

  bilinear_interp u_bilinear_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_src_width  (cfg_src_width),
    .cfg_src_height (cfg_src_height),
    .cfg_border     (cfg_border),
    .divided_valid  (divided_valid),
    .divided_x      (divided_x),
    .divided_y      (divided_y),
    .slot_even      (slot_even),
    .slot_odd       (slot_odd),
    .slot_x0        (slot_x0),
    .slot_row       (slot_row),
    .ring_low       (ring_low),
    .ring_end       (ring_end),
    .bank_read_en   (bank_read_en),
    .bank_read_addr (bank_read_addr),
    .bank_read_data (bank_read_data),
    .issue          (step_issue),
    .credit_ok      (credit_ok),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data)
  );

endmodule
