// Frame emission with option 82 or Relay-Forward insertion and length and checksum correction.
module dse_inserter
  import dse_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         emit_start,
  input  logic         emit_buffer,
  input  logic [1:0]   emit_mode,
  input  logic [11:0]  emit_length,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tuser_t       emit_user,          // sof is set again on each first beat
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]  emit_end_offset,
  input  logic [5:0]   emit_grow,
  input  logic [15:0]  emit_ip_length,
  input  logic [15:0]  emit_ip_checksum,
  input  logic [15:0]  emit_udp_length,
  input  logic [15:0]  emit_udp_checksum,
  input  logic [15:0]  emit_message_length,
  input  logic [255:0] emit_block,
  output logic         emit_idle,
  output logic [1:0]   emit_release,

  output logic         read_valid,
  output logic         read_buffer,
  output logic [5:0]   read_addr,
  input  logic [255:0] read_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic [30:0]  out_user
);

  localparam logic [1:0] MODE_PASS = 2'd0;
  localparam logic [1:0] MODE_V4 = 2'd1;
  localparam logic [1:0] MODE_V6 = 2'd2;

  // FRAME PARAMETERS
  logic [1:0]  mode;
  logic        dir;
  logic [4:0]  port;
  logic [11:0] svid;
  logic [11:0] cvid;
  logic [5:0]  end_word_index;
  logic [4:0]  grow;
  logic [15:0] ip_length;
  logic [15:0] ip_checksum;
  logic [15:0] udp_length;
  logic [15:0] udp_checksum;
  logic [15:0] message_length;
  logic [6:0]  in_words;
  logic [6:0]  out_words;
  logic [4:0]  last_bytes;
  logic [31:0] head_mask;                 // bytes of the End word ahead of the End option
  logic [31:0] block_mask_0;              // End word bytes taken from the block image
  logic [26:0] block_mask_1;              // bytes of the next word taken from the image
  logic        params_clk;

  logic [12:0] grown_length;
  logic [6:0]  block_reach;

  assign grown_length = {1'b0, emit_length} + ((emit_mode == MODE_PASS) ? 13'd0 : {7'd0, emit_grow});
  assign block_reach = {2'd0, emit_end_offset[4:0]} + {1'b0, emit_grow};

  dse_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (emit_start),
    .scan_en   (scan_en),
    .gated_clk (params_clk)
  );

  always_ff @(posedge params_clk) begin
    mode <= emit_mode;
    read_buffer <= emit_buffer;
    dir <= emit_user.dir;
    port <= emit_user.port;
    svid <= emit_user.svid;
    cvid <= emit_user.cvid;
    end_word_index <= emit_end_offset[10:5];
    grow <= emit_grow[4:0];
    ip_length <= emit_ip_length;
    ip_checksum <= emit_ip_checksum;
    udp_length <= emit_udp_length;
    udp_checksum <= emit_udp_checksum;
    message_length <= emit_message_length;
    in_words <= 7'((emit_length + 12'd31) >> 5);
    out_words <= 7'((grown_length + 13'd31) >> 5);
    last_bytes <= grown_length[4:0];
    for (int b = 0; b < 32; b++) begin
      head_mask[b] <= 5'(b) < emit_end_offset[4:0];
      block_mask_0[b] <= 7'(b) < block_reach;
    end
    for (int b = 0; b < 27; b++) begin
      block_mask_1[b] <= 7'(b + 32) < block_reach;
    end
  end

  // BEAT GENERATOR
  // A frame with option 82 first reads its End word again for the bytes ahead of the End option.
  // Relay-Forward output beat 2 holds the link and peer addresses and takes no input word,
  // which turns the 47-byte shift into a one-word delay and a 15-byte rotation.
  logic       advance;
  logic       gen_active;
  logic       gen_head;
  logic [6:0] gen_beat;
  logic [6:0] gen_word;
  logic       gen_read;
  logic       gen_shift;
  logic [4:0] gen_amount;
  logic       gen_last;
  logic       gen_final;
  logic       mode_v4;
  logic       mode_v6;

  assign advance = out_ready;
  assign mode_v4 = mode == MODE_V4;
  assign mode_v6 = mode == MODE_V6;

  always_comb begin
    gen_read = gen_word < in_words;
    gen_shift = 1'b1;
    gen_amount = 5'd0;
    if (gen_head) begin
      gen_read = 1'b1;
      gen_shift = 1'b0;
    end else if (mode_v6 & (gen_beat == 7'd2)) begin
      gen_read = 1'b0;
      gen_shift = 1'b0;
      gen_amount = 5'd26;
    end else if (mode_v6 & (gen_beat > 7'd2)) begin
      gen_amount = 5'd15;
    end else if (mode_v4 & (gen_beat >= {1'b0, end_word_index})) begin
      gen_amount = grow;
    end
    gen_last = ~gen_head & (gen_beat == out_words - 7'd1);
    gen_final = ~gen_head & gen_read & (gen_word == in_words - 7'd1);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gen_active <= 1'b0;
    end else if (emit_start) begin
      gen_active <= 1'b1;
      gen_head <= emit_mode == MODE_V4;
      gen_beat <= '0;
      gen_word <= '0;
    end else if (advance & gen_active & gen_head) begin
      gen_head <= 1'b0;
    end else if (advance & gen_active) begin
      gen_beat <= gen_beat + 7'd1;
      gen_word <= gen_word + {6'd0, gen_read};
      if (gen_last) begin
        gen_active <= 1'b0;
      end
    end
  end

  // READ STAGE
  // While the output stalls the word of this stage is read again, so the macro hold is never used.
  logic       m_valid;
  logic       m_head;
  logic       m_read;
  logic       m_shift;
  logic [4:0] m_amount;
  logic       m_last;
  logic       m_final;
  logic [6:0] m_beat;
  logic [5:0] m_word;

  assign read_valid = advance ? (gen_active & gen_read) : (m_valid & m_read);
  assign read_addr = advance ? (gen_head ? end_word_index : gen_word[5:0]) : m_word;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      m_valid <= 1'b0;
    end else if (advance) begin
      m_valid <= gen_active;
      m_head <= gen_head;
      m_read <= gen_read;
      m_shift <= gen_shift;
      m_amount <= gen_amount;
      m_last <= gen_last;
      m_final <= gen_final;
      m_beat <= gen_beat;
      m_word <= gen_head ? end_word_index : gen_word[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      emit_release <= 2'b00;
    end else begin
      emit_release <= (advance & m_valid & m_final) ? {read_buffer, ~read_buffer} : 2'b00;
    end
  end

  // WORD HISTORY
  // A frame with option 82 starts with one prologue beat that rotates the block to the End offset.
  logic [255:0] current;
  logic [255:0] previous;
  logic         history_load;
  logic         history_clk;
  logic         prologue;
  logic         d2_valid;
  logic         d2_prologue;
  logic [4:0]   d2_amount;
  logic         d2_last;
  logic [6:0]   d2_beat;

  assign prologue = emit_start & (emit_mode == MODE_V4);
  assign history_load = prologue | (advance & m_valid & m_shift);

  dse_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_load),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (prologue) begin
      current <= emit_block;
      previous <= emit_block;
    end else begin
      current <= m_read ? read_data : 256'd0;
      previous <= current;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      d2_valid <= 1'b0;
    end else if (prologue) begin
      d2_valid <= 1'b1;
      d2_prologue <= 1'b1;
      d2_amount <= emit_end_offset[4:0];
      d2_last <= 1'b0;
      d2_beat <= '0;
    end else if (advance) begin
      d2_valid <= m_valid & ~m_head;
      d2_prologue <= 1'b0;
      d2_amount <= m_amount;
      d2_last <= m_last;
      d2_beat <= m_beat;
    end
  end

  // ROTATOR
  // Output byte b takes byte b + 32 - amount of {current, previous}, in two registered steps.
  logic [63:0][7:0] joined;
  logic [38:0][7:0] coarse_next;
  logic [38:0][7:0] coarse;
  logic [31:0][7:0] fine_next;
  logic [31:0][7:0] fine;
  logic             coarse_clk;
  logic             fine_clk;
  logic             d3_valid;
  logic             d3_prologue;
  logic [2:0]       d3_amount;
  logic             d3_last;
  logic [6:0]       d3_beat;
  logic             d4_valid;
  logic             d4_prologue;
  logic             d4_last;
  logic [6:0]       d4_beat;

  assign joined = {current, previous};

  always_comb begin
    for (int c = 0; c < 39; c++) begin
      case (d2_amount[4:3])
        2'd0: coarse_next[c] = joined[c + 25];
        2'd1: coarse_next[c] = joined[c + 17];
        2'd2: coarse_next[c] = joined[c + 9];
        default: coarse_next[c] = joined[c + 1];
      endcase
    end
    for (int b = 0; b < 32; b++) begin
      case (d3_amount)
        3'd0: fine_next[b] = coarse[b + 7];
        3'd1: fine_next[b] = coarse[b + 6];
        3'd2: fine_next[b] = coarse[b + 5];
        3'd3: fine_next[b] = coarse[b + 4];
        3'd4: fine_next[b] = coarse[b + 3];
        3'd5: fine_next[b] = coarse[b + 2];
        3'd6: fine_next[b] = coarse[b + 1];
        default: fine_next[b] = coarse[b];
      endcase
    end
  end

  dse_clock_gate u_coarse_gate (
    .clk       (clk),
    .enable    (advance & d2_valid),
    .scan_en   (scan_en),
    .gated_clk (coarse_clk)
  );

  dse_clock_gate u_fine_gate (
    .clk       (clk),
    .enable    (advance & d3_valid),
    .scan_en   (scan_en),
    .gated_clk (fine_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse <= coarse_next;
  end

  always_ff @(posedge fine_clk) begin
    fine <= fine_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
    end else if (advance) begin
      d3_valid <= d2_valid;
      d3_prologue <= d2_prologue;
      d3_amount <= d2_amount[2:0];
      d3_last <= d2_last;
      d3_beat <= d2_beat;
      d4_valid <= d3_valid;
      d4_prologue <= d3_prologue;
      d4_last <= d3_last;
      d4_beat <= d3_beat;
    end
  end

  // BLOCK IMAGE
  // The End word read comes first and the rotated block then overlays it from the End offset on.
  logic [31:0][7:0] image_0;
  logic [26:0][7:0] image_1;
  logic             image_0_clk;
  logic             image_1_clk;
  logic             overlay;

  logic             head_capture;

  assign overlay = advance & d4_valid & d4_prologue;
  assign head_capture = advance & m_valid & m_head;

  dse_clock_gate u_image_0_gate (
    .clk       (clk),
    .enable    (head_capture | overlay),
    .scan_en   (scan_en),
    .gated_clk (image_0_clk)
  );

  dse_clock_gate u_image_1_gate (
    .clk       (clk),
    .enable    (overlay),
    .scan_en   (scan_en),
    .gated_clk (image_1_clk)
  );

  always_ff @(posedge image_0_clk) begin
    for (int b = 0; b < 32; b++) begin
      if (head_capture) begin
        image_0[b] <= read_data[8*b +: 8];
      end else if (~head_mask[b]) begin
        image_0[b] <= fine[b];
      end
    end
  end

  always_ff @(posedge image_1_clk) begin
    image_1 <= fine[26:0];
  end

  // MERGE
  logic [31:0][7:0] merged;
  logic             at_end_word;
  logic             after_end_word;

  assign at_end_word = mode_v4 & (d4_beat == {1'b0, end_word_index});
  assign after_end_word = mode_v4 & (d4_beat == {1'b0, end_word_index} + 7'd1);

  always_comb begin
    merged = fine;
    for (int b = 0; b < 32; b++) begin
      if (at_end_word & block_mask_0[b]) begin
        merged[b] = image_0[b];
      end
    end
    for (int b = 0; b < 27; b++) begin
      if (after_end_word & block_mask_1[b]) begin
        merged[b] = image_1[b];
      end
    end
    if (mode_v6) begin
      case (d4_beat)
        7'd1: begin
          merged[30] = 8'd12;
          merged[31] = 8'd0;
        end
        7'd2: begin
          for (int b = 0; b < 16; b++) begin
            merged[b] = 8'd0;
          end
        end
        7'd3: begin
          merged[0] = 8'd0;
          merged[1] = 8'd18;
          merged[2] = 8'd0;
          merged[3] = 8'd5;
          merged[4] = {3'd0, port};
          merged[5] = {4'd0, svid[11:8]};
          merged[6] = svid[7:0];
          merged[7] = {4'd0, cvid[11:8]};
          merged[8] = cvid[7:0];
          merged[9] = 8'd0;
          merged[10] = 8'd9;
          merged[11] = message_length[15:8];
          merged[12] = message_length[7:0];
        end
        default: begin
        end
      endcase
    end
    if (mode_v4 & (d4_beat == 7'd0)) begin
      merged[16] = ip_length[15:8];
      merged[17] = ip_length[7:0];
      merged[24] = ip_checksum[15:8];
      merged[25] = ip_checksum[7:0];
    end
    if (mode_v4 & (d4_beat == 7'd1)) begin
      merged[6] = udp_length[15:8];
      merged[7] = udp_length[7:0];
      merged[8] = udp_checksum[15:8];
      merged[9] = udp_checksum[7:0];
    end
    if (mode_v6 & (d4_beat == 7'd0)) begin
      merged[18] = ip_length[15:8];
      merged[19] = ip_length[7:0];
    end
    if (mode_v6 & (d4_beat == 7'd1)) begin
      merged[26] = udp_length[15:8];
      merged[27] = udp_length[7:0];
      merged[28] = udp_checksum[15:8];
      merged[29] = udp_checksum[7:0];
    end
  end

  assign out_valid = d4_valid & ~d4_prologue;
  assign out_data = merged;
  assign out_last = d4_last;
  assign out_keep = (d4_last & (last_bytes != 5'd0)) ? ~(32'hFFFF_FFFF << last_bytes) : 32'hFFFF_FFFF;
  assign out_user = {d4_beat == 7'd0, dir, port, svid, cvid};
  assign emit_idle = ~gen_active & ~m_valid & ~d2_valid & ~d3_valid & ~d4_valid;

endmodule
