// Frame ingress into the two frame buffers, with per-frame length and UDP sum.
module dse_rx
  import dse_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic                frame_enable,

  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic [255:0]        s_axis_tdata,
  input  logic [31:0]         s_axis_tkeep,
  input  logic                s_axis_tlast,
  input  logic [30:0]         s_axis_tuser,

  output logic                write_valid,
  output logic                write_buffer,
  output logic [5:0]          write_addr,
  output logic [255:0]        write_data,

  output logic [1:0]          buffer_full,
  output logic [1:0][11:0]    buffer_length,
  output logic [1:0][25:0]    buffer_sum,
  output tuser_t [1:0]        buffer_user,
  input  logic [1:0]          walk_release,
  input  logic [1:0]          emit_release,

  output frame_events_t       events
);

  // SKID BUFFER
  logic         main_valid;
  logic [255:0] main_data;
  logic [31:0]  main_keep;
  logic         main_last;
  tuser_t       main_user;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  tuser_t       skid_user;

  logic accept;
  logic consume;
  logic main_load;
  logic skid_valid_next;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign main_load = ~main_valid | consume;
  assign skid_valid_next = main_load ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      s_axis_tready <= frame_enable & ~skid_valid_next;
    end
  end

  // Port registers, so no clock gate.
  always_ff @(posedge clk) begin
    if (main_load & (skid_valid | accept)) begin
      main_data <= skid_valid ? skid_data : s_axis_tdata;
      main_keep <= skid_valid ? skid_keep : s_axis_tkeep;
      main_last <= skid_valid ? skid_last : s_axis_tlast;
      main_user <= skid_valid ? skid_user : tuser_t'(s_axis_tuser);
    end
    if (~main_load & accept) begin
      skid_data <= s_axis_tdata;
      skid_keep <= s_axis_tkeep;
      skid_last <= s_axis_tlast;
      skid_user <= tuser_t'(s_axis_tuser);
    end
  end

  // FRAME TRACKING
  logic       frame_open;
  logic       discarding;
  logic       oversize;
  logic [6:0] beat_count;                 // beats stored, 64 at most
  logic [6:0] beat_count_next;
  logic       target;                     // buffer of the next or open frame
  logic [1:0] full;
  logic [1:0] taken;                      // committed, record may still be on its way

  logic       first_beat;
  logic       stall;
  logic [6:0] beat_index;
  logic       store_beat;
  logic       frame_end;
  logic       oversize_end;
  logic       commit;
  logic       cut;

  assign first_beat = main_user.sof;
  assign stall = first_beat & ~frame_open & taken[target];
  assign consume = main_valid & ~stall;
  assign beat_index = first_beat ? 7'd0 : beat_count;
  assign store_beat = consume & (first_beat | (frame_open & ~beat_count[6]));
  assign frame_end = consume & main_last & (first_beat | frame_open);
  assign oversize_end = frame_end & ~first_beat & (oversize | beat_count[6]);
  assign commit = frame_end & ~oversize_end;
  assign cut = consume & (first_beat ? frame_open : ~(frame_open | discarding));

  always_comb begin
    beat_count_next = beat_count;
    if (core_rst) begin
      beat_count_next = '0;
    end else if (consume) begin
      if (first_beat) begin
        beat_count_next = 7'd1;
      end else if (frame_open & ~beat_count[6]) begin
        beat_count_next = beat_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_count <= beat_count_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_open <= 1'b0;
      discarding <= 1'b0;
      oversize <= 1'b0;
      target <= 1'b0;
    end else if (consume) begin
      if (first_beat) begin
        frame_open <= ~main_last;
        discarding <= 1'b0;
        oversize <= 1'b0;
      end else if (frame_open) begin
        frame_open <= ~main_last;
        if (beat_count[6]) begin
          oversize <= 1'b1;
        end
      end else begin
        discarding <= ~main_last;
      end
      if (commit) begin
        target <= ~target;
      end
    end
  end

  assign write_valid = store_beat;
  assign write_buffer = target;
  assign write_addr = beat_index[5:0];
  assign write_data = main_data;

  // UDP SUM
  // Covers the IP addresses and the UDP datagram with its checksum field taken as zero.
  logic        ip4_now;
  logic        ip4_frame;
  logic [16:0] udp_end;
  logic [16:0] udp_end_next;
  logic        udp_load;
  logic [31:0] sum_keep;
  logic [19:0] beat_sum;
  logic        sum_valid;
  logic        sum_first;
  logic [19:0] sum_hold;
  logic [25:0] sum_total;
  logic        index_1;
  logic        word_below;                // registered for the beat count of this cycle
  logic        word_at;

  assign ip4_now = {main_data[8*12 +: 8], main_data[8*13 +: 8]} == 16'h0800;
  assign index_1 = ~first_beat & (beat_count == 7'd1);
  assign udp_load = store_beat & (beat_index == 7'd1);
  assign udp_end_next = ~udp_load ? udp_end
                      : (ip4_frame ? 17'd34 + {1'b0, main_data[8*6 +: 8], main_data[8*7 +: 8]}
                                   : 17'd54 + {1'b0, main_data[8*26 +: 8], main_data[8*27 +: 8]});

  // The datagram end is compared with the next beat count, so that the beat sum starts at flops.
  always_ff @(posedge clk) begin
    udp_end <= udp_end_next;
    word_below <= (udp_end_next[16:11] != 6'd0) | (beat_count_next[5:0] < udp_end_next[10:5]);
    word_at <= (udp_end_next[16:11] == 6'd0) & (beat_count_next[5:0] == udp_end_next[10:5]);
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      if (first_beat) begin
        sum_keep[b] = b >= (ip4_now ? 26 : 22);
      end else if (index_1) begin
        sum_keep[b] = ip4_frame ? (b != 8 && b != 9) : (b != 28 && b != 29);
      end else begin
        sum_keep[b] = word_below | (word_at & (5'(b) < udp_end[4:0]));
      end
    end
  end

  dse_byte_sum u_beat_sum (
    .data (main_data),
    .keep (sum_keep),
    .sum  (beat_sum)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= store_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (store_beat) begin
      sum_hold <= beat_sum;
      sum_first <= first_beat;
    end
    if (store_beat & first_beat) begin
      ip4_frame <= ip4_now;
    end
    if (sum_valid) begin
      sum_total <= (sum_first ? 26'd0 : sum_total) + {6'd0, sum_hold};
    end
  end

  // COMMIT
  // The buffer is handed over two cycles after its last beat, once the sum has settled.
  logic        commit_1;
  logic        commit_buffer_1;
  logic [5:0]  commit_beats_1;
  logic [31:0] commit_keep_1;
  logic        commit_2;
  logic        commit_buffer_2;
  logic [11:0] commit_length_2;
  logic [5:0]  keep_count;

  always_comb begin
    keep_count = '0;
    for (int b = 0; b < 32; b++) begin
      keep_count = keep_count + {5'd0, commit_keep_1[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      commit_1 <= 1'b0;
      commit_2 <= 1'b0;
    end else begin
      commit_1 <= commit;
      commit_2 <= commit_1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      commit_buffer_1 <= target;
      commit_beats_1 <= beat_index[5:0];
      commit_keep_1 <= main_keep;
    end
    if (commit_1) begin
      commit_buffer_2 <= commit_buffer_1;
      commit_length_2 <= {1'b0, commit_beats_1, 5'd0} + {6'd0, keep_count};
    end
  end

  // BUFFER RECORDS
  for (genvar i = 0; i < 2; i++) begin : g_record
    logic        record_clk;
    logic        user_clk;
    logic [11:0] length_q;
    logic [25:0] sum_q;
    tuser_t      user_q;

    dse_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (commit_2 & (commit_buffer_2 == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    dse_clock_gate u_user_gate (
      .clk       (clk),
      .enable    (consume & first_beat & (target == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (user_clk)
    );

    always_ff @(posedge record_clk) begin
      length_q <= commit_length_2;
      sum_q <= sum_total;
    end

    always_ff @(posedge user_clk) begin
      user_q <= main_user;
    end

    assign buffer_length[i] = length_q;
    assign buffer_sum[i] = sum_q;
    assign buffer_user[i] = user_q;
  end

  // OWNERSHIP
  // A buffer is taken from its commit, two cycles before the walk sees it full, so that a
  // frame of one beat cannot flip the target back onto a buffer still waiting for its record.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      full <= 2'b00;
      taken <= 2'b00;
    end else begin
      full <= (full | ({1'b0, commit_2} << commit_buffer_2)) & ~(walk_release | emit_release);
      taken <= (taken | ({1'b0, commit} << target)) & ~(walk_release | emit_release);
    end
  end

  assign buffer_full = full;

  // EVENTS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      events <= '0;
    end else begin
      events <= '0;
      events.frames_in <= frame_end;
      events.drop_oversize <= oversize_end;
      events.drop_cut <= cut;
    end
  end

endmodule
