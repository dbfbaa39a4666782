// Wrapper of the 256x128 table macro.
module dse_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Macro idles while the chains shift
  logic chip_enable;

  assign chip_enable = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
