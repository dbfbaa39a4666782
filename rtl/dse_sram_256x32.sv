// Wrapper of the 256x32 table macro.
module dse_sram_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  // Macro idles while the chains shift
  logic chip_enable;

  assign chip_enable = ce & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
