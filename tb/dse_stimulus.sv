package dse_stimulus;

  import dse_pkg::*;
  import dse_ref_model::*;

  // FIELD WRITERS
  // Functions here are kept out of line (no_inline_task) because the bench calls them from
  // hundreds of places and inlined copies make the build too large.
  function automatic void put8(ref byte_q b, input int value);
    /* verilator no_inline_task */
    b.push_back(value[7:0]);
  endfunction

  function automatic void put16(ref byte_q b, input int value);
    /* verilator no_inline_task */
    b.push_back(value[15:8]);
    b.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte_q b, input logic [31:0] value);
    /* verilator no_inline_task */
    for (int i = 3; i >= 0; i--)
      b.push_back(value[8*i +: 8]);
  endfunction

  function automatic void put48(ref byte_q b, input logic [47:0] value);
    /* verilator no_inline_task */
    for (int i = 5; i >= 0; i--)
      b.push_back(value[8*i +: 8]);
  endfunction

  function automatic void put128(ref byte_q b, input logic [127:0] value);
    /* verilator no_inline_task */
    for (int i = 15; i >= 0; i--)
      b.push_back(value[8*i +: 8]);
  endfunction

  function automatic void append(ref byte_q b, input byte_q tail);
    /* verilator no_inline_task */
    foreach (tail[i])
      b.push_back(tail[i]);
  endfunction

  function automatic void put_random(ref byte_q b, input int count);
    /* verilator no_inline_task */
    for (int i = 0; i < count; i++)
      b.push_back(8'($urandom));
  endfunction

  // CHECKSUM MODES OF GENERATED FRAMES
  localparam int CHECKSUM_RANDOM = 0;
  localparam int CHECKSUM_ZERO = 1;
  localparam int CHECKSUM_VALID = 2;

  // DHCPV4 OPTIONS
  function automatic void option4(ref byte_q b, input int code, input byte_q data);
    /* verilator no_inline_task */
    put8(b, code);
    put8(b, data.size());
    append(b, data);
  endfunction

  function automatic void option4_u32(ref byte_q b, input int code, input logic [31:0] value);
    /* verilator no_inline_task */
    put8(b, code);
    put8(b, 4);
    put32(b, value);
  endfunction

  function automatic void option4_message(ref byte_q b, input int message);
    /* verilator no_inline_task */
    put8(b, 53);
    put8(b, 1);
    put8(b, message);
  endfunction

  // Client-side options that a request usually carries.
  function automatic void option4_filler(ref byte_q b);
    /* verilator no_inline_task */
    byte_q list;
    put8(list, 1);
    put8(list, 3);
    put8(list, 6);
    put8(list, 15);
    option4(b, 55, list);
    put8(b, 61);
    put8(b, 7);
    put8(b, 1);
    put_random(b, 6);
  endfunction

  function automatic byte_q dhcpv4_frame(logic [47:0] eth_dst, logic [47:0] eth_src,
                                         logic [31:0] ip_src, logic [31:0] ip_dst,
                                         int source_port, int dest_port, int op,
                                         logic [31:0] ciaddr, logic [31:0] yiaddr, logic [47:0] chaddr,
                                         byte_q options, int eth_pad, int checksum_mode);
    /* verilator no_inline_task */
    byte_q f;
    int udp_length = 8 + 236 + 4 + options.size();
    put48(f, eth_dst);
    put48(f, eth_src);
    put16(f, 16'h0800);

    // IPV4 HEADER
    put8(f, 8'h45);
    put8(f, 0);
    put16(f, 20 + udp_length);
    put16(f, $urandom);
    put16(f, ($urandom_range(1) == 1) ? 16'h4000 : 16'h0000);
    put8(f, 64);
    put8(f, 17);
    put16(f, 0);
    put32(f, ip_src);
    put32(f, ip_dst);

    // UDP HEADER
    put16(f, source_port);
    put16(f, dest_port);
    put16(f, udp_length);
    put16(f, 0);

    // BOOTP
    put8(f, op);
    put8(f, 1);
    put8(f, 6);
    put8(f, 0);
    put32(f, $urandom);
    put16(f, $urandom_range(3));
    put16(f, 0);
    put32(f, ciaddr);
    put32(f, yiaddr);
    put32(f, 0);
    put32(f, 0);
    put48(f, chaddr);
    for (int i = 0; i < 10 + 64 + 128; i++)
      put8(f, 0);
    put32(f, 32'h6382_5363);
    append(f, options);
    put_random(f, eth_pad);

    if (checksum_mode == CHECKSUM_VALID) begin
      set16(f, 24, ipv4_header_checksum(f));
      set16(f, 40, udp4_checksum(f));
    end else begin
      set16(f, 24, $urandom);
      set16(f, 40, (checksum_mode == CHECKSUM_ZERO) ? 0 : ($urandom_range(16'hFFFE) + 1));
    end
    return f;
  endfunction

  // DHCPV6 OPTIONS
  function automatic void option6(ref byte_q b, input int code, input byte_q data);
    /* verilator no_inline_task */
    put16(b, code);
    put16(b, data.size());
    append(b, data);
  endfunction

  function automatic byte_q iaaddr(logic [127:0] address, logic [31:0] preferred, logic [31:0] valid);
    /* verilator no_inline_task */
    byte_q data;
    byte_q b;
    put128(data, address);
    put32(data, preferred);
    put32(data, valid);
    option6(b, 5, data);
    return b;
  endfunction

  function automatic byte_q ia_na(logic [31:0] iaid, byte_q addresses);
    /* verilator no_inline_task */
    byte_q data;
    byte_q b;
    put32(data, iaid);
    put32(data, 32'd1800);
    put32(data, 32'd2880);
    append(data, addresses);
    option6(b, 3, data);
    return b;
  endfunction

  function automatic byte_q client_id6();
    /* verilator no_inline_task */
    byte_q data;
    byte_q b;
    put16(data, 3);
    put16(data, 1);
    put_random(data, 6);
    option6(b, 1, data);
    return b;
  endfunction

  function automatic byte_q dhcpv6_frame(logic [47:0] eth_dst, logic [47:0] eth_src,
                                         logic [127:0] ip_src, logic [127:0] ip_dst,
                                         int source_port, int dest_port, int message,
                                         byte_q options, int eth_pad, int checksum_mode);
    /* verilator no_inline_task */
    byte_q f;
    int udp_length = 8 + 4 + options.size();
    logic [19:0] flow = 20'($urandom);
    put48(f, eth_dst);
    put48(f, eth_src);
    put16(f, 16'h86DD);

    // IPV6 HEADER
    put8(f, 8'h60);
    put8(f, {4'h0, flow[19:16]});
    put16(f, flow[15:0]);
    put16(f, udp_length);
    put8(f, 17);
    put8(f, 1);
    put128(f, ip_src);
    put128(f, ip_dst);

    // UDP HEADER
    put16(f, source_port);
    put16(f, dest_port);
    put16(f, udp_length);
    put16(f, 0);

    put8(f, message);
    put_random(f, 3);
    append(f, options);
    put_random(f, eth_pad);

    if (checksum_mode == CHECKSUM_VALID)
      set16(f, 60, udp6_checksum(f));
    else
      set16(f, 60, (checksum_mode == CHECKSUM_ZERO) ? 0 : $urandom);
    return f;
  endfunction

  function automatic byte_q other_frame(int length, int ethertype);
    /* verilator no_inline_task */
    byte_q f;
    put48(f, {$urandom, $urandom});
    put48(f, {$urandom, $urandom});
    put16(f, ethertype);
    put_random(f, length - 14);
    return f;
  endfunction

  // KEYS
  function automatic logic [4:0] key_port(key_t k);
    /* verilator no_inline_task */
    return k[76:72];
  endfunction

  function automatic logic [11:0] key_svid(key_t k);
    /* verilator no_inline_task */
    return k[71:60];
  endfunction

  function automatic logic [11:0] key_cvid(key_t k);
    /* verilator no_inline_task */
    return k[59:48];
  endfunction

  function automatic logic [47:0] key_mac(key_t k);
    /* verilator no_inline_task */
    return k[47:0];
  endfunction

  function automatic key_t random_key(bit family);
    /* verilator no_inline_task */
    return {family, 5'($urandom), 12'($urandom), 12'($urandom), 16'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [15:0] bucket_pair(key_t k);
    /* verilator no_inline_task */
    return {hash_way0(k), hash_way1(k)};
  endfunction

  // MAC changes that leave both bucket hashes unchanged; the hashes are linear over the bits.
  function automatic void collision_basis(output logic [47:0] basis[$]);
    /* verilator no_inline_task */
    logic [47:0] rows[16];
    int pivot_column[16];
    bit pivot[48];
    int rank = 0;
    basis.delete();
    for (int r = 0; r < 16; r++)
      rows[r] = '0;
    for (int j = 0; j < 48; j++) begin
      key_t unit = '0;
      logic [15:0] h;
      unit[j] = 1'b1;
      h = bucket_pair(unit);
      for (int r = 0; r < 16; r++)
        rows[r][j] = h[r];
      pivot[j] = 0;
    end
    for (int column = 0; column < 48 && rank < 16; column++) begin
      int found = -1;
      for (int r = rank; r < 16; r++)
        if (found < 0 && rows[r][column])
          found = r;
      if (found < 0)
        continue;
      begin
        logic [47:0] swap = rows[found];
        rows[found] = rows[rank];
        rows[rank] = swap;
      end
      for (int r = 0; r < 16; r++)
        if (r != rank && rows[r][column])
          rows[r] ^= rows[rank];
      pivot_column[rank] = column;
      pivot[column] = 1;
      rank++;
    end
    for (int free_column = 0; free_column < 48; free_column++)
      if (!pivot[free_column]) begin
        logic [47:0] v = '0;
        v[free_column] = 1'b1;
        for (int i = 0; i < rank; i++)
          v[pivot_column[i]] = rows[i][free_column];
        basis.push_back(v);
      end
  endfunction

  // Keys that share both buckets with base, base first.
  function automatic void collision_keys(key_t base, int count, output key_t keys[$]);
    /* verilator no_inline_task */
    logic [47:0] basis[$];
    bit used[logic [47:0]];
    collision_basis(basis);
    keys.delete();
    keys.push_back(base);
    used[48'h0] = 1;
    while (keys.size() < count) begin
      logic [47:0] d = '0;
      foreach (basis[i])
        if ($urandom_range(1) == 1)
          d ^= basis[i];
      if (!used.exists(d)) begin
        used[d] = 1;
        keys.push_back(base ^ {30'h0, d});
      end
    end
  endfunction

  // A key of the given family whose buckets are bucket0 in way 0 and bucket1 in way 1.
  function automatic key_t key_with_buckets(bit family, logic [7:0] bucket0, logic [7:0] bucket1);
    /* verilator no_inline_task */
    logic [48:0] rows[16];
    int pivot_column[16];
    int rank = 0;
    key_t base = random_key(family);
    logic [15:0] target = {bucket0, bucket1} ^ bucket_pair(base);
    logic [47:0] solution = '0;
    for (int r = 0; r < 16; r++)
      rows[r] = {target[r], 48'h0};
    for (int j = 0; j < 48; j++) begin
      key_t unit = '0;
      logic [15:0] h;
      unit[j] = 1'b1;
      h = bucket_pair(unit);
      for (int r = 0; r < 16; r++)
        rows[r][j] = h[r];
    end
    for (int column = 0; column < 48 && rank < 16; column++) begin
      int found = -1;
      for (int r = rank; r < 16; r++)
        if (found < 0 && rows[r][column])
          found = r;
      if (found < 0)
        continue;
      begin
        logic [48:0] swap = rows[found];
        rows[found] = rows[rank];
        rows[rank] = swap;
      end
      for (int r = 0; r < 16; r++)
        if (r != rank && rows[r][column])
          rows[r] ^= rows[rank];
      pivot_column[rank] = column;
      rank++;
    end
    for (int i = 0; i < rank; i++)
      solution[pivot_column[i]] = rows[i][48];
    return base ^ {30'h0, solution};
  endfunction

  // FRAMES ON THE STREAMS
  typedef enum int {
    WAITING = 0,
    SENT_OUT = 1,
    DROPPED = 2,
    REFUSED = 3,
    LOST = 4
  } outcome_t;

  class frame_item;
    int id;
    string name;
    byte_q data;
    bit dir;
    logic [4:0] port;
    logic [11:0] svid;
    logic [11:0] cvid;
    int cut_beats;                          // abandoned without tlast after this many beats
    bit stray;                              // every beat with sof = 0
    int gap;                                // most idle cycles before a beat
    longint first_label;
    longint last_label;
    longint out_label;                      // first beat on m_axis
    outcome_t outcome;

    function new();
      cut_beats = 0;
      stray = 0;
      gap = 0;
      first_label = -1;
      last_label = -1;
      out_label = -1;
      outcome = WAITING;
    endfunction

    function int beats();
      return (data.size() + 31) / 32;
    endfunction
  endclass

  class expectation;
    frame_item item;
    longint entry_label;
    frame_decision candidates[$];
  endclass

endpackage
