// Top of the fusion blender. The AHB register file and the register crossing
// feed the warp front and the back half, which run on the core clock from
// the synchronized core reset.
module fusion_blender #(
  parameter int STRIP_BLOCKS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [31:0] fetch_req_addr,
  input  logic        fetch_rsp_valid,
  output logic        fetch_rsp_ready,
  input  logic [63:0] fetch_rsp_data,
  input  logic        sv_valid,
  output logic        sv_ready,
  input  logic [15:0] sv_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int PROC_BLOCKS = STRIP_BLOCKS + 2;

  // Core reset
  logic reset_released;
  logic core_rst_n;

  sync_cell u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_released)
  );

  // Scan bypass
  assign core_rst_n = test_mode ? rst_n : reset_released;

  // The chains are stitched in the layout, which drives these pins.
  assign scan_out = 8'd0;

  // Register file
  logic [15:0]      holding_frame_count;
  logic [6:0]       holding_width_blocks;
  logic [6:0]       holding_height_blocks;
  logic [10:0]      holding_src_width;
  logic [10:0]      holding_src_height;
  logic [31:3]      holding_src_base;
  logic [15:3]      holding_src_stride;
  logic [8:0][31:0] holding_homography;
  logic [13:0]      holding_border;
  logic [4:0]       holding_damp;
  logic [7:0]       holding_eps;
  logic             config_request;
  logic             config_ack;
  logic             core_busy;
  logic             weights_valid;

  ahb_regs u_ahb_regs (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .scan_en               (scan_en),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hrdata                (hrdata),
    .hresp                 (hresp),
    .holding_frame_count   (holding_frame_count),
    .holding_width_blocks  (holding_width_blocks),
    .holding_height_blocks (holding_height_blocks),
    .holding_src_width     (holding_src_width),
    .holding_src_height    (holding_src_height),
    .holding_src_base      (holding_src_base),
    .holding_src_stride    (holding_src_stride),
    .holding_homography    (holding_homography),
    .holding_border        (holding_border),
    .holding_damp          (holding_damp),
    .holding_eps           (holding_eps),
    .config_request        (config_request),
    .config_ack            (config_ack),
    .core_rst_n            (core_rst_n),
    .core_busy             (core_busy),
    .core_weights_valid    (weights_valid)
  );

  // Core configuration
  logic        frame_start;
  logic        frame_out_done;
  logic        frame_weights_done;
  logic [6:0]  cfg_width_blocks;
  logic [6:0]  cfg_height_blocks;
  logic [10:0] cfg_src_width;
  logic [10:0] cfg_src_height;
  logic [31:0] cfg_src_base;
  logic [15:0] cfg_src_stride;
  logic [31:0] cfg_h0;
  logic [31:0] cfg_h1;
  logic [31:0] cfg_h2;
  logic [31:0] cfg_h3;
  logic [31:0] cfg_h4;
  logic [31:0] cfg_h5;
  logic [31:0] cfg_h6;
  logic [31:0] cfg_h7;
  logic [31:0] cfg_h8;
  logic [13:0] cfg_border;
  logic [4:0]  cfg_damp;
  logic [7:0]  cfg_eps;

  config_sync u_config_sync (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .holding_frame_count   (holding_frame_count),
    .holding_width_blocks  (holding_width_blocks),
    .holding_height_blocks (holding_height_blocks),
    .holding_src_width     (holding_src_width),
    .holding_src_height    (holding_src_height),
    .holding_src_base      (holding_src_base),
    .holding_src_stride    (holding_src_stride),
    .holding_homography    (holding_homography),
    .holding_border        (holding_border),
    .holding_damp          (holding_damp),
    .holding_eps           (holding_eps),
    .config_request        (config_request),
    .config_ack            (config_ack),
    .busy                  (core_busy),
    .frame_out_done        (frame_out_done),
    .frame_weights_done    (frame_weights_done),
    .frame_start           (frame_start),
    .cfg_width_blocks      (cfg_width_blocks),
    .cfg_height_blocks     (cfg_height_blocks),
    .cfg_src_width         (cfg_src_width),
    .cfg_src_height        (cfg_src_height),
    .cfg_src_base          (cfg_src_base),
    .cfg_src_stride        (cfg_src_stride),
    .cfg_h0                (cfg_h0),
    .cfg_h1                (cfg_h1),
    .cfg_h2                (cfg_h2),
    .cfg_h3                (cfg_h3),
    .cfg_h4                (cfg_h4),
    .cfg_h5                (cfg_h5),
    .cfg_h6                (cfg_h6),
    .cfg_h7                (cfg_h7),
    .cfg_h8                (cfg_h8),
    .cfg_border            (cfg_border),
    .cfg_damp              (cfg_damp),
    .cfg_eps               (cfg_eps),
    .weights_valid         (weights_valid)
  );

  // Warp front
  logic        sample_valid;
  logic        sample_ready;
  logic [13:0] sample_data;

  warp_front #(
    .STRIP_BLOCKS (STRIP_BLOCKS)
  ) u_warp_front (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .cfg_width_blocks  (cfg_width_blocks),
    .cfg_height_blocks (cfg_height_blocks),
    .cfg_src_width     (cfg_src_width),
    .cfg_src_height    (cfg_src_height),
    .cfg_src_base      (cfg_src_base),
    .cfg_src_stride    (cfg_src_stride),
    .cfg_h0            (cfg_h0),
    .cfg_h1            (cfg_h1),
    .cfg_h2            (cfg_h2),
    .cfg_h3            (cfg_h3),
    .cfg_h4            (cfg_h4),
    .cfg_h5            (cfg_h5),
    .cfg_h6            (cfg_h6),
    .cfg_h7            (cfg_h7),
    .cfg_h8            (cfg_h8),
    .cfg_border        (cfg_border),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_addr    (fetch_req_addr),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_ready   (fetch_rsp_ready),
    .fetch_rsp_data    (fetch_rsp_data),
    .sample_valid      (sample_valid),
    .sample_ready      (sample_ready),
    .sample_data       (sample_data)
  );

  // Pixel pairs
  logic        delay_space;
  logic        row_coefficients_done;
  logic        pair_valid;
  logic        pair_block_first;
  logic        pair_block_last;
  logic        pair_row_last;
  logic [3:0]  pair_column;
  logic [13:0] pair_ir;
  logic [15:0] pair_sv;
  logic        delay_push;

  pixel_join #(
    .STRIP_BLOCKS (STRIP_BLOCKS)
  ) u_pixel_join (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .frame_start           (frame_start),
    .cfg_width_blocks      (cfg_width_blocks),
    .cfg_height_blocks     (cfg_height_blocks),
    .sample_valid          (sample_valid),
    .sample_ready          (sample_ready),
    .sample_data           (sample_data),
    .sv_valid              (sv_valid),
    .sv_ready              (sv_ready),
    .sv_data               (sv_data),
    .delay_space           (delay_space),
    .row_coefficients_done (row_coefficients_done),
    .pair_valid            (pair_valid),
    .pair_block_first      (pair_block_first),
    .pair_block_last       (pair_block_last),
    .pair_row_last         (pair_row_last),
    .pair_column           (pair_column),
    .pair_ir               (pair_ir),
    .pair_sv               (pair_sv),
    .delay_push            (delay_push)
  );

  // Block statistics
  logic       stats_valid;
  logic       stats_slot;
  logic [3:0] stats_column;
  logic [7:0] stats_guide;
  logic [5:0] stats_weight;
  logic       stats_row_done;

  block_stats #(
    .STRIP_BLOCKS (STRIP_BLOCKS)
  ) u_block_stats (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .pair_valid       (pair_valid),
    .pair_block_first (pair_block_first),
    .pair_block_last  (pair_block_last),
    .pair_row_last    (pair_row_last),
    .pair_column      (pair_column),
    .pair_ir          (pair_ir),
    .pair_sv          (pair_sv),
    .stats_valid      (stats_valid),
    .stats_slot       (stats_slot),
    .stats_column     (stats_column),
    .stats_guide      (stats_guide),
    .stats_weight     (stats_weight),
    .stats_row_done   (stats_row_done)
  );

  // Guided filter
  logic                       weight_row_valid;
  logic [6*PROC_BLOCKS-1:0]   weight_row;
  logic                       weight_row_take;

  guided_filter #(
    .STRIP_BLOCKS (STRIP_BLOCKS)
  ) u_guided_filter (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .frame_start           (frame_start),
    .cfg_width_blocks      (cfg_width_blocks),
    .cfg_height_blocks     (cfg_height_blocks),
    .cfg_damp              (cfg_damp),
    .cfg_eps               (cfg_eps),
    .weights_valid         (weights_valid),
    .stats_valid           (stats_valid),
    .stats_slot            (stats_slot),
    .stats_column          (stats_column),
    .stats_guide           (stats_guide),
    .stats_weight          (stats_weight),
    .stats_row_done        (stats_row_done),
    .row_coefficients_done (row_coefficients_done),
    .weight_row_valid      (weight_row_valid),
    .weight_row            (weight_row),
    .weight_row_take       (weight_row_take),
    .frame_weights_done    (frame_weights_done)
  );

  // Pixel delay
  logic        delay_valid;
  logic [13:0] delay_ir;
  logic [15:0] delay_sv;
  logic        delay_pop;

  pixel_delay u_pixel_delay (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .delay_push  (delay_push),
    .pair_ir     (pair_ir),
    .pair_sv     (pair_sv),
    .delay_space (delay_space),
    .delay_valid (delay_valid),
    .delay_ir    (delay_ir),
    .delay_sv    (delay_sv),
    .delay_pop   (delay_pop)
  );

  // Blend
  blend #(
    .STRIP_BLOCKS (STRIP_BLOCKS)
  ) u_blend (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .cfg_width_blocks  (cfg_width_blocks),
    .cfg_height_blocks (cfg_height_blocks),
    .weight_row_valid  (weight_row_valid),
    .weight_row        (weight_row),
    .weight_row_take   (weight_row_take),
    .delay_valid       (delay_valid),
    .delay_ir          (delay_ir),
    .delay_sv          (delay_sv),
    .delay_pop         (delay_pop),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .frame_out_done    (frame_out_done)
  );

endmodule
