module packet_buffer #(
  parameter int BEAMS = 4,
  localparam int BANKS = (BEAMS + 1) / 2
) (
  input  logic                   core_clk,
  input  logic [BANKS*8-1:0]     write_enable,
  input  logic [BANKS*8*7-1:0]   write_address,
  input  logic [BANKS*8*64-1:0]  write_data,
  input  logic [BANKS*8*64-1:0]  write_mask,
  input  logic                   eth_clk,
  input  logic [BANKS-1:0]       read_enable,
  input  logic [6:0]             read_address,
  output logic [BANKS*8*64-1:0]  read_data
);

  // bank k holds beams 2k and 2k+1, one 64-bit column of each row per macro
  for (genvar m = 0; m < BANKS * 8; m++) begin : g_macro
    regfile_128x64 u_regfile (
      .wclk (core_clk),
      .wen  (write_enable[m]),
      .waddr(write_address[7*m +: 7]),
      .wdata(write_data[64*m +: 64]),
      .wmask(write_mask[64*m +: 64]),
      .rclk (eth_clk),
      .ren  (read_enable[m / 8]),
      .raddr(read_address),
      .rdata(read_data[64*m +: 64])
    );
  end

endmodule
