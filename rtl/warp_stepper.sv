// Projective accumulators x', y' and w' of the pixel about to issue
module warp_stepper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        step,
  input  logic [31:0] restart_x,
  input  logic [31:0] restart_y,
  input  logic [31:0] restart_w,
  input  logic [31:0] cfg_h0,
  input  logic [31:0] cfg_h3,
  input  logic [31:0] cfg_h6,
  output logic [31:0] coord_x,
  output logic [31:0] coord_y,
  output logic [31:0] coord_w
);

  logic step_clk;

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (restart || step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // The add and the restart multiplexer are the whole loop, so nothing else may go in here
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_x <= 32'd0;
      coord_y <= 32'd0;
      coord_w <= 32'd0;
    end else begin
      coord_x <= restart ? restart_x : coord_x + cfg_h0;
      coord_y <= restart ? restart_y : coord_y + cfg_h3;
      coord_w <= restart ? restart_w : coord_w + cfg_h6;
    end
  end

endmodule
