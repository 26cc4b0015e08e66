// Ring of IR rows in four two-port banks, bank = 2 * row parity + column parity
module line_cache (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      write_en,
  input  logic [8:0]      write_addr,
  input  logic [31:0]     write_even,
  input  logic [31:0]     write_odd,
  input  logic [3:0]      read_en,
  input  logic [3:0][8:0] read_addr,
  output logic [3:0][31:0] read_data
);

  sram_2p_512x32 u_cache_bank_0 (
    .clk        (clk),
    .write_en   (write_en[0]),
    .write_addr (write_addr),
    .write_data (write_even),
    .read_en    (read_en[0]),
    .read_addr  (read_addr[0]),
    .read_data  (read_data[0])
  );

  sram_2p_512x32 u_cache_bank_1 (
    .clk        (clk),
    .write_en   (write_en[1]),
    .write_addr (write_addr),
    .write_data (write_odd),
    .read_en    (read_en[1]),
    .read_addr  (read_addr[1]),
    .read_data  (read_data[1])
  );

  sram_2p_512x32 u_cache_bank_2 (
    .clk        (clk),
    .write_en   (write_en[2]),
    .write_addr (write_addr),
    .write_data (write_even),
    .read_en    (read_en[2]),
    .read_addr  (read_addr[2]),
    .read_data  (read_data[2])
  );

  sram_2p_512x32 u_cache_bank_3 (
    .clk        (clk),
    .write_en   (write_en[3]),
    .write_addr (write_addr),
    .write_data (write_odd),
    .read_en    (read_en[3]),
    .read_addr  (read_addr[3]),
    .read_data  (read_data[3])
  );

  // The macros do not resolve a read and a write of one address in one cycle
  for (genvar bank = 0; bank < 4; bank++) begin : collision_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(write_en[bank] && read_en[bank] && write_addr == read_addr[bank]))
      else $error("bank %0d read and written at one address in one cycle", bank);
  end

endmodule
