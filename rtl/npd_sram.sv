// One SRAM of the kit: a 256 x 128 in the base, a 256 x 256 that holds two
// 128-bit SRAM words side by side in the wide derivative (NPD_WIDE_SRAM)
`ifdef NPD_WIDE_SRAM
module npd_sram
  import npd_pkg::*;
(
  input  logic                      clk,
  input  logic                      chip_enable,
  input  logic                      write_enable,
  input  logic [SRAM_ADDR_BITS-1:0] address,
  input  logic [2*SRAM_BITS-1:0]    write_data,
  output logic [2*SRAM_BITS-1:0]    read_data
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
`else
module npd_sram
  import npd_pkg::*;
(
  input  logic                      clk,
  input  logic                      chip_enable,
  input  logic                      write_enable,
  input  logic [SRAM_ADDR_BITS-1:0] address,
  input  logic [SRAM_BITS-1:0]      write_data,
  output logic [SRAM_BITS-1:0]      read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
`endif
