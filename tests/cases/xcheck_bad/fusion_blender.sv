// Deliberately broken stand-in for the four-state check: out_valid loads
// from a register that no reset reaches, so it is unknown after reset
module fusion_blender #(
  parameter int STRIP_BLOCKS = 8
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
  logic [1:0] core_sync;
  logic pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync <= 2'b00;
      fetch_rsp_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      core_sync <= {core_sync[0], 1'b1};
      fetch_rsp_ready <= core_sync[1];
      out_valid <= pending;
    end
  end

  assign fetch_req_valid = 1'b0;
  assign fetch_req_addr = '0;
  assign sv_ready = 1'b0;
  assign out_data = '0;
  assign hreadyout = 1'b1;
  assign hrdata = '0;
  assign hresp = 1'b0;
  assign scan_out = '0;
endmodule
