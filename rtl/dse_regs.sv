// Register file, counters and core side of the ring handshake.
module dse_regs (
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    scan_en,

  input  logic                    req,          // ring_clk domain
  input  logic                    req_write,
  input  logic [11:0]             req_addr,
  input  logic [31:0]             req_wdata,
  output logic                    ack,
  output logic [1:0]              ack_status,
  output logic [31:0]             ack_rdata,

  output dse_pkg::config_t        cfg,
  input  dse_pkg::frame_events_t  frame_events,
  input  dse_pkg::table_events_t  table_events,
  input  dse_pkg::status_t        status,
  output logic                    core_busy
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_DECODE = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h05E0_0100;
  localparam int COUNTERS = 15;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_PRESCALE_LO = 12'h003;
  localparam logic [11:0] ADDR_PRESCALE_HI = 12'h004;
  localparam logic [11:0] ADDR_TICK_SHIFT = 12'h005;
  localparam logic [11:0] ADDR_SWEEP_RATE = 12'h006;
  localparam logic [11:0] ADDR_LEASE_CLAMP = 12'h007;
  localparam logic [11:0] ADDR_REMOTE_ID0 = 12'h008;
  localparam logic [11:0] ADDR_REMOTE_ID_LEN = 12'h00C;
  localparam logic [11:0] ADDR_TIME = 12'h00D;
  localparam logic [11:0] ADDR_COUNTER0 = 12'h010;

  // BUSY FLAG FOR THE RING
  always_ff @(posedge clk) begin
    core_busy <= core_rst | status.clearing;
  end

  // HANDSHAKE
  logic req_sync;
  logic armed;                           // req seen low since reset
  logic decode;                          // address decode cycle
  logic exec;                            // read and write cycle
  logic start;

  dse_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  assign start = armed & req_sync & ~decode & ~exec & ~ack & ~core_busy;

  // The ack is raised only if req is still seen high when the access ends.
  // An access the node abandoned in a ring reset then leaves no ack behind
  // that a later request could take for its own.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      decode <= 1'b0;
      exec <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      decode <= start;
      exec <= decode;
      if (exec) begin
        ack <= req_sync;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // ACCESS CAPTURE
  logic        access_clock;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;

  dse_clock_gate u_access_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(access_clock)
  );

  always_ff @(posedge access_clock) begin
    acc_write <= req_write;
    acc_addr <= req_addr;
    acc_wdata <= req_wdata;
  end

  // REGISTER STATE
  logic [4:0]   ctrl;
  logic [31:0]  prescale_shadow;
  logic [35:0]  prescale;
  logic [2:0]   tick_shift;
  logic [15:0]  sweep_rate;
  logic [14:0]  lease_clamp;
  logic [31:0]  remote_shadow [4];
  logic [127:0] remote_id;
  logic [4:0]   remote_id_len;
  logic [31:0]  counter [COUNTERS];

  // ADDRESS DECODE
  // The address is decoded into registered one-hot selects a cycle ahead of
  // the read mux and the write enables, to keep the select fanout off the
  // mux path.
  localparam int SELECTS = 32;

  logic              select_clock;
  logic [SELECTS-1:0] select_next;
  logic [SELECTS-1:0] select;
  logic              read_only_next;
  logic              decode_error_next;
  logic              decode_error;

  always_comb begin
    select_next = '0;
    if (acc_addr[11:5] == 7'd0) begin
      select_next[acc_addr[4:0]] = 1'b1;
    end
    // holes at 0x00E, 0x00F and 0x01F
    select_next[14] = 1'b0;
    select_next[15] = 1'b0;
    select_next[31] = 1'b0;
  end

  assign read_only_next = acc_addr == ADDR_ID || acc_addr == ADDR_STATUS || acc_addr == ADDR_TIME;
  assign decode_error_next = ~|select_next | (acc_write & read_only_next);

  dse_clock_gate u_select_gate (
    .clk(clk),
    .enable(decode),
    .scan_en(scan_en),
    .gated_clk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    select <= select_next;
    decode_error <= decode_error_next;
  end

  // READ MUX
  logic [31:0] read_value;
  logic        write_hit;

  always_comb begin
    read_value = '0;
    if (select[ADDR_ID[4:0]]) read_value = read_value | ID_VALUE;
    if (select[ADDR_CTRL[4:0]]) read_value[4:0] = read_value[4:0] | ctrl;
    if (select[ADDR_STATUS[4:0]]) begin
      read_value[0] = read_value[0] | status.clearing;
      read_value[8:4] = read_value[8:4] | status.stash_used;
      read_value[16:12] = read_value[16:12] | status.parked;
    end
    if (select[ADDR_PRESCALE_LO[4:0]]) read_value = read_value | prescale_shadow;
    if (select[ADDR_PRESCALE_HI[4:0]]) read_value[3:0] = read_value[3:0] | prescale[35:32];
    if (select[ADDR_TICK_SHIFT[4:0]]) read_value[2:0] = read_value[2:0] | tick_shift;
    if (select[ADDR_SWEEP_RATE[4:0]]) read_value[15:0] = read_value[15:0] | sweep_rate;
    if (select[ADDR_LEASE_CLAMP[4:0]]) read_value[14:0] = read_value[14:0] | lease_clamp;
    for (int w = 0; w < 4; w++) begin
      if (select[int'(ADDR_REMOTE_ID0) + w]) read_value = read_value | remote_shadow[w];
    end
    if (select[ADDR_REMOTE_ID_LEN[4:0]]) read_value[4:0] = read_value[4:0] | remote_id_len;
    if (select[ADDR_TIME[4:0]]) read_value[15:0] = read_value[15:0] | status.time_base;
    for (int i = 0; i < COUNTERS; i++) begin
      if (select[int'(ADDR_COUNTER0) + i]) read_value = read_value | counter[i];
    end
  end

  assign write_hit = exec & acc_write & ~decode_error;

  // ACCESS RESULT
  logic result_clock;

  dse_clock_gate u_result_gate (
    .clk(clk),
    .enable(exec),
    .scan_en(scan_en),
    .gated_clk(result_clock)
  );

  // A write answers with its own data, a decode error with zero.
  always_ff @(posedge result_clock) begin
    ack_status <= decode_error ? STATUS_DECODE : STATUS_OK;
    ack_rdata <= decode_error ? 32'd0 : acc_write ? acc_wdata : read_value;
  end

  // CONFIGURATION
  logic ctrl_clock;
  logic prescale_shadow_clock;
  logic prescale_clock;
  logic tick_shift_clock;
  logic sweep_rate_clock;
  logic lease_clamp_clock;
  logic remote_id_clock;
  logic write_ctrl;
  logic write_prescale_lo;
  logic write_prescale_hi;
  logic write_tick_shift;
  logic write_sweep_rate;
  logic write_lease_clamp;
  logic write_remote_id_len;

  assign write_ctrl = write_hit & select[ADDR_CTRL[4:0]];
  assign write_prescale_lo = write_hit & select[ADDR_PRESCALE_LO[4:0]];
  assign write_prescale_hi = write_hit & select[ADDR_PRESCALE_HI[4:0]];
  assign write_tick_shift = write_hit & select[ADDR_TICK_SHIFT[4:0]];
  assign write_sweep_rate = write_hit & select[ADDR_SWEEP_RATE[4:0]];
  assign write_lease_clamp = write_hit & select[ADDR_LEASE_CLAMP[4:0]];
  assign write_remote_id_len = write_hit & select[ADDR_REMOTE_ID_LEN[4:0]];

  dse_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(write_ctrl | core_rst),
    .scan_en(scan_en),
    .gated_clk(ctrl_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    if (core_rst) begin
      ctrl <= 5'h1B;
    end else begin
      ctrl <= acc_wdata[4:0];
    end
  end

  dse_clock_gate u_prescale_shadow_gate (
    .clk(clk),
    .enable(write_prescale_lo | core_rst),
    .scan_en(scan_en),
    .gated_clk(prescale_shadow_clock)
  );

  always_ff @(posedge prescale_shadow_clock) begin
    if (core_rst) begin
      prescale_shadow <= 32'h3B9A_C9FF;
    end else begin
      prescale_shadow <= acc_wdata;
    end
  end

  dse_clock_gate u_prescale_gate (
    .clk(clk),
    .enable(write_prescale_hi | core_rst),
    .scan_en(scan_en),
    .gated_clk(prescale_clock)
  );

  always_ff @(posedge prescale_clock) begin
    if (core_rst) begin
      prescale <= 36'h0_3B9A_C9FF;
    end else begin
      prescale <= {acc_wdata[3:0], prescale_shadow};
    end
  end

  dse_clock_gate u_tick_shift_gate (
    .clk(clk),
    .enable(write_tick_shift | core_rst),
    .scan_en(scan_en),
    .gated_clk(tick_shift_clock)
  );

  always_ff @(posedge tick_shift_clock) begin
    if (core_rst) begin
      tick_shift <= '0;
    end else begin
      tick_shift <= acc_wdata[2:0];
    end
  end

  dse_clock_gate u_sweep_rate_gate (
    .clk(clk),
    .enable(write_sweep_rate | core_rst),
    .scan_en(scan_en),
    .gated_clk(sweep_rate_clock)
  );

  always_ff @(posedge sweep_rate_clock) begin
    if (core_rst) begin
      sweep_rate <= 16'h0400;
    end else begin
      sweep_rate <= acc_wdata[15:0];
    end
  end

  dse_clock_gate u_lease_clamp_gate (
    .clk(clk),
    .enable(write_lease_clamp | core_rst),
    .scan_en(scan_en),
    .gated_clk(lease_clamp_clock)
  );

  always_ff @(posedge lease_clamp_clock) begin
    if (core_rst) begin
      lease_clamp <= 15'h7FFE;
    end else begin
      lease_clamp <= acc_wdata[14:0];
    end
  end

  // REMOTE-ID SHADOW
  for (genvar w = 0; w < 4; w++) begin : g_remote_shadow
    logic        word_clock;
    logic        word_write;
    logic [31:0] word;

    assign word_write = write_hit & select[int'(ADDR_REMOTE_ID0) + w];

    dse_clock_gate u_gate (
      .clk(clk),
      .enable(word_write | core_rst),
      .scan_en(scan_en),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (core_rst) begin
        word <= '0;
      end else begin
        word <= acc_wdata;
      end
    end

    assign remote_shadow[w] = word;
  end

  // REMOTE-ID COMMIT
  dse_clock_gate u_remote_id_gate (
    .clk(clk),
    .enable(write_remote_id_len | core_rst),
    .scan_en(scan_en),
    .gated_clk(remote_id_clock)
  );

  always_ff @(posedge remote_id_clock) begin
    if (core_rst) begin
      remote_id <= '0;
      remote_id_len <= '0;
    end else begin
      remote_id <= {remote_shadow[0], remote_shadow[1], remote_shadow[2], remote_shadow[3]};
      remote_id_len <= acc_wdata[4:0];
    end
  end

  // CONFIGURATION OUT
  // The Remote-ID length is clamped to 16 here and read back as written.
  // The sweep rate leaves raw, the aging unit applies its floor of 64.
  assign cfg.insert_v4 = ctrl[0];
  assign cfg.insert_v6 = ctrl[1];
  assign cfg.opt82_pass = ctrl[2];
  assign cfg.learn = ctrl[3];
  assign cfg.aging = ctrl[4];
  assign cfg.prescale = prescale;
  assign cfg.tick_shift = tick_shift;
  assign cfg.sweep_rate = sweep_rate;
  assign cfg.lease_clamp = lease_clamp;
  assign cfg.remote_id = remote_id;
  assign cfg.remote_id_len = remote_id_len[4] ? 5'd16 : remote_id_len;

  // EVENT REGISTER
  // Events are registered before they reach the gate enables, so the
  // enable path starts at a flop whatever logic made the pulse.
  logic [COUNTERS-1:0] event_pulse;

  always_ff @(posedge clk) begin
    event_pulse <= {
      table_events.hit,
      table_events.lookup,
      table_events.eviction,
      table_events.removal,
      table_events.refusal,
      table_events.renewal,
      table_events.learn,
      frame_events.drop_cut,
      frame_events.drop_refused,
      frame_events.drop_malformed,
      frame_events.drop_opt82,
      frame_events.drop_spoof,
      frame_events.drop_oversize,
      frame_events.frames_out,
      frame_events.frames_in
    };
  end

  // COUNTERS
  // A write to a counter clears it and drops an increment of the same cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clock;
    logic        clear;
    logic [31:0] count;

    assign clear = core_rst | (write_hit & select[int'(ADDR_COUNTER0) + i]);

    dse_clock_gate u_gate (
      .clk(clk),
      .enable(event_pulse[i] | clear),
      .scan_en(scan_en),
      .gated_clk(count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (clear) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

endmodule
