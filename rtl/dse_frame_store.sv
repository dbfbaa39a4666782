// Two frame buffers, each written by the ingress and read by the walk or the emission.
module dse_frame_store (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_buffer,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_data,

  input  logic         walk_read,
  input  logic         walk_buffer,
  input  logic [5:0]   walk_addr,
  output logic [255:0] walk_data,

  input  logic         emit_read,
  input  logic         emit_buffer,
  input  logic [5:0]   emit_addr,
  output logic [255:0] emit_data
);

  logic [1:0][255:0] read_data;

  // Ownership keeps the three requests on different buffers, so the order below never arbitrates.
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic       write_here;
    logic       emit_here;
    logic       walk_here;
    logic [5:0] addr;

    assign write_here = write_valid & (write_buffer == 1'(i));
    assign emit_here = emit_read & (emit_buffer == 1'(i));
    assign walk_here = walk_read & (walk_buffer == 1'(i));
    assign addr = write_here ? write_addr : (emit_here ? emit_addr : walk_addr);

    dse_sram_64x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (write_here | emit_here | walk_here),
      .we      (write_here),
      .addr    (addr),
      .wdata   (write_data),
      .rdata   (read_data[i])
    );
  end

  assign walk_data = read_data[walk_buffer];
  assign emit_data = read_data[emit_buffer];

endmodule
