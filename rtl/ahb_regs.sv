// AHB-Lite register file on hclk. Every transfer takes no wait state, a
// write lands at the end of its data phase, and read data is registered at
// the end of the address phase from the registers' next values, so a read
// right after a write sees the new value. A commit of a legal frame copies
// the live registers into the holding set and offers it to config_sync with
// a request that stays high until the synchronized acknowledge comes back.
module ahb_regs (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_en,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic [31:0]      hrdata,
  output logic             hresp,
  output logic [15:0]      holding_frame_count,
  output logic [6:0]       holding_width_blocks,
  output logic [6:0]       holding_height_blocks,
  output logic [10:0]      holding_src_width,
  output logic [10:0]      holding_src_height,
  output logic [31:3]      holding_src_base,
  output logic [15:3]      holding_src_stride,
  output logic [8:0][31:0] holding_homography,
  output logic [13:0]      holding_border,
  output logic [4:0]       holding_damp,
  output logic [7:0]       holding_eps,
  output logic             config_request,
  input  logic             config_ack,
  input  logic             core_rst_n,
  input  logic             core_busy,
  input  logic             core_weights_valid
);

  localparam logic [9:0] INDEX_CTRL        = 10'd0;
  localparam logic [9:0] INDEX_STATUS      = 10'd1;
  localparam logic [9:0] INDEX_FRAME_COUNT = 10'd3;
  localparam logic [9:0] INDEX_OUT_SIZE    = 10'd4;
  localparam logic [9:0] INDEX_SRC_SIZE    = 10'd5;
  localparam logic [9:0] INDEX_SRC_BASE    = 10'd6;
  localparam logic [9:0] INDEX_SRC_STRIDE  = 10'd7;
  localparam logic [9:0] INDEX_H0          = 10'd8;
  localparam logic [9:0] INDEX_BORDER      = 10'd17;
  localparam logic [9:0] INDEX_FILTER      = 10'd18;

  localparam logic [8:0][31:0] HOMOGRAPHY_RESET = {
    32'h4000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0001_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0001_0000
  };

  // Address phase
  logic       transfer;
  logic       write_pending;
  logic [9:0] write_index;

  assign transfer = hsel && hready && htrans[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      write_index <= '0;
    end else begin
      write_pending <= transfer && hwrite && hsize == 3'b010 && haddr[1:0] == 2'b00;
      write_index <= haddr[11:2];
    end
  end

  // Data phase write selects
  logic write_ctrl;
  logic write_status;
  logic write_frame_count;
  logic write_out_size;
  logic write_src_size;
  logic write_src_base;
  logic write_src_stride;
  logic write_border;
  logic write_filter;
  logic [8:0] write_homography;

  assign write_ctrl        = write_pending && write_index == INDEX_CTRL;
  assign write_status      = write_pending && write_index == INDEX_STATUS;
  assign write_frame_count = write_pending && write_index == INDEX_FRAME_COUNT;
  assign write_out_size    = write_pending && write_index == INDEX_OUT_SIZE;
  assign write_src_size    = write_pending && write_index == INDEX_SRC_SIZE;
  assign write_src_base    = write_pending && write_index == INDEX_SRC_BASE;
  assign write_src_stride  = write_pending && write_index == INDEX_SRC_STRIDE;
  assign write_border      = write_pending && write_index == INDEX_BORDER;
  assign write_filter      = write_pending && write_index == INDEX_FILTER;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      write_homography[i] = write_pending && write_index == INDEX_H0 + 10'(i);
    end
  end

  // Live registers
  logic [15:0]      frame_count;
  logic [10:0]      out_width;
  logic [10:0]      out_height;
  logic [10:0]      src_width;
  logic [10:0]      src_height;
  logic [31:3]      src_base;
  logic [15:3]      src_stride;
  logic [8:0][31:0] homography;
  logic [13:0]      border;
  logic [4:0]       damp;
  logic [7:0]       eps;

  logic [15:0]      frame_count_next;
  logic [10:0]      out_width_next;
  logic [10:0]      out_height_next;
  logic [10:0]      src_width_next;
  logic [10:0]      src_height_next;
  logic [31:3]      src_base_next;
  logic [15:3]      src_stride_next;
  logic [8:0][31:0] homography_next;
  logic [13:0]      border_next;
  logic [4:0]       damp_next;
  logic [7:0]       eps_next;

  always_comb begin
    frame_count_next = write_frame_count ? hwdata[15:0] : frame_count;
    out_width_next = write_out_size ? hwdata[10:0] : out_width;
    out_height_next = write_out_size ? hwdata[26:16] : out_height;
    src_width_next = write_src_size ? hwdata[10:0] : src_width;
    src_height_next = write_src_size ? hwdata[26:16] : src_height;
    src_base_next = write_src_base ? hwdata[31:3] : src_base;
    src_stride_next = write_src_stride ? hwdata[15:3] : src_stride;
    border_next = write_border ? hwdata[13:0] : border;
    damp_next = write_filter ? hwdata[4:0] : damp;
    eps_next = write_filter ? hwdata[15:8] : eps;
    for (int i = 0; i < 9; i++) begin
      homography_next[i] = write_homography[i] ? hwdata : homography[i];
    end
  end

  logic register_clk;

  clock_gate u_register_gate (
    .clk       (hclk),
    .enable    (write_pending),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk or negedge hresetn) begin
    if (!hresetn) begin
      frame_count <= '0;
      out_width <= '0;
      out_height <= '0;
      src_width <= '0;
      src_height <= '0;
      src_base <= '0;
      src_stride <= '0;
      homography <= HOMOGRAPHY_RESET;
      border <= '0;
      damp <= 5'd8;
      eps <= 8'h10;
    end else begin
      frame_count <= frame_count_next;
      out_width <= out_width_next;
      out_height <= out_height_next;
      src_width <= src_width_next;
      src_height <= src_height_next;
      src_base <= src_base_next;
      src_stride <= src_stride_next;
      homography <= homography_next;
      border <= border_next;
      damp <= damp_next;
      eps <= eps_next;
    end
  end

  // Core status
  logic core_running_seen;
  logic busy_seen;
  logic weights_valid_seen;
  logic ack_seen;

  sync_cell u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_running_seen)
  );

  sync_cell u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_busy),
    .q     (busy_seen)
  );

  sync_cell u_weights_valid_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_weights_valid),
    .q     (weights_valid_seen)
  );

  // The acknowledge synchronizer is kept out of hresetn. An acknowledge
  // raised before the reset must still be seen falling, or a commit right
  // after the reset could change the holding set while the core acknowledges.
  sync_cell u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (config_ack),
    .q     (ack_seen)
  );

  // Commit and handshake
  logic size_legal;
  logic commit;
  logic handshake_open;
  logic copy_accept;
  logic copy_pending;
  logic copy_pending_next;
  logic size_error;
  logic size_error_next;
  logic commit_lost;
  logic commit_lost_next;

  assign size_legal = out_width[3:0] == 4'd0 && out_width >= 11'd16 && out_width <= 11'd1280
                   && out_height[3:0] == 4'd0 && out_height >= 11'd16 && out_height <= 11'd1024
                   && src_width != 11'd0 && src_height != 11'd0;

  assign commit = write_ctrl && hwdata[0];
  assign handshake_open = copy_pending || config_request || ack_seen;
  assign copy_accept = commit && !handshake_open && size_legal;

  assign copy_pending_next = copy_accept || (copy_pending && !ack_seen);
  assign size_error_next = (size_error && !(write_status && hwdata[3]))
                        || (commit && !handshake_open && !size_legal);
  assign commit_lost_next = (commit_lost && !(write_status && hwdata[4]))
                         || (commit && handshake_open);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      copy_pending <= 1'b0;
      config_request <= 1'b0;
      size_error <= 1'b0;
      commit_lost <= 1'b0;
    end else begin
      copy_pending <= copy_pending_next;
      config_request <= copy_pending && !ack_seen;
      size_error <= size_error_next;
      commit_lost <= commit_lost_next;
    end
  end

  // Holding set
  logic holding_clk;

  clock_gate u_holding_gate (
    .clk       (hclk),
    .enable    (copy_accept),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  // Left without reset because the core may be taking this set while
  // hresetn is low.
  always_ff @(posedge holding_clk) begin
    holding_frame_count <= frame_count;
    holding_width_blocks <= out_width[10:4];
    holding_height_blocks <= out_height[10:4];
    holding_src_width <= src_width;
    holding_src_height <= src_height;
    holding_src_base <= src_base;
    holding_src_stride <= src_stride;
    holding_homography <= homography;
    holding_border <= border;
    holding_damp <= damp;
    holding_eps <= eps;
  end

  // Read data
  logic [9:0]  read_index;
  logic [9:0]  read_homography;
  logic [31:0] status_next;
  logic [31:0] read_value;

  assign read_index = haddr[11:2];
  assign read_homography = read_index - INDEX_H0;

  assign status_next = {26'd0,
                        weights_valid_seen,
                        commit_lost_next,
                        size_error_next,
                        copy_pending_next,
                        copy_pending_next || config_request || ack_seen || busy_seen,
                        !core_running_seen};

  always_comb begin
    read_value = '0;
    case (read_index)
      INDEX_STATUS:      read_value = status_next;
      INDEX_FRAME_COUNT: read_value = {16'd0, frame_count_next};
      INDEX_OUT_SIZE:    read_value = {5'd0, out_height_next, 5'd0, out_width_next};
      INDEX_SRC_SIZE:    read_value = {5'd0, src_height_next, 5'd0, src_width_next};
      INDEX_SRC_BASE:    read_value = {src_base_next, 3'd0};
      INDEX_SRC_STRIDE:  read_value = {16'd0, src_stride_next, 3'd0};
      INDEX_BORDER:      read_value = {18'd0, border_next};
      INDEX_FILTER:      read_value = {16'd0, eps_next, 3'd0, damp_next};
      default: begin
        if (read_homography < 10'd9) begin
          read_value = homography_next[read_homography[3:0]];
        end
      end
    endcase
  end

  // Every output of the block leaves a flop, the constant ones included.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hrdata <= (transfer && !hwrite) ? read_value : 32'd0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

endmodule
