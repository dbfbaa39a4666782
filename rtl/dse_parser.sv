// Option walk, field capture and forwarding decision for each buffered frame.
module dse_parser
  import dse_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,
  input  logic               scan_en,
  input  logic               frame_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t            cfg,                // only the insertion and learning fields
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]         buffer_full,
  input  logic [1:0][11:0]   buffer_length,
  input  logic [1:0][25:0]   buffer_sum,
  input  tuser_t [1:0]       buffer_user,
  output logic [1:0]         walk_release,

  output logic               walk_read,
  output logic               walk_buffer,
  output logic [5:0]         walk_addr,
  input  logic [255:0]       walk_data,

  output logic               learn_req_valid,
  input  logic               learn_req_ready,
  output learn_req_t         learn_req,
  input  logic               learn_rsp_valid,
  input  logic               learn_rsp_refused,

  input  logic               emit_idle,
  input  logic [1:0]         emit_release,
  output logic               emit_start,
  output logic               emit_buffer,
  output logic [1:0]         emit_mode,
  output logic [11:0]        emit_length,
  output tuser_t             emit_user,
  output logic [10:0]        emit_end_offset,
  output logic [5:0]         emit_grow,
  output logic [15:0]        emit_ip_length,
  output logic [15:0]        emit_ip_checksum,
  output logic [15:0]        emit_udp_length,
  output logic [15:0]        emit_udp_checksum,
  output logic [15:0]        emit_message_length,
  output logic [255:0]       emit_block,

  output frame_events_t      events
);

  localparam logic [1:0] MODE_PASS = 2'd0;
  localparam logic [1:0] MODE_V4 = 2'd1;
  localparam logic [1:0] MODE_V6 = 2'd2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_WALK,
    S_DRAIN,
    S_CHECK,
    S_LEARN,
    S_WAIT,
    S_SEND
  } state_t;

  // One's-complement fold of an unfolded sum.
  function automatic logic [15:0] fold(logic [31:0] value);
    logic [16:0] partial;
    partial = {1'b0, value[15:0]} + {1'b0, value[31:16]};
    return partial[15:0] + {15'd0, partial[16]};
  endfunction

  function automatic logic [15:0] swap(logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic logic [7:0] option_82_length(logic [4:0] remote_length);
    return (remote_length == 5'd0) ? 8'd7 : 8'd9 + {3'd0, remote_length};
  endfunction

  state_t      state;
  logic        walk_buf;
  logic        walk_start;
  logic        streaming;
  logic [1:0]  emitting;                  // handed over and still full
  tuser_t      user;
  logic [11:0] frame_length;

  assign user = buffer_user[walk_buf];
  assign frame_length = buffer_length[walk_buf];
  assign streaming = (state == S_WALK) | (state == S_DRAIN);

  // BUFFER ORDER
  // A buffer stays full while it is emitted, and a dropped frame can bring the walk back to it.
  assign walk_start = (state == S_IDLE) & buffer_full[walk_buf] & ~emitting[walk_buf];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      emitting <= 2'b00;
    end else begin
      emitting <= (emitting | ({1'b0, emit_start} << walk_buf)) & ~emit_release;
    end
  end

  // SETTINGS PER FRAME
  logic         insert_v4_q;
  logic         insert_v6_q;
  logic         opt82_pass_q;
  logic         learn_q;
  logic [127:0] remote_id_q;
  logic [4:0]   remote_len_q;
  logic [4:0]   remote_len;
  logic [7:0]   block_length;
  logic [31:0]  block_keep;               // option 82 block bytes in the first walk cycle
  logic         settings_clk;

  assign remote_len = (cfg.remote_id_len > 5'd16) ? 5'd16 : cfg.remote_id_len;
  assign block_length = option_82_length(remote_len) + 8'd2;

  dse_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (walk_start),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    insert_v4_q <= cfg.insert_v4;
    insert_v6_q <= cfg.insert_v6;
    opt82_pass_q <= cfg.opt82_pass;
    learn_q <= cfg.learn;
    remote_id_q <= cfg.remote_id;
    remote_len_q <= remote_len;
    for (int b = 0; b < 32; b++) begin
      block_keep[b] <= 8'(b) < block_length;
    end
  end

  // WORD STREAM
  // A word that the window cannot take is read again, so the macro's output hold is never used.
  logic [5:0]   read_index;
  logic         m_valid;
  logic [5:0]   m_index;
  logic         v0;
  logic         v1;
  logic [5:0]   i0;
  logic [5:0]   i0_next;
  logic [5:0]   i1;
  logic [255:0] w0;
  logic [255:0] w1;
  logic [511:0] window;
  logic         pop;
  logic         room;
  logic         take;
  logic         advance;
  logic         want_read;
  logic         after_v0;
  logic         w0_load;
  logic         w1_load;
  logic         w0_clk;
  logic         w1_clk;

  logic [11:0]  offset;
  logic         etype_seen;
  logic         ip4;
  logic         end_seen;
  logic         tail_done;

  assign window = {w1, w0};
  assign pop = v0 & (((state == S_WALK) & (offset[11:5] != {1'b0, i0})) | ((state == S_DRAIN) & ~tail_done));
  assign room = ~v1 | pop;
  assign take = m_valid & room;
  assign advance = ~m_valid | take;
  assign want_read = (state == S_WALK) | ((state == S_DRAIN) & ~tail_done);
  assign walk_read = streaming & (advance ? want_read : 1'b1);
  assign walk_addr = advance ? read_index : m_index;
  assign walk_buffer = walk_buf;
  assign after_v0 = pop ? v1 : v0;
  assign w0_load = (pop & v1) | (take & ~after_v0);
  assign w1_load = take & after_v0;

  always_ff @(posedge clk) begin
    if (core_rst | ~streaming) begin
      m_valid <= 1'b0;
      v0 <= 1'b0;
      v1 <= 1'b0;
      read_index <= '0;
    end else begin
      if (advance) begin
        m_valid <= want_read;
        m_index <= read_index;
        if (want_read) begin
          read_index <= ((read_index == 6'd2) & ip4) ? 6'd8 : read_index + 6'd1;
        end
      end
      if (pop) begin
        v0 <= v1;
        v1 <= 1'b0;
      end
      if (take) begin
        if (after_v0) begin
          v1 <= 1'b1;
          i1 <= m_index;
        end else begin
          v0 <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    i0_next = i0;
    if (~core_rst & streaming) begin
      if (take & ~after_v0) begin
        i0_next = m_index;
      end else if (pop) begin
        i0_next = i1;
      end
    end
  end

  always_ff @(posedge clk) begin
    i0 <= i0_next;
  end

  dse_clock_gate u_w0_gate (
    .clk       (clk),
    .enable    (w0_load),
    .scan_en   (scan_en),
    .gated_clk (w0_clk)
  );

  dse_clock_gate u_w1_gate (
    .clk       (clk),
    .enable    (w1_load),
    .scan_en   (scan_en),
    .gated_clk (w1_clk)
  );

  always_ff @(posedge w0_clk) begin
    w0 <= (pop & v1) ? w1 : walk_data;
  end

  always_ff @(posedge w1_clk) begin
    w1 <= walk_data;
  end

  // HEADER CAPTURE
  logic        hdr1_seen;
  logic        chaddr_seen;
  logic        cookie_seen;
  logic        hdr_ready;
  logic        capture_0;
  logic        capture_1;
  logic        capture_2;
  logic        header_0_clk;
  logic        header_1_clk;
  logic [47:0] frame_mac;                 // destination downstream, source upstream
  logic        ip4_header_ok;
  logic        ip6_header_ok;
  logic [15:0] ip_length;                 // IPv4 total length or IPv6 payload length
  logic        udp_ports_ok;
  logic [15:0] udp_length;
  logic        udp_checksum_zero;
  logic [31:0] ciaddr;
  logic [31:0] yiaddr;
  logic [7:0]  type_6;
  logic [7:0]  byte_63;
  logic [47:0] chaddr;
  logic        cookie_ok;

  assign capture_0 = pop & (state == S_WALK) & (i0 == 6'd0) & ~hdr1_seen;
  assign capture_1 = pop & (state == S_WALK) & (i0 == 6'd1) & ~hdr1_seen;
  assign capture_2 = pop & (state == S_WALK) & (i0 == 6'd2) & ip4 & ~chaddr_seen;

  function automatic logic [7:0] head_byte(int k);
    return w0[8*k +: 8];
  endfunction

  function automatic logic [15:0] head_pair(int k);
    return {w0[8*k +: 8], w0[8*(k+1) +: 8]};
  endfunction

  function automatic logic dhcp_port(logic [15:0] port);
    return (port == 16'd67) | (port == 16'd68);
  endfunction

  dse_clock_gate u_header_0_gate (
    .clk       (clk),
    .enable    (capture_0),
    .scan_en   (scan_en),
    .gated_clk (header_0_clk)
  );

  dse_clock_gate u_header_1_gate (
    .clk       (clk),
    .enable    (capture_1),
    .scan_en   (scan_en),
    .gated_clk (header_1_clk)
  );

  always_ff @(posedge header_0_clk) begin
    frame_mac <= user.dir ? {head_pair(0), head_pair(2), head_pair(4)} : {head_pair(6), head_pair(8), head_pair(10)};
    ip4_header_ok <= (head_byte(14) == 8'h45) & (head_byte(23) == 8'd17) & ((head_pair(20) & 16'h3FFF) == 16'd0);
    ip6_header_ok <= (head_pair(12) == 16'h86DD) & (head_byte(14)[7:4] == 4'd6) & (head_byte(20) == 8'd17);
    ip_length <= ip4 ? head_pair(16) : head_pair(18);
  end

  always_ff @(posedge header_1_clk) begin
    udp_ports_ok <= ip4 ? (dhcp_port(head_pair(2)) & dhcp_port(head_pair(4)))
                        : (head_pair(24) == (user.dir ? 16'd546 : 16'd547));
    udp_length <= ip4 ? head_pair(6) : head_pair(26);
    udp_checksum_zero <= head_pair(8) == 16'd0;
    ciaddr <= {head_pair(22), head_pair(24)};
    yiaddr <= {head_pair(26), head_pair(28)};
    type_6 <= head_byte(30);
    byte_63 <= head_byte(31);
  end

  always_ff @(posedge clk) begin
    if (capture_2) begin
      chaddr <= {head_pair(6), head_pair(8), head_pair(10)};
    end
  end

  logic        candidate_4_now;
  logic        candidate_6_now;
  logic        candidate_4;
  logic        candidate_6;
  logic        walk_6;
  logic        walkable;
  logic [16:0] udp_end;
  logic [16:0] udp_end_next;

  assign udp_end_next = (~core_rst & ~walk_start & hdr1_seen & ~hdr_ready)
                      ? (ip4 ? 17'd34 : 17'd54) + {1'b0, udp_length}
                      : udp_end;

  always_ff @(posedge clk) begin
    udp_end <= udp_end_next;
  end

  assign candidate_4_now = ip4 & ip4_header_ok & udp_ports_ok
                         & ({1'b0, ip_length} + 17'd14 <= {5'd0, frame_length})
                         & ({1'b0, udp_length} + 17'd20 == {1'b0, ip_length})
                         & (udp_length >= 16'd248);

  assign candidate_6_now = ~ip4 & ip6_header_ok & udp_ports_ok
                         & ({1'b0, ip_length} + 17'd54 <= {5'd0, frame_length})
                         & (udp_length == ip_length)
                         & (udp_length >= 16'd12);

  assign walk_6 = (type_6 != 8'd12) & (type_6 != 8'd13);
  assign walkable = candidate_4 | (candidate_6 & walk_6);

  always_ff @(posedge clk) begin
    if (core_rst | walk_start) begin
      etype_seen <= 1'b0;
      hdr1_seen <= 1'b0;
      chaddr_seen <= 1'b0;
      cookie_seen <= 1'b0;
      cookie_ok <= 1'b0;
      hdr_ready <= 1'b0;
      candidate_4 <= 1'b0;
      candidate_6 <= 1'b0;
      ip4 <= 1'b0;
    end else begin
      if (take & (m_index == 6'd0) & ~etype_seen) begin
        etype_seen <= 1'b1;
        ip4 <= {walk_data[8*12 +: 8], walk_data[8*13 +: 8]} == 16'h0800;
      end
      if (capture_1) begin
        hdr1_seen <= 1'b1;
      end
      if (capture_2) begin
        chaddr_seen <= 1'b1;
      end
      if (v0 & (i0 == 6'd8) & ip4 & ~cookie_seen) begin
        cookie_seen <= 1'b1;
        cookie_ok <= w0[8*22 +: 32] == 32'h63538263;
      end
      if (hdr1_seen & ~hdr_ready) begin
        hdr_ready <= 1'b1;
        candidate_4 <= candidate_4_now;
        candidate_6 <= candidate_6_now;
      end
    end
  end

  // OPTION WALK
  // Next-offset loop: offset, byte select and add, with nothing else in the cycle.
  logic         offset_over;
  logic [10:0]  end_offset;
  logic         ia_valid;
  logic [11:0]  ia_end;
  logic         in_ia;
  logic         stop_bound;
  logic         fire;
  logic [3:0][7:0] loop_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [287:0] loop_shifted;             // only the first four bytes are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   code_8;
  logic [7:0]   length_8;
  logic [15:0]  code_16;
  logic [15:0]  length_16;
  logic         is_pad;
  logic         is_end;
  logic         descend;
  logic [16:0]  step;
  logic [11:0]  next_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] shifted;                  // only the bytes kept in the record are used
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_ia = ia_valid & (offset < ia_end);
  assign stop_bound = offset_over | ({5'd0, offset} >= udp_end);
  assign fire = (state == S_WALK) & hdr_ready & walkable & v0 & v1
              & (offset[11:5] == {1'b0, i0}) & ~end_seen & ~stop_bound;

  assign loop_shifted = window[287:0] >> {offset[4:0], 3'b000};
  assign loop_byte = loop_shifted[31:0];

  assign code_8 = loop_byte[0];
  assign length_8 = loop_byte[1];
  assign code_16 = {loop_byte[0], loop_byte[1]};
  assign length_16 = {loop_byte[2], loop_byte[3]};
  assign is_pad = ip4 & (code_8 == 8'd0);
  assign is_end = ip4 & (code_8 == 8'd255);
  assign descend = ~ip4 & ~in_ia & (code_16 == 16'd3) & (length_16 >= 16'd12);
  assign step = {5'd0, offset} + (ip4 ? {9'd0, length_8} : {1'b0, length_16}) + (ip4 ? 17'd2 : 17'd4);
  assign next_offset = is_pad ? offset + 12'd1 : (descend ? offset + 12'd16 : step[11:0]);
  assign shifted = window >> {offset[4:0], 3'b000};

  always_ff @(posedge clk) begin
    if (core_rst | walk_start) begin
      offset <= 12'd66;
      offset_over <= 1'b0;
      end_seen <= 1'b0;
      ia_valid <= 1'b0;
    end else begin
      if (take & (m_index == 6'd0) & ~etype_seen) begin
        offset <= ({walk_data[8*12 +: 8], walk_data[8*13 +: 8]} == 16'h0800) ? 12'd282 : 12'd66;
      end else if (fire & ~is_end) begin
        offset <= next_offset;
        offset_over <= ~is_pad & ~descend & (step[16:12] != 5'd0);
      end
      if (fire & is_end) begin
        end_seen <= 1'b1;
        end_offset <= offset[10:0];
      end
      if (fire & descend) begin
        ia_valid <= 1'b1;
        ia_end <= step[11:0];
      end
    end
  end

  // OPTION RECORD
  logic         record_valid;
  logic [11:0]  record_offset;
  logic [16:0]  record_step;
  logic         record_in_ia;
  logic [11:0][7:0] record;               // bytes 0 to 11 of the option
  logic [3:0][7:0]  record_life;          // bytes 24 to 27, the IAADDR valid lifetime
  logic         record_clk;

  dse_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (fire),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_offset <= offset;
    record_step <= step;
    record_in_ia <= in_ia;
    record[3:0] <= loop_byte;
    record[11:4] <= shifted[8*4 +: 8*8];
    record_life <= shifted[8*24 +: 8*4];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= fire;
    end
  end

  // OPTION FIELDS
  logic [7:0]   r_code_8;
  logic [7:0]   r_length_8;
  logic [15:0]  r_code_16;
  logic [15:0]  r_length_16;
  logic         r_overrun;
  logic         r_iaaddr;
  logic [63:0]  r_prefix;
  logic [31:0]  r_valid_life;
  logic [31:0]  r_data_32;
  logic         r_slot;
  logic         r_lease;

  logic         has_type;
  logic [7:0]   type_4;
  logic         has_lease;
  logic [31:0]  lease;
  logic         has_request;
  logic [31:0]  request_addr;
  logic         has_82;
  logic         overrun;
  logic [1:0]   slot_count;
  logic [63:0]  slot_0;
  logic [63:0]  slot_1;
  logic [63:0]  lease_addr;
  logic         lease_clk;
  logic         request_clk;
  logic         slot_0_clk;
  logic         slot_1_clk;

  assign r_code_8 = record[0];
  assign r_length_8 = record[1];
  assign r_code_16 = {record[0], record[1]};
  assign r_length_16 = {record[2], record[3]};
  assign r_data_32 = {record[2], record[3], record[4], record[5]};
  assign r_prefix = {record[4], record[5], record[6], record[7], record[8], record[9], record[10], record[11]};
  assign r_valid_life = {record_life[0], record_life[1], record_life[2], record_life[3]};
  assign r_iaaddr = ~ip4 & record_in_ia & (r_code_16 == 16'd5) & (r_length_16 >= 16'd24);
  assign r_slot = record_valid & r_iaaddr & (slot_count != 2'd2) & (~user.dir | (r_valid_life == 32'd0));
  assign r_lease = record_valid & (ip4 ? (r_code_8 == 8'd51)
                                       : (r_iaaddr & user.dir & (r_valid_life != 32'd0))) & ~has_lease;

  always_comb begin
    if (ip4) begin
      r_overrun = (r_code_8 != 8'd0) & (r_code_8 != 8'd255)
                & (({5'd0, record_offset} + 17'd1 >= udp_end) | (record_step > udp_end));
    end else begin
      r_overrun = ({5'd0, record_offset} + 17'd4 > udp_end) | (record_step > udp_end);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | walk_start) begin
      has_type <= 1'b0;
      has_lease <= 1'b0;
      has_request <= 1'b0;
      has_82 <= 1'b0;
      overrun <= 1'b0;
      slot_count <= '0;
    end else if (record_valid) begin
      if (r_overrun) begin
        overrun <= 1'b1;
      end
      if (ip4 & (r_code_8 == 8'd53) & (r_length_8 != 8'd0) & ~has_type) begin
        has_type <= 1'b1;
        type_4 <= record[2];
      end
      if (ip4 & (r_code_8 == 8'd50)) begin
        has_request <= 1'b1;
      end
      if (ip4 & (r_code_8 == 8'd82)) begin
        has_82 <= 1'b1;
      end
      if (r_lease) begin
        has_lease <= 1'b1;
      end
      if (r_slot) begin
        slot_count <= slot_count + 2'd1;
      end
    end
  end

  dse_clock_gate u_lease_gate (
    .clk       (clk),
    .enable    (r_lease),
    .scan_en   (scan_en),
    .gated_clk (lease_clk)
  );

  dse_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (record_valid & ip4 & (r_code_8 == 8'd50) & ~has_request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  dse_clock_gate u_slot_0_gate (
    .clk       (clk),
    .enable    (r_slot & (slot_count == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (slot_0_clk)
  );

  dse_clock_gate u_slot_1_gate (
    .clk       (clk),
    .enable    (r_slot & (slot_count == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (slot_1_clk)
  );

  always_ff @(posedge lease_clk) begin
    lease <= ip4 ? r_data_32 : r_valid_life;
    lease_addr <= r_prefix;
  end

  always_ff @(posedge request_clk) begin
    request_addr <= r_data_32;
  end

  always_ff @(posedge slot_0_clk) begin
    slot_0 <= r_prefix;
  end

  always_ff @(posedge slot_1_clk) begin
    slot_1 <= r_prefix;
  end

  // SUMS
  // One summer takes the IP header words, then the tail from the insertion point to the end of the
  // datagram. The DHCPv6 tail starts at byte 62, and bytes 62 and 63 come from the header capture,
  // so that tail starts on a word. A second summer takes the option 82 block, whose bytes come from
  // registers that hold still during the walk, and the choice between the two is made after both
  // sums. Choosing at the summer's input put the block select, a fanout of 288 mux selects, in
  // front of the whole tree, and that was the worst setup path of the routed block (run R11).
  localparam logic [1:0] SUM_NONE = 2'd0;
  localparam logic [1:0] SUM_TAIL = 2'd1;
  localparam logic [1:0] SUM_HEADER = 2'd2;
  localparam logic [1:0] SUM_BLOCK = 2'd3;

  logic [31:0]  word_keep;                // for the word in w0 in this cycle
  logic [31:0]  word_keep_next;
  logic         word_0;
  logic         word_1;
  logic [31:0]  header_extra;
  logic [31:0]  sum_keep;
  logic [19:0]  sum_beat;
  logic [19:0]  block_beat;
  logic [19:0]  sum_hold;
  logic [1:0]   hold_kind;
  logic         header_select;
  logic         header_word;
  logic         summing_block;
  logic [25:0]  tail_total;
  logic [25:0]  header_total;
  logic [19:0]  block_raw;
  logic [11:0]  tail_from;
  logic         tail_known;
  logic [5:0]   last_word;
  logic         above_from;
  logic         at_from;
  logic         below_end;
  logic         at_end;
  logic [5:0]   grow;
  logic [5:0]   grow_4;
  logic         block_clk;

  assign tail_from = ip4 ? {1'b0, end_offset} : 12'd64;
  assign tail_known = hdr_ready & (ip4 ? end_seen : 1'b1);
  assign last_word = 6'((udp_end - 17'd1) >> 5);
  assign header_select = (state == S_WALK) & ~hdr1_seen & ((i0 == 6'd0) | (i0 == 6'd1));
  assign header_word = pop & header_select;
  assign summing_block = (state == S_WALK) & ~etype_seen & ~m_valid;

  // The byte mask is built a cycle ahead for the word that w0 holds next, so that no pop or compare
  // sits in front of the summer. For DHCPv4 the End offset is taken from its flops. It settles in the
  // cycle after the End option fires, and the first tail word pops in S_DRAIN two or more cycles
  // later. Header bytes that depend on the family are added late, because ip4 settles with word 0.
  assign above_from = {1'b0, i0_next} > tail_from[11:5];
  assign at_from = {1'b0, i0_next} == tail_from[11:5];
  assign below_end = (udp_end_next[16:11] != 6'd0) | (i0_next < udp_end_next[10:5]);
  assign at_end = (udp_end_next[16:11] == 6'd0) & (i0_next == udp_end_next[10:5]);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      if (i0_next == 6'd0) begin
        word_keep_next[b] = (b == 22) || (b == 23) || (b >= 26);
      end else if (i0_next == 6'd1) begin
        word_keep_next[b] = b < 2;
      end else begin
        word_keep_next[b] = (above_from | (at_from & (5'(b) >= tail_from[4:0])))
                          & (below_end | (at_end & (5'(b) < udp_end_next[4:0])));
      end
      if (ip4) begin
        header_extra[b] = word_0 & (b >= 14) & (b <= 21);
      end else begin
        header_extra[b] = (word_0 & ((b == 24) || (b == 25))) | (word_1 & (b >= 2) & (b <= 5));
      end
    end
    sum_keep = word_keep | header_extra;
  end

  always_ff @(posedge clk) begin
    word_keep <= word_keep_next;
    word_0 <= i0_next == 6'd0;
    word_1 <= i0_next == 6'd1;
  end

  dse_byte_sum u_sum (
    .data (w0),
    .keep (sum_keep),
    .sum  (sum_beat)
  );

  dse_byte_sum u_block_sum (
    .data (emit_block),
    .keep (block_keep),
    .sum  (block_beat)
  );

  always_ff @(posedge clk) begin
    if (core_rst | walk_start) begin
      hold_kind <= SUM_NONE;
      tail_total <= '0;
      header_total <= '0;
      tail_done <= 1'b0;
    end else begin
      if (summing_block) begin
        hold_kind <= SUM_BLOCK;
      end else if (header_word) begin
        hold_kind <= SUM_HEADER;
      end else if (pop & tail_known) begin
        hold_kind <= SUM_TAIL;
      end else begin
        hold_kind <= SUM_NONE;
      end
      if (hold_kind == SUM_TAIL) begin
        tail_total <= tail_total + {6'd0, sum_hold};
      end
      if (hold_kind == SUM_HEADER) begin
        header_total <= header_total + {6'd0, sum_hold};
      end
      if (pop & tail_known & (i0 == last_word)) begin
        tail_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_hold <= summing_block ? block_beat : sum_beat;
  end

  dse_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (hold_kind == SUM_BLOCK),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_raw <= sum_hold;
  end

  // INSERTED BLOCKS
  logic [7:0] relay_length;

  assign relay_length = option_82_length(remote_len_q);
  assign grow_4 = relay_length[5:0] + 6'd2;
  assign grow = ip4 ? grow_4 : 6'd47;

  always_comb begin
    emit_block = '0;
    emit_block[8*0 +: 8] = 8'd82;
    emit_block[8*1 +: 8] = relay_length;
    emit_block[8*2 +: 8] = 8'd1;
    emit_block[8*3 +: 8] = 8'd5;
    emit_block[8*4 +: 8] = {3'd0, user.port};
    emit_block[8*5 +: 8] = {4'd0, user.svid[11:8]};
    emit_block[8*6 +: 8] = user.svid[7:0];
    emit_block[8*7 +: 8] = {4'd0, user.cvid[11:8]};
    emit_block[8*8 +: 8] = user.cvid[7:0];
    emit_block[8*9 +: 8] = 8'd2;
    emit_block[8*10 +: 8] = {3'd0, remote_len_q};
    for (int i = 0; i < 16; i++) begin
      emit_block[8*(11+i) +: 8] = remote_id_q[127-8*i -: 8];
    end
  end

  // CHECKSUMS
  // Free-running stages over inputs that hold still until the frame is handed over. Only the tail
  // settles late, so the checksums are valid four cycles after S_CHECK.
  logic [15:0] ingress_16;
  logic [15:0] tail_16;
  logic [15:0] header_16;
  logic [15:0] head_sum;
  logic [15:0] tail_swapped;
  logic [15:0] block_4;
  logic [19:0] block_6_raw;
  logic [16:0] ip_raw;
  logic [15:0] insert_sum;
  logic [15:0] ip_sum;
  logic [19:0] udp_raw;
  logic [15:0] ip_checksum;
  logic [15:0] udp_sum;
  logic [15:0] udp_checksum;
  logic [15:0] message_length;
  logic [2:0]  settle;

  assign message_length = udp_length - 16'd8;
  assign udp_sum = ~fold({12'd0, udp_raw});

  always_ff @(posedge clk) begin
    ingress_16 <= fold({6'd0, buffer_sum[walk_buf]});
    tail_16 <= fold({6'd0, tail_total} + (ip4 ? 32'd0 : {16'd0, type_6, byte_63}));
    header_16 <= fold({6'd0, header_total});

    head_sum <= fold({15'd0, {1'b0, ingress_16} + {1'b0, ~tail_16}});
    tail_swapped <= grow[0] ? swap(tail_16) : tail_16;
    block_4 <= end_offset[0] ? swap(fold({12'd0, block_raw})) : fold({12'd0, block_raw});
    block_6_raw <= {4'd0, header_16}
                 + 20'h00C00 + 20'h00012 + 20'h00005
                 + {4'd0, 3'd0, user.port, 4'd0, user.svid[11:8]}
                 + {4'd0, user.svid[7:0], 4'd0, user.cvid[11:8]}
                 + {4'd0, user.cvid[7:0], 8'd0}
                 + {4'd0, 8'h09, message_length[15:8]}
                 + {4'd0, message_length[7:0], 8'd0};
    ip_raw <= {1'b0, header_16} + {11'd0, grow};

    insert_sum <= ip4 ? block_4 : fold({12'd0, block_6_raw});
    ip_sum <= fold({15'd0, ip_raw});

    udp_raw <= {4'd0, head_sum} + {4'd0, tail_swapped} + {4'd0, insert_sum}
             + 20'd17 + {4'd0, udp_length} + {13'd0, grow, 1'b0};
    ip_checksum <= ~ip_sum;

    udp_checksum <= (ip4 & udp_checksum_zero) ? 16'd0 : ((udp_sum == 16'd0) ? 16'hFFFF : udp_sum);
  end

  always_ff @(posedge clk) begin
    if (state == S_CHECK) begin
      settle <= 3'd1;
    end else if (settle != 3'd7) begin
      settle <= settle + 3'd1;
    end
  end

  // DECISION
  logic dhcp_4;
  logic dhcp_6;
  logic upstream;
  logic malformed;
  logic spoof;
  logic opt82_drop;
  logic forward;
  logic insert_4;
  logic insert_6;
  logic remove_release;
  logic remove_decline;
  logic learn_4;
  logic remove_6_up;
  logic learn_6;
  logic remove_6_down;
  logic operation;
  logic emit_clk;

  assign dhcp_4 = candidate_4 & cookie_ok;
  assign dhcp_6 = candidate_6;
  assign upstream = ~user.dir;
  assign malformed = (dhcp_4 & (overrun | ~end_seen | ~has_type)) | (dhcp_6 & walk_6 & overrun);
  assign spoof = upstream & ((dhcp_4 & ((type_4 == 8'd2) | (type_4 == 8'd5) | (type_4 == 8'd6)))
                           | (dhcp_6 & ((type_6 == 8'd2) | (type_6 == 8'd7) | (type_6 == 8'd10)
                                      | (type_6 == 8'd12) | (type_6 == 8'd13))));
  assign opt82_drop = upstream & dhcp_4 & has_82 & ~opt82_pass_q;
  assign forward = ~(malformed | spoof | opt82_drop);
  assign insert_4 = upstream & dhcp_4 & ~has_82 & insert_v4_q;
  assign insert_6 = upstream & dhcp_6 & insert_v6_q;
  assign remove_release = upstream & dhcp_4 & (type_4 == 8'd7);
  assign remove_decline = upstream & dhcp_4 & (type_4 == 8'd4) & has_request;
  assign learn_4 = ~upstream & dhcp_4 & (type_4 == 8'd5) & (yiaddr != 32'd0) & has_lease & (lease != 32'd0);
  assign remove_6_up = upstream & dhcp_6 & ((type_6 == 8'd8) | (type_6 == 8'd9)) & (slot_count != 2'd0);
  assign learn_6 = ~upstream & dhcp_6 & (type_6 == 8'd7) & has_lease;
  assign remove_6_down = ~upstream & dhcp_6 & (type_6 == 8'd7) & ~has_lease & (slot_count != 2'd0);
  assign operation = forward & learn_q
                   & (remove_release | remove_decline | learn_4 | remove_6_up | learn_6 | remove_6_down);

  // LEARN REQUEST
  // Driven from the frame's captures, which hold still until the frame is handed over or dropped.
  always_comb begin
    learn_req.op = (learn_4 | learn_6) ? OP_LEARN : OP_REMOVE;
    learn_req.key = {dhcp_6, user.port, user.svid, user.cvid,
                     dhcp_4 ? chaddr : frame_mac};
    if (learn_4) begin
      learn_req.addr = {32'd0, yiaddr};
    end else if (remove_release) begin
      learn_req.addr = {32'd0, ciaddr};
    end else if (remove_decline) begin
      learn_req.addr = {32'd0, request_addr};
    end else if (learn_6) begin
      learn_req.addr = lease_addr;
    end else begin
      learn_req.addr = slot_0;
    end
    learn_req.addr2 = slot_1;
    learn_req.addr2_valid = (remove_6_up | remove_6_down) & (slot_count == 2'd2);
    learn_req.lease = (learn_4 | learn_6) ? lease : 32'd0;
  end

  // HAND-OVER
  dse_clock_gate u_emit_gate (
    .clk       (clk),
    .enable    (state == S_CHECK),
    .scan_en   (scan_en),
    .gated_clk (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    emit_mode <= (forward & insert_4) ? MODE_V4 : ((forward & insert_6) ? MODE_V6 : MODE_PASS);
    emit_end_offset <= end_offset;
    emit_grow <= grow;
    emit_ip_length <= ip_length + {10'd0, grow};
    emit_udp_length <= udp_length + {10'd0, grow};
    emit_message_length <= message_length;
  end

  assign emit_ip_checksum = ip_checksum;
  assign emit_udp_checksum = udp_checksum;
  assign emit_buffer = walk_buf;
  assign emit_length = frame_length;
  assign emit_user = user;

  // FRAME SEQUENCE
  logic need_drain;
  logic walk_over;

  assign need_drain = upstream & ((dhcp_4 & end_seen & insert_v4_q) | (dhcp_6 & walk_6 & insert_v6_q));
  assign walk_over = hdr_ready & (~walkable | end_seen | stop_bound) & ~record_valid;
  assign emit_start = (state == S_SEND) & emit_idle & frame_enable
                    & ((emit_mode == MODE_PASS) | (settle >= 3'd4));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= S_IDLE;
      walk_buf <= 1'b0;
      learn_req_valid <= 1'b0;
      walk_release <= 2'b00;
      events <= '0;
    end else begin
      walk_release <= 2'b00;
      events <= '0;
      case (state)
        S_IDLE: begin
          if (walk_start) begin
            state <= S_WALK;
          end
        end
        S_WALK: begin
          if (walk_over) begin
            state <= need_drain ? S_DRAIN : S_CHECK;
          end
        end
        S_DRAIN: begin
          if (tail_done) begin
            state <= S_CHECK;
          end
        end
        S_CHECK: begin
          if (~forward) begin
            state <= S_IDLE;
            walk_buf <= ~walk_buf;
            walk_release <= {walk_buf, ~walk_buf};
            events.drop_malformed <= malformed;
            events.drop_spoof <= ~malformed & spoof;
            events.drop_opt82 <= ~malformed & ~spoof & opt82_drop;
          end else if (operation) begin
            state <= S_LEARN;
            learn_req_valid <= 1'b1;
          end else begin
            state <= S_SEND;
          end
        end
        S_LEARN: begin
          if (learn_req_ready) begin
            learn_req_valid <= 1'b0;
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (learn_rsp_valid) begin
            if (learn_rsp_refused) begin
              state <= S_IDLE;
              walk_buf <= ~walk_buf;
              walk_release <= {walk_buf, ~walk_buf};
              events.drop_refused <= 1'b1;
            end else begin
              state <= S_SEND;
            end
          end
        end
        S_SEND: begin
          if (emit_start) begin
            state <= S_IDLE;
            walk_buf <= ~walk_buf;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
