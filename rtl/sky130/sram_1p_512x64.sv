module sram_1p_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_en,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic [63:0] held_data;

  // Two macros side by side on their read-write port, read port unused
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
    .clk0   (clk),
    .csb0   (!enable),
    .web0   (!write_en),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (write_data[31:0]),
    .dout0  (macro_data[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
    .clk0   (clk),
    .csb0   (!enable),
    .web0   (!write_en),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (write_data[63:32]),
    .dout0  (macro_data[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // This macro drives its data only from the falling edge after the read
  // edge to just past the next rising edge. We pass it straight through in
  // the cycle after a read and keep a copy, taken at that next rising edge,
  // for later cycles.
  always_ff @(posedge clk) begin
    read_pending <= enable && !write_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      held_data <= macro_data;
    end
  end

  assign read_data = read_pending ? macro_data : held_data;

endmodule
