module sram_2p_512x32 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        read_pending;
  logic [31:0] held_data;

  // Port 0 writes, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_en),
    .addr1  (read_addr),
    .dout1  (macro_data)
  );

  // This macro drives its data only from the falling edge after the read
  // edge to just past the next rising edge. We pass it straight through in
  // the cycle after a read and keep a copy, taken at that next rising edge,
  // for later cycles.
  always_ff @(posedge clk) begin
    read_pending <= read_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      held_data <= macro_data;
    end
  end

  assign read_data = read_pending ? macro_data : held_data;

endmodule
