// Unfolded sum of the kept bytes of a beat, taken as big-endian 16-bit words.
module dse_byte_sum (
  input  logic [255:0] data,
  input  logic [31:0]  keep,
  output logic [19:0]  sum
);

  // Carry-save tree of 3:2 compressors, operand count per level
  localparam int LEVELS = 6;
  localparam int COUNT [LEVELS+1] = '{16, 11, 8, 6, 4, 3, 2};

  logic [15:0][19:0] words;

  for (genvar i = 0; i < 16; i++) begin : g_word
    assign words[i] = {4'd0, data[16*i +: 8] & {8{keep[2*i]}}, data[16*i+8 +: 8] & {8{keep[2*i+1]}}};
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int GROUPS = COUNT[l] / 3;
    localparam int REST = COUNT[l] % 3;

    // The tree narrows level by level, so the upper slots of each level are unused zeros.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0][19:0] level_in;
    logic [15:0][19:0] level_out;
    /* verilator lint_on UNUSEDSIGNAL */

    if (l == 0) begin : g_first
      assign level_in = words;
    end else begin : g_next
      assign level_in = g_level[l-1].level_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [19:0] a;
      logic [19:0] b;
      logic [19:0] c;

      assign a = level_in[3*g];
      assign b = level_in[3*g+1];
      assign c = level_in[3*g+2];
      assign level_out[2*g] = a ^ b ^ c;
      assign level_out[2*g+1] = {(a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]), 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign level_out[2*GROUPS+r] = level_in[3*GROUPS+r];
    end

    for (genvar u = COUNT[l+1]; u < 16; u++) begin : g_unused
      assign level_out[u] = '0;
    end
  end

  assign sum = g_level[LEVELS-1].level_out[0] + g_level[LEVELS-1].level_out[1];

endmodule
