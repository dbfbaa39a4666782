`timescale 1ns/1ps

module dse_tb;

  import dse_pkg::*;
  import dse_ref_model::*;
  import dse_stimulus::*;

  // PORTS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  logic s_axis_tvalid;
  wire s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [30:0] s_axis_tuser;

  wire m_axis_tvalid;
  logic m_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [30:0] m_axis_tuser;

  logic sg_req_valid;
  wire sg_req_ready;
  logic [77:0] sg_req_key;
  wire sg_rsp_valid;
  wire sg_rsp_hit;
  wire [63:0] sg_rsp_addr;

  logic ring_in_valid;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  dse dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .sg_req_valid(sg_req_valid),
    .sg_req_ready(sg_req_ready),
    .sg_req_key(sg_req_key),
    .sg_rsp_valid(sg_rsp_valid),
    .sg_rsp_hit(sg_rsp_hit),
    .sg_rsp_addr(sg_rsp_addr),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // BENCH STATE
  real period_ns;
  string test_name;
  int seed;
  int errors;
  bit verbose;
  longint cycle;                            // clk rising edges so far
  longint ring_cycle;                       // ring_clk rising edges so far
  binding_model model;
  settings_t settings_now;
  settings_t settings_next;
  bit settings_changing;
  logic [127:0] remote_shadow;

  // Register model: value and implemented bits of 0x000 to 0x00F
  logic [31:0] reg_value[16];
  logic [31:0] reg_mask[16];

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("cycle %0d MISMATCH %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string hex_bytes(byte_q b, int from, int count);
    string s = "";
    for (int i = from; i < from + count && i < b.size(); i++)
      s = {s, $sformatf("%02h", b[i])};
    return s;
  endfunction

  // RESET TRACKING
  longint core_fall_label;                  // last label before rst_n fell
  longint core_rise_label;                  // last label before rst_n rose
  bit core_in_reset;                        // from the fall of rst_n until the clear has ended
  bit core_released;
  longint core_ready_label;                 // label at which sg_req_ready rose after the clear
  int core_epoch;
  bit judge;                                // outputs are judged once a reset has acted
  longint judge_label;
  longint ring_rise_label;
  bit duty_check;

  // LOOKUPS
  typedef enum int {
    EXPECT_MODEL,
    EXPECT_HIT,
    EXPECT_MISS,
    EXPECT_NEVER
  } expect_t;

  typedef struct {
    longint label;
    key_t key;
    bit drain;
    expect_t wanted;
    addr_t wanted_addr;
  } lookup_t;

  typedef enum int {
    LOOKUP_OFF,
    LOOKUP_EVERY,
    LOOKUP_RANDOM,
    LOOKUP_MANUAL
  } lookup_mode_t;

  lookup_t lookups[$];
  key_t lookup_pool[$];
  lookup_mode_t lookup_mode;
  expect_t manual_expect;
  addr_t manual_expect_addr;
  longint lookups_accepted;
  longint accepted_log[$];
  int lookup_latency_max;
  longint ready_low_labels[$];

  // FRAME STREAMS
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HOLD,
    READY_MANUAL
  } ready_mode_t;

  frame_item send_queue[$];
  bit sender_idle;
  expectation expected[$];
  int next_frame_id;
  int default_gap;
  ready_mode_t ready_mode;
  int ready_percent;

  bit parked_hold;                          // no eviction or remove can free a parked entry
  int parked_floor;                         // parked entries seen in STATUS while parked_hold
  expectation m_current;
  frame_decision m_choices[$];
  int m_beat;
  bit m_open;
  bit m_skip;                               // rest of a frame already reported
  longint m_idle_cycles;

  // RING
  typedef struct {
    bit valid;
    logic [31:0] data;
    int tag;
  } ring_word_t;

  typedef struct {
    bit valid;
    logic [31:0] data;
    bit header;
    bit taken;
  } ring_slot_t;

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    longint label;
    longint clk_label;
  } ring_response_t;

  ring_word_t ring_send_queue[$];
  bit ring_quiet;
  bit ring_traffic;
  longint ring_header_label[int];
  longint ring_header_clk[int];
  ring_slot_t ring_slots[8];
  bit ring_in_expect_data;
  bit ring_in_taken;
  longint ring_check_from;
  bit ring_response_open;
  logic [31:0] ring_response_header;
  longint ring_response_label;
  ring_response_t ring_responses[$];
  longint ring_next_command;
  bit ring_abort;
  int ring_tag;
  int ring_latency_max;

  // INITIAL VALUES
  // Every variable is set here because gate-level runs fill uninitialised ones at random.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b0;
    sg_req_valid = 1'b0;
    sg_req_key = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    settings_changing = 0;
    remote_shadow = '0;
    core_fall_label = 0;
    core_rise_label = 0;
    core_in_reset = 1;
    core_released = 0;
    core_ready_label = 0;
    core_epoch = 0;
    judge = 0;
    judge_label = 0;
    ring_rise_label = 0;
    duty_check = 0;
    lookup_mode = LOOKUP_OFF;
    manual_expect = EXPECT_MODEL;
    manual_expect_addr = '0;
    lookups_accepted = 0;
    lookup_latency_max = 0;
    sender_idle = 1;
    next_frame_id = 1;
    default_gap = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    parked_hold = 0;
    parked_floor = 0;
    m_current = null;
    m_beat = 0;
    m_open = 0;
    m_skip = 0;
    m_idle_cycles = 0;
    ring_quiet = 0;
    ring_traffic = 0;
    ring_in_expect_data = 0;
    ring_in_taken = 0;
    ring_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    ring_response_open = 0;
    ring_response_header = '0;
    ring_response_label = 0;
    ring_next_command = 0;
    ring_abort = 0;
    ring_tag = 0;
    ring_latency_max = 0;
    for (int i = 0; i < 8; i++)
      ring_slots[i] = '{0, 32'h0, 0, 0};
    model = new;
    register_reset_values();
  end

  // REGISTER MODEL
  function automatic void register_reset_values();
    for (int i = 0; i < 16; i++) begin
      reg_value[i] = '0;
      reg_mask[i] = '0;
    end
    reg_value[REG_ID] = ID_VALUE;
    reg_mask[REG_ID] = 32'hFFFF_FFFF;
    reg_value[REG_CTRL] = CTRL_RESET;
    reg_mask[REG_CTRL] = 32'h1F;
    reg_value[REG_PRESCALE_LO] = PRESCALE_RESET;
    reg_mask[REG_PRESCALE_LO] = 32'hFFFF_FFFF;
    reg_mask[REG_PRESCALE_HI] = 32'hF;
    reg_mask[REG_TICK_SHIFT] = 32'h7;
    reg_value[REG_SWEEP_RATE] = 32'h400;
    reg_mask[REG_SWEEP_RATE] = 32'hFFFF;
    reg_value[REG_LEASE_CLAMP] = 32'h7FFE;
    reg_mask[REG_LEASE_CLAMP] = 32'h7FFF;
    for (int i = 0; i < 4; i++)
      reg_mask[REG_REMOTE_ID0 + i] = 32'hFFFF_FFFF;
    reg_mask[REG_REMOTE_ID_LEN] = 32'h1F;
    settings_now = settings_of(CTRL_RESET, '0, '0);
    settings_changing = 0;
    remote_shadow = '0;
    model.time_base.tick_shift = 0;
    model.time_base.lease_clamp = 16'h7FFE;
    model.time_base.sweep_rate = 16'h400;
    model.time_base.aging = 1;
  endfunction

  // CORE CLOCK MONITOR
  always @(posedge clk) begin
    cycle = cycle + 1;
    watch_core_reset();
    watch_tready_rise();
    if (judge) begin
      watch_lookups();
      watch_m_axis();
      watch_ready_duty();
    end
  end

  bit tready_late = 0;
  bit tready_early = 0;

  task automatic watch_tready_rise();
    if (tready_late) begin
      if (s_axis_tready) begin
        if (cycle - core_ready_label != 2)
          fail($sformatf("s_axis_tready rose %0d cycles after sg_req_ready, expected 2", cycle - core_ready_label));
        tready_late = 0;
      end else if (cycle > core_ready_label + 50) begin
        fail("s_axis_tready still low 50 cycles after sg_req_ready rose");
        tready_late = 0;
      end
    end
    if (tready_early && !core_in_reset) begin
      fail("s_axis_tready rose before sg_req_ready after the clear");
      tready_early = 0;
    end
  endtask

  task automatic watch_core_reset();
    if (core_in_reset && cycle == core_fall_label + 5) begin
      if (!judge)
        judge_label = cycle;
      judge = 1;
      duty_check = 0;
      foreach (expected[i])
        if (expected[i].item.outcome == WAITING)
          expected[i].item.outcome = LOST;
      expected.delete();
      m_open = 0;
      m_skip = 0;
      model.reset(cycle);
      parked_hold = 0;
      parked_floor = 0;
      model.time_base.restart(longint'(PRESCALE_RESET) + 1, core_fall_label, core_fall_label + 400, 0);
      register_reset_values();
    end
    if (core_in_reset && cycle >= core_fall_label + 5) begin
      if (rst_n && core_released && sg_req_ready) begin
        longint length = cycle - core_rise_label;
        core_in_reset = 0;
        core_ready_label = cycle;
        core_epoch++;
        duty_check = 1;
        ready_low_labels.delete();
        model.reset(cycle);
        if (length < 256 || length > 264)
          fail($sformatf("sg_req_ready rose %0d cycles after rst_n, expected 256 to 264 (clear of 256 cycles)", length));
        if (!s_axis_tready)
          tready_late = 1;
      end else begin
        if (s_axis_tready && rst_n && core_released)
          tready_early = 1;
        if (sg_req_ready)
          fail("sg_req_ready high during reset or clear");
        else if (s_axis_tready && !tready_early)
          fail("s_axis_tready high during reset or clear");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high during reset or clear");
      end
    end
  endtask

  task automatic watch_lookups();
    if (sg_rsp_valid) begin
      if (lookups.size() == 0) begin
        if (cycle > judge_label + LOOKUP_LATENCY + 2)
          fail("sg_rsp_valid with no request outstanding");
      end
      else begin
        lookup_t q = lookups.pop_front();
        int latency = int'(cycle - q.label);
        string why;
        if (latency > lookup_latency_max)
          lookup_latency_max = latency;
        if (latency != LOOKUP_LATENCY)
          fail($sformatf("lookup accepted at %0d answered after %0d cycles", q.label, latency));
        if (q.drain && cycle >= core_fall_label + 5) begin
          if (sg_rsp_hit || sg_rsp_addr != 0)
            fail($sformatf("lookup drained by reset answered hit %0d address %h", sg_rsp_hit, sg_rsp_addr));
        end else if (!(q.drain && !sg_rsp_hit && sg_rsp_addr == 0)) begin
          if (!model.check_lookup(q.key, q.label, sg_rsp_hit, sg_rsp_addr, why))
            fail($sformatf("lookup of %h accepted at %0d answered hit %0d address %h, %s",
                           q.key, q.label, sg_rsp_hit, sg_rsp_addr, why));
        end
        if ((q.wanted == EXPECT_HIT && !(sg_rsp_hit && sg_rsp_addr == q.wanted_addr))
            || (q.wanted == EXPECT_MISS && sg_rsp_hit)
            || (q.wanted == EXPECT_NEVER && sg_rsp_hit && sg_rsp_addr == q.wanted_addr))
          fail($sformatf("lookup of %h accepted at %0d answered hit %0d address %h, sequence expects %s %h",
                         q.key, q.label, sg_rsp_hit, sg_rsp_addr, q.wanted.name(), q.wanted_addr));
        if (sg_rsp_hit && !core_in_reset)
          model.count(HITS, cycle, cycle, 1);
      end
    end
    while (lookups.size() > 0 && lookups[0].label + LOOKUP_LATENCY < cycle) begin
      fail($sformatf("lookup accepted at %0d got no response", lookups[0].label));
      void'(lookups.pop_front());
    end
    if (sg_req_valid && sg_req_ready) begin
      lookup_t q;
      q.label = cycle;
      q.key = sg_req_key;
      q.drain = core_in_reset;
      q.wanted = (lookup_mode == LOOKUP_MANUAL) ? manual_expect : EXPECT_MODEL;
      q.wanted_addr = manual_expect_addr;
      lookups.push_back(q);
      accepted_log.push_back(cycle);
      lookups_accepted++;
      if (!core_in_reset)
        model.count(LOOKUPS, cycle, cycle, 1);
    end
  endtask

  task automatic watch_ready_duty();
    if (!duty_check)
      return;
    if (!sg_req_ready)
      ready_low_labels.push_back(cycle);
    while (ready_low_labels.size() > 0 && ready_low_labels[0] <= cycle - 8)
      void'(ready_low_labels.pop_front());
    if (ready_low_labels.size() > 1)
      fail($sformatf("sg_req_ready low in cycles %0d and %0d, more than one in eight",
                     ready_low_labels[0], ready_low_labels[1]));
  endtask

  // M_AXIS CHECK
  function automatic bit beat_matches(frame_decision c, int beat, logic [255:0] data, logic [31:0] keep, bit last);
    int beats = (c.data.size() + 31) / 32;
    int kept = (beat == beats - 1) ? c.data.size() - 32 * beat : 32;
    logic [31:0] keep_expected = (kept == 32) ? 32'hFFFF_FFFF : ((32'h1 << kept) - 1);
    if (beat >= beats || keep != keep_expected || last != (beat == beats - 1))
      return 0;
    for (int i = 0; i < kept; i++)
      if (data[8*i +: 8] !== c.data[32*beat+i])
        return 0;
    return 1;
  endfunction

  function automatic bit can_refuse(frame_decision c);
    return c.op == DO_LEARN && model.learn_kind(c.key, cycle) == 1
           && (parked_floor >= STASH_DEPTH - 1 || model.stash_floor(cycle) >= STASH_DEPTH - 1);
  endfunction

  function automatic void refuse(expectation e, frame_decision c);
    model.count(DROP_REFUSED, cycle, cycle, 1);
    model.count(REFUSALS, cycle, cycle, 1);
    e.item.outcome = REFUSED;
    if (model.drop_pending(c.key, e.item.id))
      fail($sformatf("frame %0d (%s) refused, but a lookup had already returned its binding", e.item.id, e.item.name));
  endfunction

  // Resolves an expected frame that did not appear; returns 0 when it had to appear.
  function automatic bit resolve_missing(expectation e);
    foreach (e.candidates[i])
      if (!e.candidates[i].forward) begin
        model.count(e.candidates[i].drop_counter, cycle, cycle, 1);
        e.item.outcome = DROPPED;
        forget_pending(e);
        return 1;
      end
    foreach (e.candidates[i])
      if (can_refuse(e.candidates[i])) begin
        refuse(e, e.candidates[i]);
        return 1;
      end
    return 0;
  endfunction

  function automatic void forget_pending(expectation e);
    foreach (e.candidates[i])
      if (e.candidates[i].op != DO_NOTHING)
        void'(model.drop_pending(e.candidates[i].key, e.item.id));
  endfunction

  function automatic void apply_operation(expectation e, frame_decision c);
    if (c.op == DO_LEARN)
      model.learn(c.key, e.item.id, c.addresses[0], c.lease, e.entry_label, cycle);
    else if (c.op == DO_REMOVE)
      model.remove(c.key, e.item.id, c.addresses, e.entry_label, cycle);
  endfunction

  task automatic watch_m_axis();
    logic [30:0] user = m_axis_tuser;
    if (!(m_axis_tvalid && m_axis_tready)) begin
      m_idle_cycles++;
      return;
    end
    m_idle_cycles = 0;
    if (m_skip && !user[30]) begin
      m_skip = !m_axis_tlast;
      return;
    end
    m_skip = 0;
    if (m_open && user[30]) begin
      fail($sformatf("sof inside frame %0d (%s) at beat %0d", m_current.item.id, m_current.item.name, m_beat));
      m_open = 0;
    end
    if (!m_open) begin
      if (!user[30]) begin
        fail("m_axis beat without sof outside a frame");
        return;
      end
      m_current = null;
      while (expected.size() > 0 && m_current == null) begin
        expectation e = expected[0];
        m_choices.delete();
        foreach (e.candidates[i])
          if (e.candidates[i].forward && user[29:0] == {e.item.dir, e.item.port, e.item.svid, e.item.cvid}
              && beat_matches(e.candidates[i], 0, m_axis_tdata, m_axis_tkeep, m_axis_tlast))
            m_choices.push_back(e.candidates[i]);
        void'(expected.pop_front());
        if (m_choices.size() > 0)
          m_current = e;
        else if (!resolve_missing(e)) begin
          frame_decision c = e.candidates[0];
          fail($sformatf("expected frame %0d (%s, %0d bytes) tuser %h: %s, got tuser %h keep %h: %s",
                         e.item.id, e.item.name, c.data.size(), {e.item.dir, e.item.port, e.item.svid, e.item.cvid},
                         hex_bytes(c.data, 0, 32), user[29:0], m_axis_tkeep,
                         hex_bytes(bytes_of_beat(m_axis_tdata), 0, 32)));
          e.item.outcome = DROPPED;
          forget_pending(e);
          m_skip = !m_axis_tlast;
          return;
        end
      end
      if (m_current == null) begin
        fail($sformatf("unexpected frame on m_axis: %s", hex_bytes(bytes_of_beat(m_axis_tdata), 0, 32)));
        m_skip = !m_axis_tlast;
        return;
      end
      m_open = 1;
      m_beat = 0;
      m_current.item.out_label = cycle;
      apply_operation(m_current, m_choices[0]);
      if (verbose)
        $display("cycle %0d frame %0d (%s) leaves, operation %0d key %h address %h", cycle, m_current.item.id,
                 m_current.item.name, m_choices[0].op, m_choices[0].key,
                 (m_choices[0].addresses.size() > 0) ? m_choices[0].addresses[0] : 64'h0);
      if (verbose)
        $display("  versions %0d of %0d keys", model.history(m_choices[0].key).versions.size(), model.histories.num());
    end else begin
      frame_decision kept[$];
      if (user[29:0] != {m_current.item.dir, m_current.item.port, m_current.item.svid, m_current.item.cvid})
        fail($sformatf("frame %0d beat %0d tuser %h", m_current.item.id, m_beat, user));
      foreach (m_choices[i])
        if (beat_matches(m_choices[i], m_beat, m_axis_tdata, m_axis_tkeep, m_axis_tlast))
          kept.push_back(m_choices[i]);
      if (kept.size() == 0) begin
        frame_decision c = m_choices[0];
        byte_q got = bytes_of_beat(m_axis_tdata);
        int first_bad = -1;
        for (int i = 0; i < 32 && first_bad < 0; i++)
          if (32 * m_beat + i < c.data.size() && got[i] !== c.data[32*m_beat+i])
            first_bad = 32 * m_beat + i;
        fail($sformatf("frame %0d (%s) beat %0d keep %h last %0d, first differing byte %0d: expected %s got %s",
                       m_current.item.id, m_current.item.name, m_beat, m_axis_tkeep, m_axis_tlast, first_bad,
                       hex_bytes(c.data, 32 * m_beat, 32), hex_bytes(got, 0, 32)));
        m_open = 0;
        m_skip = !m_axis_tlast;
        m_current.item.outcome = SENT_OUT;
        return;
      end
      m_choices = kept;
    end
    m_beat++;
    if (m_axis_tlast) begin
      if (m_choices[0].op != m_current.candidates[0].op && m_choices.size() > 1)
        fail($sformatf("frame %0d matches settings that disagree on its learn", m_current.item.id));
      m_open = 0;
      m_current.item.outcome = SENT_OUT;
      model.count(FRAMES_OUT, cycle, cycle, 1);
    end
  endtask

  function automatic byte_q bytes_of_beat(logic [255:0] data);
    byte_q b;
    for (int i = 0; i < 32; i++)
      b.push_back(data[8*i +: 8]);
    return b;
  endfunction

  // S_AXIS SENDER
  function automatic void add_choice(expectation e, settings_t s);
    frame_decision d = decide(e.item.data, e.item.dir, e.item.port, e.item.svid, e.item.cvid, s);
    foreach (e.candidates[i])
      if (e.candidates[i].forward == d.forward && e.candidates[i].data == d.data && e.candidates[i].op == d.op)
        return;
    e.candidates.push_back(d);
  endfunction

  function automatic void frame_entered(frame_item it, longint label);
    expectation e = new;
    bit all_drop = 1;
    e.item = it;
    e.entry_label = label;
    it.first_label = label;
    if (verbose)
      $display("cycle %0d frame %0d (%s) entered, %0d bytes", label, it.id, it.name, it.data.size());
    if (it.cut_beats > 0 || it.stray) begin
      it.outcome = DROPPED;
      return;
    end
    add_choice(e, settings_now);
    if (settings_changing)
      add_choice(e, settings_next);
    foreach (e.candidates[i])
      if (e.candidates[i].forward)
        all_drop = 0;
    if (all_drop && e.candidates.size() == 1) begin
      model.count(e.candidates[0].drop_counter, label, label, 1);
      it.outcome = DROPPED;
      return;
    end
    expected.push_back(e);
    foreach (e.candidates[i]) begin
      frame_decision c = e.candidates[i];
      if (c.forward && c.op == DO_LEARN)
        model.add_pending(c.key, it.id, 1, c.addresses[0], label);
      else if (c.forward && c.op == DO_REMOVE && remove_would_match(c))
        model.add_pending(c.key, it.id, 0, '0, label);
    end
  endfunction

  function automatic bit remove_would_match(frame_decision c);
    key_history h = model.history(c.key);
    version_t v = h.versions[h.versions.size()-1];
    foreach (c.addresses[i]) begin
      if (v.hit && v.addr == c.addresses[i])
        return 1;
      foreach (h.pending[j])
        if (h.pending[j].hit && h.pending[j].addr == c.addresses[i])
          return 1;
    end
    return 0;
  endfunction

  task automatic send_item(frame_item it);
    int beats = it.beats();
    int count = (it.cut_beats > 0) ? it.cut_beats : beats;
    int epoch = core_epoch;
    for (int b = 0; b < count; b++) begin
      int gap = (it.gap > 0) ? $urandom_range(it.gap) : 0;
      for (int g = 0; g < gap; g++) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tlast = (b == beats - 1);
      s_axis_tuser = {(b == 0) && !it.stray, it.dir, it.port, it.svid, it.cvid};
      s_axis_tkeep = (b == beats - 1 && it.data.size() % 32 != 0) ? ((32'h1 << (it.data.size() % 32)) - 1) : 32'hFFFF_FFFF;
      for (int i = 0; i < 32; i++)
        s_axis_tdata[8*i +: 8] = (32 * b + i < it.data.size()) ? it.data[32*b+i] : 8'($urandom);
      while (!s_axis_tready)
        @(negedge clk);
      if (b == 0) begin
        epoch = core_epoch;
        frame_entered(it, cycle + 1);
      end
      if (b == beats - 1) begin
        it.last_label = cycle + 1;
        if (epoch != core_epoch || it.stray) begin
          model.count(DROP_CUT, cycle + 1, cycle + 1, 1);
          model.count(FRAMES_IN, cycle + 1, cycle + 1, 0);
        end else
          model.count(FRAMES_IN, cycle + 1, cycle + 1, 1);
      end
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    if (it.cut_beats > 0)
      model.count(DROP_CUT, cycle, cycle + 100000, 1);
  endtask

  initial begin
    @(negedge clk);
    forever begin
      if (send_queue.size() > 0) begin
        frame_item it;
        it = send_queue.pop_front();
        sender_idle = 0;
        send_item(it);
        sender_idle = (send_queue.size() == 0);
      end else begin
        sender_idle = 1;
        @(negedge clk);
      end
    end
  end

  // LOOKUP AND M_AXIS_TREADY DRIVERS
  initial begin
    forever begin
      @(negedge clk);
      case (lookup_mode)
        LOOKUP_EVERY, LOOKUP_RANDOM: begin
          sg_req_valid = (lookup_mode == LOOKUP_EVERY) || ($urandom_range(1) == 1);
          sg_req_key = (lookup_pool.size() > 0 && $urandom_range(7) != 0)
                       ? lookup_pool[$urandom_range(lookup_pool.size() - 1)] : random_key(1'($urandom));
        end
        LOOKUP_OFF:
          sg_req_valid = 1'b0;
        default: ;
      endcase
      case (ready_mode)
        READY_ALWAYS:
          m_axis_tready = 1'b1;
        READY_RANDOM:
          m_axis_tready = ($urandom_range(99) < ready_percent);
        READY_HOLD:
          m_axis_tready = 1'b0;
        default: ;
      endcase
    end
  end

  // RING DRIVER
  initial begin
    forever begin
      @(negedge ring_clk);
      if (ring_quiet) begin
        ring_in_valid = 1'b0;
        continue;
      end
      if (ring_send_queue.size() == 0 && ring_traffic && $urandom_range(3) == 0) begin
        ring_word_t h;
        ring_word_t d;
        logic [4:0] hop;
        hop = 5'($urandom_range(31, 1));
        h.valid = 1;
        h.tag = 0;
        d.valid = 1;
        d.tag = 0;
        d.data = $urandom;
        if ($urandom_range(1) == 1)
          h.data = {1'b1, 1'($urandom), 2'b00, hop, 11'h0, 12'($urandom)};
        else
          h.data = {1'b0, 1'($urandom), 2'($urandom), 5'($urandom), 11'h0, 12'($urandom)};
        ring_send_queue.push_back(h);
        ring_send_queue.push_back(d);
      end
      if (ring_send_queue.size() > 0 && !(ring_send_queue[0].tag != 0 && ring_traffic && $urandom_range(1) == 0)) begin
        ring_word_t w;
        w = ring_send_queue.pop_front();
        ring_in_valid = 1'b1;
        ring_in_data = w.data;
        if (w.tag != 0) begin
          ring_header_label[w.tag] = ring_cycle + 1;
          ring_header_clk[w.tag] = cycle;
        end
        if (ring_send_queue.size() > 0) begin
          @(negedge ring_clk);
          w = ring_send_queue.pop_front();
          ring_in_valid = 1'b1;
          ring_in_data = w.data;
        end
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = $urandom;
      end
    end
  end

  // RING MONITOR
  always @(posedge ring_clk) begin
    ring_slot_t slot;
    ring_cycle = ring_cycle + 1;
    slot.valid = ring_in_valid;
    slot.data = ring_in_data;
    slot.header = 0;
    slot.taken = 0;
    if (ring_in_valid) begin
      if (!ring_in_expect_data) begin
        slot.header = 1;
        slot.taken = ring_in_data[31] && ring_in_data[27:23] == 5'd0;
        ring_in_taken = slot.taken;
        ring_in_expect_data = 1;
      end else begin
        slot.taken = ring_in_taken;
        ring_in_expect_data = 0;
      end
    end
    ring_slots[ring_cycle % 8] = slot;
    if (ring_cycle - 2 >= ring_check_from)
      watch_ring_output();
  end

  task automatic watch_ring_output();
    ring_slot_t source = ring_slots[(ring_cycle - 2) % 8];
    bit forwarded = source.valid && !source.taken;
    logic [31:0] word = source.data;
    if (source.header && source.data[31])
      word[27:23] = source.data[27:23] - 5'd1;
    if (forwarded) begin
      if (ring_response_open)
        fail("ring response header followed by a forwarded word");
      ring_response_open = 0;
      if (!ring_out_valid || ring_out_data !== word)
        fail($sformatf("ring word %h forwarded as valid %0d data %h", word, ring_out_valid, ring_out_data));
    end else if (ring_out_valid) begin
      if (!ring_response_open) begin
        ring_response_open = 1;
        ring_response_header = ring_out_data;
        ring_response_label = ring_cycle;
      end else begin
        ring_response_t r;
        r.header = ring_response_header;
        r.data = ring_out_data;
        r.label = ring_response_label;
        r.clk_label = cycle;
        ring_responses.push_back(r);
        ring_response_open = 0;
      end
    end else if (ring_response_open) begin
      fail("ring response header without its data word");
      ring_response_open = 0;
    end
  endtask

  // RING MASTER
  task automatic serve_ring_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                   output logic [1:0] status, output logic [31:0] rdata, output bit done,
                                   output longint clk_low, output longint clk_high, output int latency);
      int tag;
    ring_word_t h;
    ring_word_t d;
    ring_response_t r;
    longint sent;
    while (ring_cycle < ring_next_command || ring_quiet)
      @(negedge ring_clk);
    tag = ++ring_tag;
    ring_abort = 0;
    h.valid = 1;
    h.data = {1'b1, write, 2'b00, 5'd0, 11'h0, addr};
    h.tag = tag;
    d.valid = 1;
    d.data = wdata;
    d.tag = 0;
    ring_send_queue.push_back(h);
    ring_send_queue.push_back(d);
    done = 0;
    status = STATUS_OK;
    rdata = '0;
    clk_low = cycle;
    clk_high = cycle;
    latency = 0;
    while (!ring_header_label.exists(tag) && !ring_abort)
      @(negedge ring_clk);
    if (ring_abort) begin
      ring_send_queue.delete();
      return;
    end
    sent = ring_header_label[tag];
    clk_low = ring_header_clk[tag];
    while (ring_responses.size() == 0 && !ring_abort && ring_cycle < sent + 200)
      @(negedge ring_clk);
    if (ring_abort)
      return;
    if (ring_responses.size() == 0) begin
      fail($sformatf("no ring response to %s of %03h", write ? "write" : "read", addr));
      ring_next_command = ring_cycle + 9;
      return;
    end
    r = ring_responses.pop_front();
    done = 1;
    status = r.header[29:28];
    rdata = r.data;
    clk_high = r.clk_label;
    latency = int'(r.label - sent);
    if (r.header[31] || r.header[30] != write || r.header[27:12] != 16'h0 || r.header[11:0] != addr)
      fail($sformatf("ring response header %h to %s of %03h", r.header, write ? "write" : "read", addr));
    if (write && status != STATUS_DECODE && r.data != wdata)
      fail($sformatf("ring write response to %03h carries %h, written %h", addr, r.data, wdata));
    if (status == STATUS_OK && !ring_traffic) begin
      if (latency > ring_latency_max)
        ring_latency_max = latency;
      if (latency > 12)
        fail($sformatf("ring access to %03h answered after %0d ring cycles, at most 12", addr, latency));
    end
    ring_next_command = r.label + 1 + 9;
  endtask

  // Settings that a register write changes.
  function automatic void note_write(logic [11:0] addr, logic [31:0] data, longint clk_low, longint clk_high);
    if (addr < 16) begin
      reg_value[addr] = data & reg_mask[addr];
    end
    case (addr)
      REG_CTRL: begin
        model.time_base.aging = data[4];
      end
      REG_TICK_SHIFT:
        model.time_base.tick_shift = data[2:0];
      REG_SWEEP_RATE:
        model.time_base.sweep_rate = data[15:0];
      REG_LEASE_CLAMP:
        model.time_base.lease_clamp = data[14:0];
      REG_REMOTE_ID0, REG_REMOTE_ID0 + 1, REG_REMOTE_ID0 + 2, REG_REMOTE_ID0 + 3:
        remote_shadow[127 - 32 * (addr - REG_REMOTE_ID0) -: 32] = data;
      default:
        if (addr >= REG_COUNTER0 && addr < REG_COUNTER0 + COUNTERS)
          model.cleared(addr - REG_COUNTER0, clk_low, clk_high);
    endcase
  endfunction

  function automatic settings_t settings_after(logic [11:0] addr, logic [31:0] data);
    settings_t s = settings_now;
    if (addr == REG_CTRL) begin
      settings_t t = settings_of(data, s.remote_id, s.remote_id_len);
      return t;
    end
    if (addr == REG_REMOTE_ID_LEN) begin
      s.remote_id = remote_shadow;
      s.remote_id_len = data[4:0];
    end
    return s;
  endfunction

  task automatic serve_write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] rdata;
    bit done;
    longint low;
    longint high;
    int latency;
    bit setting = (addr == REG_CTRL || addr == REG_REMOTE_ID_LEN);
    if (setting) begin
      settings_next = settings_after(addr, data);
      settings_changing = 1;
      foreach (expected[i])
        add_choice(expected[i], settings_next);
    end
    serve_ring_access(1, addr, data, status, rdata, done, low, high, latency);
    if (!done || status != STATUS_OK)
      fail($sformatf("write of %h to %03h: done %0d status %0d", data, addr, done, status));
    else begin
      if (setting)
        settings_now = settings_next;
      note_write(addr, data, low, high);
    end
    settings_changing = 0;
  endtask

  task automatic serve_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] status;
    bit done;
    longint low;
    longint high;
    int latency;
    serve_ring_access(0, addr, 0, status, data, done, low, high, latency);
    if (!done || status != STATUS_OK)
      fail($sformatf("read of %03h: done %0d status %0d", addr, done, status));
  endtask

  task automatic serve_time(output logic [31:0] data);
    logic [1:0] status;
    bit done;
    longint low;
    longint high;
    int latency;
    string why;
    serve_ring_access(0, REG_TIME, 0, status, data, done, low, high, latency);
    if (!done || status != STATUS_OK)
      fail($sformatf("read of TIME: done %0d status %0d", done, status));
    else if (!model.time_base.observe(low, high, data[15:0], why))
      fail(why);
  endtask

  task automatic serve_check(logic [11:0] addr);
    logic [31:0] data;
    serve_read(addr, data);
    if ((data & reg_mask[addr]) != (reg_value[addr] & reg_mask[addr]))
      fail($sformatf("register %03h reads %h, expected %h (bits %h)", addr, data, reg_value[addr], reg_mask[addr]));
  endtask

  // REGISTER SERVICE
  // Register operations run in one process, so the many call sites stay small.
  typedef enum int {
    JOB_ACCESS,
    JOB_WRITE,
    JOB_READ,
    JOB_TIME,
    JOB_CHECK
  } job_t;

  bit job_busy = 0;
  bit job_start = 0;
  job_t job_kind;
  bit job_write;
  logic [11:0] job_addr;
  logic [31:0] job_data;
  logic [1:0] job_status;
  logic [31:0] job_rdata;
  bit job_done;
  longint job_low;
  longint job_high;
  int job_latency;

  initial begin
    forever begin
      wait (job_start);
      case (job_kind)
        JOB_ACCESS:
          serve_ring_access(job_write, job_addr, job_data, job_status, job_rdata, job_done, job_low, job_high,
                            job_latency);
        JOB_WRITE:
          serve_write(job_addr, job_data);
        JOB_READ:
          serve_read(job_addr, job_rdata);
        JOB_TIME:
          serve_time(job_rdata);
        default:
          serve_check(job_addr);
      endcase
      job_start = 0;
    end
  end

  task automatic run_job(input job_t kind, input bit write, input logic [11:0] addr, input logic [31:0] data,
                         output logic [1:0] status, output logic [31:0] rdata, output bit done,
                         output longint low, output longint high, output int latency);
    while (job_busy)
      wait (!job_busy);
    job_busy = 1;
    job_kind = kind;
    job_write = write;
    job_addr = addr;
    job_data = data;
    job_start = 1;
    wait (!job_start);
    status = job_status;
    rdata = job_rdata;
    done = job_done;
    low = job_low;
    high = job_high;
    latency = job_latency;
    job_busy = 0;
  endtask

  task automatic ring_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [1:0] status, output logic [31:0] rdata, output bit done,
                             output longint clk_low, output longint clk_high, output int latency);
    run_job(JOB_ACCESS, write, addr, wdata, status, rdata, done, clk_low, clk_high, latency);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] rdata;
    bit done;
    longint low;
    longint high;
    int latency;
    run_job(JOB_WRITE, 1, addr, data, status, rdata, done, low, high, latency);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] status;
    bit done;
    longint low;
    longint high;
    int latency;
    run_job(JOB_READ, 0, addr, 0, status, data, done, low, high, latency);
  endtask

  task automatic read_time(output logic [31:0] data);
    logic [1:0] status;
    bit done;
    longint low;
    longint high;
    int latency;
    run_job(JOB_TIME, 0, REG_TIME, 0, status, data, done, low, high, latency);
  endtask

  task automatic check_reg(logic [11:0] addr);
    logic [1:0] status;
    logic [31:0] data;
    bit done;
    longint low;
    longint high;
    int latency;
    run_job(JOB_CHECK, 0, addr, 0, status, data, done, low, high, latency);
  endtask

  task automatic check_registers();
    logic [31:0] data;
    for (int a = 0; a < 16; a++)
      if (reg_mask[a] != 0)
        check_reg(12'(a));
    read_reg(REG_STATUS, data);
    check_status_word(data);
  endtask

  function automatic void check_status_word(logic [31:0] data);
    int used = data[8:4];
    int parked = data[16:12];
    if (data[0])
      fail("STATUS.CLEARING read as 1 in an access that was answered OK");
    if (used > STASH_DEPTH || parked > used)
      fail($sformatf("STATUS %h: %0d stash entries in use, %0d parked", data, used, parked));
  endfunction

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] data;
      longint low;
      longint high;
      read_reg(REG_COUNTER0 + 12'(i), data);
      model.counter_range(i, cycle, low, high);
      if (data < low || data > high)
        fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(i), data, low, high));
    end
  endtask

  // FRAME BUILDERS
  function automatic frame_item item_for(string name, byte_q data, bit dir, key_t key);
    frame_item it = new;
    it.id = next_frame_id++;
    it.name = name;
    it.data = data;
    it.dir = dir;
    it.port = key_port(key);
    it.svid = key_svid(key);
    it.cvid = key_cvid(key);
    it.gap = default_gap;
    return it;
  endfunction

  function automatic void send(frame_item it);
    send_queue.push_back(it);
    sender_idle = 0;
  endfunction

  function automatic logic [127:0] link_local(logic [47:0] mac);
    return {64'hFE80_0000_0000_0000, mac[47:40] ^ 8'h02, mac[39:24], 16'hFFFE, mac[23:0]};
  endfunction

  function automatic byte_q v4_client(key_t key, int message, logic [31:0] ciaddr, byte_q extra,
                                      int zero_pad, int garbage_pad, int eth_pad, int checksum);
    byte_q options;
    option4_message(options, message);
    option4_filler(options);
    append(options, extra);
    put8(options, 255);
    for (int i = 0; i < zero_pad; i++)
      put8(options, 0);
    put_random(options, garbage_pad);
    return dhcpv4_frame(48'hFFFF_FFFF_FFFF, key_mac(key), ciaddr, (ciaddr != 0) ? 32'h0A00_0001 : 32'hFFFF_FFFF,
                        68, 67, 1, ciaddr, 0, key_mac(key), options, eth_pad, checksum);
  endfunction

  function automatic byte_q v4_server(key_t key, int message, logic [31:0] yiaddr, bit with_lease,
                                      logic [31:0] lease, int checksum);
    byte_q options;
    option4_message(options, message);
    option4_u32(options, 54, 32'h0A00_0001);
    if (with_lease)
      option4_u32(options, 51, lease);
    option4_u32(options, 1, 32'hFFFF_FF00);
    option4_u32(options, 3, 32'h0A00_0001);
    put8(options, 255);
    for (int i = 0; i < 4; i++)
      put8(options, 0);
    return dhcpv4_frame(key_mac(key), 48'h0200_5E00_0001, 32'h0A00_0001, yiaddr, 67, 68, 2, 0, yiaddr,
                        key_mac(key), options, 0, checksum);
  endfunction

  function automatic byte_q v6_client(key_t key, int message, byte_q options, int eth_pad, int checksum);
    byte_q all = client_id6();
    append(all, options);
    return dhcpv6_frame(48'h3333_0001_0002, key_mac(key), link_local(key_mac(key)),
                        128'hFF02_0000_0000_0000_0000_0000_0001_0002, 546, 547, message, all, eth_pad, checksum);
  endfunction

  function automatic byte_q v6_server(key_t key, int message, byte_q options, int checksum);
    byte_q all = client_id6();
    append(all, options);
    return dhcpv6_frame(key_mac(key), 48'h0200_5E00_0002, link_local(48'h0200_5E00_0002),
                        link_local(key_mac(key)), 547, 546, message, all, 0, checksum);
  endfunction

  function automatic byte_q one_address(logic [63:0] prefix, logic [31:0] valid);
    return ia_na(32'h1, iaaddr({prefix, 64'h0000_0000_0000_0101 + 64'($urandom_range(255))}, valid, valid));
  endfunction

  function automatic byte_q two_addresses(logic [63:0] first, logic [31:0] first_valid,
                                          logic [63:0] second, logic [31:0] second_valid);
    byte_q inner = iaaddr({first, 64'h11}, first_valid, first_valid);
    append(inner, iaaddr({second, 64'h22}, second_valid, second_valid));
    return ia_na(32'h1, inner);
  endfunction

  // An ACK of 332 bytes (11 beats), with renewal and rebinding times and a name server.
  function automatic byte_q full_ack(key_t key, logic [31:0] yiaddr, logic [31:0] lease);
    byte_q options;
    option4_message(options, 5);
    option4_u32(options, 54, 32'h0A00_0001);
    option4_u32(options, 51, lease);
    option4_u32(options, 58, lease / 2);
    option4_u32(options, 59, lease / 8 * 7);
    option4_u32(options, 1, 32'hFFFF_FF00);
    option4_u32(options, 3, 32'h0A00_0001);
    option4_u32(options, 6, 32'h0A00_0035);
    put8(options, 255);
    for (int i = 0; i < 4; i++)
      put8(options, 0);
    return dhcpv4_frame(key_mac(key), 48'h0200_5E00_0001, 32'h0A00_0001, yiaddr, 67, 68, 2, 0, yiaddr,
                        key_mac(key), options, 0, CHECKSUM_RANDOM);
  endfunction

  task automatic send_ack(key_t key, logic [31:0] yiaddr, logic [31:0] lease);
    send(item_for("ACK", v4_server(key, 5, yiaddr, 1, lease, CHECKSUM_RANDOM), 1, key));
  endtask

  task automatic send_release(key_t key, logic [31:0] ciaddr);
    byte_q none;
    send(item_for("RELEASE", v4_client(key, 7, ciaddr, none, 0, 0, 0, CHECKSUM_RANDOM), 0, key));
  endtask

  task automatic send_reply(key_t key, logic [63:0] prefix, logic [31:0] valid);
    send(item_for("Reply", v6_server(key, 7, one_address(prefix, valid), CHECKSUM_RANDOM), 1, key));
  endtask

  task automatic send_learn(key_t key, logic [63:0] addr, logic [31:0] lease);
    if (key[77])
      send_reply(key, addr, lease);
    else
      send_ack(key, addr[31:0], lease);
  endtask

  task automatic send_remove(key_t key, logic [63:0] addr);
    if (key[77])
      send(item_for("Release", v6_client(key, 8, one_address(addr, 0), 0, CHECKSUM_RANDOM), 0, key));
    else
      send_release(key, addr[31:0]);
  endtask

  task automatic send_marker();
    key_t k = random_key(0);
    send(item_for("marker", other_frame(64 + $urandom_range(64), 16'h88B5), 0, k));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // Waits until every queued frame has left or been dropped.
  bit quiesce_start = 0;

  task automatic quiesce();
    quiesce_start = 1;
    wait (!quiesce_start);
  endtask

  initial begin
    forever begin
      wait (quiesce_start);
      serve_quiesce();
      quiesce_start = 0;
    end
  end

  task automatic serve_quiesce();
    longint start = cycle;
    while (!(send_queue.size() == 0 && sender_idle && expected.size() == 0 && !m_open)
           && !(send_queue.size() == 0 && sender_idle && m_idle_cycles > 2000 && cycle > start + 2000)) begin
      @(negedge clk);
      if (cycle > start + 200000) begin
        fail("frames did not drain");
        break;
      end
    end
    while (expected.size() > 0) begin
      expectation e = expected.pop_front();
      if (!resolve_missing(e)) begin
        fail($sformatf("frame %0d (%s) never left on m_axis", e.item.id, e.item.name));
        e.item.outcome = LOST;
        forget_pending(e);
      end
    end
    wait_cycles(16);
  endtask

  // REFUSAL WATCH
  // A refused frame never appears on m_axis, so REFUSALS is read for as long as a learn that
  // may be refused waits, and the frame is resolved as soon as the count has risen.
  initial begin
    forever begin
      wait_cycles(8);
      if (judge && !core_in_reset && !ring_quiet && ring_rst_n && expected.size() > 0
          && expected[0].entry_label + 64 < cycle) begin
        if (parked_hold)
          watch_parked();
        if (refusable_waiting() >= 0)
          watch_refusals();
      end
    end
  end

  task automatic watch_parked();
    logic [31:0] data;
    int epoch = core_epoch;
    read_reg(REG_STATUS, data);
    if (epoch == core_epoch && !core_in_reset && parked_hold && data[16:12] > parked_floor)
      parked_floor = data[16:12];
  endtask

  function automatic int refusable_waiting();
    foreach (expected[i])
      foreach (expected[i].candidates[j])
        if (can_refuse(expected[i].candidates[j]))
          return i;
    return -1;
  endfunction

  task automatic watch_refusals();
    logic [31:0] count;
    longint low;
    longint high;
    int epoch = core_epoch;
    read_reg(REG_COUNTER0 + REFUSALS, count);
    if (epoch != core_epoch || core_in_reset)
      return;
    model.counter_range(REFUSALS, cycle, low, high);
    while (count > high) begin
      int i = refusable_waiting();
      expectation e;
      if (i < 0)
        break;
      e = expected[i];
      expected.delete(i);
      foreach (e.candidates[j])
        if (can_refuse(e.candidates[j])) begin
          refuse(e, e.candidates[j]);
          break;
        end
      if (verbose)
        $display("cycle %0d frame %0d (%s) refused, REFUSALS reads %0d", cycle, e.item.id, e.item.name, count);
      high++;
    end
  endtask

  task automatic wait_item(frame_item it, int limit);
    longint start = cycle;
    while (it.outcome == WAITING && cycle < start + limit)
      @(negedge clk);
    if (it.outcome == WAITING)
      fail($sformatf("frame %0d (%s) neither left nor was dropped within %0d cycles", it.id, it.name, limit));
  endtask

  task automatic lookups_off();
    lookup_mode = LOOKUP_OFF;
    wait_cycles(10);
  endtask

  function automatic void pool(key_t k);
    lookup_pool.push_back(k);
  endfunction

  // RESETS
  task automatic wait_core_ready(int limit);
    longint start = cycle;
    while ((core_in_reset || !sg_req_ready) && cycle < start + limit)
      @(negedge clk);
    if (core_in_reset)
      fail("core did not leave reset and clear");
  endtask

  // Drops rst_n at a random phase for low_ns; lookups in flight drain as misses.
  // A second test in one run starts from a core reset, since sign-off allows twelve runs
  task automatic core_restart();
    quiesce();
    lookups_off();
    pulse_core_reset(40.0);
    wait_core_ready(2000);
    @(negedge clk);
  endtask

  task automatic pulse_core_reset(real low_ns);
    #($urandom_range(900) / 1000.0);
    rst_n = 1'b0;
    core_fall_label = cycle;
    core_in_reset = 1;
    core_released = 0;
    duty_check = 0;
    foreach (lookups[i])
      lookups[i].drain = 1;
    #(low_ns);
    core_rise_label = cycle;
    rst_n = 1'b1;
    core_released = 1;
  endtask

  // Returns just after the third ring_clk edge past the release, so a command sent now enters on the fourth.
  task automatic pulse_ring_reset(real low_ns);
    ring_quiet = 1;
    rst_ring_low();
    #(low_ns);
    ring_rst_n = 1'b1;
    ring_rise_label = ring_cycle;
    while (ring_cycle < ring_rise_label + 3) begin
      @(posedge ring_clk);
      #0.1;
    end
    ring_restart();
  endtask

  function automatic void rst_ring_low();
    ring_rst_n = 1'b0;
    ring_abort = 1;
    ring_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    ring_response_open = 0;
  endfunction

  // The monitor resumes with the first word sent after the node has left reset.
  function automatic void ring_restart();
    ring_send_queue.delete();
    ring_responses.delete();
    ring_in_expect_data = 0;
    ring_check_from = ring_cycle + 1;
    ring_quiet = 0;
    ring_next_command = ring_cycle;
  endfunction

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_label = cycle;
    core_in_reset = 1;
    duty_check = 0;
    ring_quiet = 1;
    rst_ring_low();
    #(40.0 + $urandom_range(2000) / 100.0);
    if ($urandom_range(1) == 1) begin
      ring_rst_n = 1'b1;
      #($urandom_range(3000) / 1000.0);
      core_rise_label = cycle;
      rst_n = 1'b1;
      core_released = 1;
    end else begin
      core_rise_label = cycle;
      rst_n = 1'b1;
      core_released = 1;
      #($urandom_range(3000) / 1000.0);
      ring_rst_n = 1'b1;
    end
    ring_rise_label = ring_cycle;
    while (ring_cycle < ring_rise_label + 3) begin
      @(posedge ring_clk);
      #0.1;
    end
    ring_restart();
    wait_core_ready(2000);
    @(negedge clk);
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 400000;
    #1;
    while (cycle < limit)
      #(1000.0);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
    $finish;
  end

  // TESTS
  bit started = 0;

  // Checks the checksum arithmetic on hand-computed headers before any test.
  task automatic check_model();
    byte_q f;
    logic [15:0] ip_header[10] = '{16'h4500, 16'h0073, 16'h0000, 16'h4000, 16'h4011, 16'h0000,
                                   16'hC0A8, 16'h0001, 16'hC0A8, 16'h00C7};
    logic [15:0] v6_source[8] = '{16'hFE80, 0, 0, 0, 0, 0, 0, 16'h0001};
    logic [15:0] v6_dest[8] = '{16'hFF02, 0, 0, 0, 0, 0, 16'h0001, 16'h0002};
    for (int i = 0; i < 14; i++)
      put8(f, 0);
    foreach (ip_header[i])
      put16(f, ip_header[i]);
    put16(f, 16'h0044);
    put16(f, 16'h0043);
    put16(f, 16'h000C);
    put16(f, 16'h0000);
    put32(f, 32'h4448_4350);
    if (ipv4_header_checksum(f) != 16'hB861)
      fail($sformatf("model IPv4 header checksum %h, expected b861", ipv4_header_checksum(f)));
    if (udp4_checksum(f) != 16'hF59D)
      fail($sformatf("model UDP checksum %h, expected f59d", udp4_checksum(f)));
    f.delete();
    for (int i = 0; i < 14; i++)
      put8(f, 0);
    put32(f, 32'h6000_0000);
    put16(f, 12);
    put8(f, 17);
    put8(f, 1);
    foreach (v6_source[i])
      put16(f, v6_source[i]);
    foreach (v6_dest[i])
      put16(f, v6_dest[i]);
    put16(f, 546);
    put16(f, 547);
    put16(f, 12);
    put16(f, 0);
    put32(f, 32'h0102_0304);
    if (udp6_checksum(f) != 16'hFA03)
      fail($sformatf("model UDP checksum over IPv6 %h, expected fa03", udp6_checksum(f)));
  endtask

  // BACKGROUND TRAFFIC
  bit stream_on = 0;
  key_t subscribers[$];

  function automatic logic [63:0] bound_address(key_t k, output bit bound);
    key_history h = model.history(k);
    version_t v = h.versions[h.versions.size()-1];
    bound = v.hit;
    return v.addr;
  endfunction

  function automatic logic [63:0] random_address(bit family);
    return family ? {16'h2001, 16'h0DB8, 32'($urandom)} : {32'h0, 8'd10, 24'($urandom)};
  endfunction

  function automatic key_t some_subscriber(bit family);
    key_t k;
    for (int i = 0; i < 4; i++) begin
      k = subscribers[$urandom_range(subscribers.size() - 1)];
      if (k[77] == family)
        return k;
    end
    return k;
  endfunction

  // One frame of a mix of the kinds the engine handles.
  task automatic send_random_frame(bit with_learning);
    byte_q none;
    key_t k;
    bit bound;
    logic [63:0] a;
    int choice = $urandom_range(99);
    if (subscribers.size() < 8 || (with_learning && choice < 15)) begin
      k = random_key(1'($urandom));
      subscribers.push_back(k);
      pool(k);
      if (with_learning) begin
        send_learn(k, random_address(k[77]), $urandom_range(3600, 60));
        return;
      end
    end
    k = some_subscriber(choice[0]);
    a = bound_address(k, bound);
    if (with_learning && choice < 35)
      send_learn(k, random_address(k[77]), $urandom_range(86400, 60));
    else if (with_learning && choice < 42 && bound)
      send_remove(k, a);
    else if (choice < 55)
      send(item_for("DISCOVER", v4_client(k, 1, 0, none, $urandom_range(3) * 4, 0, $urandom_range(2) * 7,
                                          $urandom_range(2)), 0, k));
    else if (choice < 65)
      send(item_for("REQUEST", v4_client(k, 3, 32'h0A00_0000 | 32'($urandom_range(255)), none, 0,
                                         $urandom_range(6), 0, CHECKSUM_RANDOM), 0, k));
    else if (choice < 78)
      send(item_for("Solicit", v6_client(k, 1, one_address(random_address(1), 7200), $urandom_range(1) * 9,
                                         $urandom_range(2)), 0, k));
    else if (choice < 84)
      send(item_for("OFFER", v4_server(k, 2, 32'h0A00_0000 | 32'($urandom_range(255)), 1, 600, CHECKSUM_RANDOM), 1, k));
    else if (choice < 90)
      send(item_for("Advertise", v6_server(k, 2, one_address(random_address(1), 600), CHECKSUM_RANDOM), 1, k));
    else
      send(item_for("other", other_frame($urandom_range(400, 60), ($urandom_range(1) == 1) ? 16'h0806 : 16'h0800), 1, k));
  endtask

  task automatic stream(bit with_learning);
    while (stream_on) begin
      if (send_queue.size() < 2)
        send_random_frame(with_learning);
      @(negedge clk);
    end
  endtask

  task automatic start_stream(bit with_learning);
    stream_on = 1;
    fork
      stream(with_learning);
    join_none
  endtask

  task automatic stop_stream();
    stream_on = 0;
    wait_cycles(2);
  endtask

  // DHCPV4
  task automatic test_dhcpv4();
    key_t k[16];
    byte_q none;
    byte_q extra;
    byte_q f;
    byte_q options;
    power_up();
    for (int i = 0; i < 16; i++) begin
      k[i] = random_key(0);
      pool(k[i]);
    end
    lookup_mode = LOOKUP_EVERY;
    check_reg(REG_ID);
    check_reg(REG_CTRL);

    // CLIENT MESSAGES WITH OPTION 82
    option4_u32(extra, 50, 32'h0A00_0107);
    send(item_for("DISCOVER", v4_client(k[0], 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM), 0, k[0]));
    send(item_for("REQUEST", v4_client(k[1], 3, 0, extra, 8, 0, 6, CHECKSUM_VALID), 0, k[1]));
    send(item_for("REQUEST no UDP checksum", v4_client(k[2], 3, 0, none, 0, 5, 0, CHECKSUM_ZERO), 0, k[2]));
    send(item_for("INFORM", v4_client(k[3], 8, 32'h0A01_0203, none, 30, 3, 17, CHECKSUM_RANDOM), 0, k[3]));
    send(item_for("DISCOVER relay ports", dhcpv4_frame(48'h0200_0000_0001, key_mac(k[4]), 32'h0A00_0009, 32'h0A00_0001,
                                                        67, 67, 1, 0, 0, key_mac(k[4]), v4_options(1), 0, CHECKSUM_VALID),
                  0, k[4]));
    quiesce();

    // REMOTE-ID
    write_reg(REG_REMOTE_ID0, 32'h4142_4344);
    write_reg(REG_REMOTE_ID0 + 1, 32'h4546_4748);
    write_reg(REG_REMOTE_ID0 + 2, 32'h494A_4B4C);
    write_reg(REG_REMOTE_ID0 + 3, 32'h4D4E_4F50);
    send(item_for("DISCOVER before commit", v4_client(k[5], 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM), 0, k[5]));
    quiesce();
    foreach (remote_lengths[i]) begin
      write_reg(REG_REMOTE_ID_LEN, remote_lengths[i]);
      send(item_for($sformatf("DISCOVER remote-id %0d", remote_lengths[i]),
                    v4_client(k[i], 1, 0, none, i, 0, i, i % 3), 0, k[i]));
      send(item_for("REQUEST", v4_client(k[i+1], 3, 0, extra, 0, 2 * i, 0, CHECKSUM_RANDOM), 0, k[i+1]));
      quiesce();
    end
    write_reg(REG_REMOTE_ID_LEN, 0);

    // DATAGRAMS ENDING PAST BYTE 512
    foreach (long_ends[i]) begin
      int garbage = 1 + i % 5;
      int eth_pad = (i % 3) * 3;
      int fill = long_ends[i] - 282 - 18 - 1 - garbage;
      send(item_for($sformatf("DISCOVER ending at byte %0d", long_ends[i]),
                    v4_client(k[i], 1, 0, vendor_options(fill), 0, garbage, eth_pad, CHECKSUM_RANDOM), 0, k[i]));
    end
    write_reg(REG_REMOTE_ID_LEN, 16);
    send(item_for("DISCOVER ending at byte 2047, remote-id 16",
                  v4_client(k[9], 1, 0, vendor_options(2047 - 282 - 18 - 1 - 2), 0, 2, 1, CHECKSUM_VALID), 0, k[9]));
    quiesce();
    write_reg(REG_REMOTE_ID_LEN, 0);

    // LEARN FROM ACK
    for (int i = 0; i < 6; i++)
      send_ack(k[i], 32'h0A10_0000 + i, 3600 + i);
    send(item_for("OFFER", v4_server(k[6], 2, 32'h0A10_0006, 1, 3600, CHECKSUM_RANDOM), 1, k[6]));
    send(item_for("NAK", v4_server(k[7], 6, 32'h0, 0, 0, CHECKSUM_RANDOM), 1, k[7]));
    send(item_for("ACK yiaddr 0", v4_server(k[8], 5, 32'h0, 1, 3600, CHECKSUM_RANDOM), 1, k[8]));
    send(item_for("ACK without lease", v4_server(k[9], 5, 32'h0A10_0009, 0, 0, CHECKSUM_RANDOM), 1, k[9]));
    send(item_for("ACK lease 0", v4_server(k[10], 5, 32'h0A10_000A, 1, 0, CHECKSUM_RANDOM), 1, k[10]));
    send_ack(k[11], 32'h0A10_000B, 32'hFFFF_FFFF);
    quiesce();
    wait_cycles(40);
    send_ack(k[0], 32'h0A10_0100, 7200);
    quiesce();

    // RELEASE AND DECLINE
    send_release(k[1], 32'h0A10_0001);
    send_release(k[2], 32'h0A10_0077);
    extra.delete();
    option4_u32(extra, 50, 32'h0A10_0003);
    send(item_for("DECLINE", v4_client(k[3], 4, 0, extra, 0, 0, 0, CHECKSUM_RANDOM), 0, k[3]));
    extra.delete();
    option4_u32(extra, 50, 32'h0A10_0044);
    send(item_for("DECLINE other address", v4_client(k[4], 4, 0, extra, 0, 0, 0, CHECKSUM_RANDOM), 0, k[4]));
    send_release(k[0], 32'h0A10_0000);
    quiesce();
    wait_cycles(40);
    send_release(k[0], 32'h0A10_0100);
    quiesce();

    // OPTION 82 POLICY
    extra.delete();
    put8(extra, 82);
    put8(extra, 6);
    put8(extra, 1);
    put8(extra, 4);
    put32(extra, 32'hDEAD_BEEF);
    send(item_for("DISCOVER holding option 82", v4_client(k[12], 1, 0, extra, 0, 0, 0, CHECKSUM_RANDOM), 0, k[12]));
    quiesce();
    write_reg(REG_CTRL, CTRL_RESET | 32'h4);
    send(item_for("DISCOVER holding option 82, passed", v4_client(k[12], 1, 0, extra, 0, 0, 0, CHECKSUM_RANDOM), 0, k[12]));
    send(item_for("DISCOVER", v4_client(k[13], 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM), 0, k[13]));
    quiesce();
    write_reg(REG_CTRL, CTRL_RESET);

    // SPOOFED SERVER MESSAGES
    send(item_for("OFFER from subscriber", v4_server(k[13], 2, 32'h0A10_000D, 1, 3600, CHECKSUM_RANDOM), 0, k[13]));
    send(item_for("ACK from subscriber", v4_server(k[13], 5, 32'h0A10_000D, 1, 3600, CHECKSUM_RANDOM), 0, k[13]));
    send(item_for("NAK from subscriber", v4_server(k[14], 6, 32'h0, 0, 0, CHECKSUM_RANDOM), 0, k[14]));
    quiesce();

    // MALFORMED
    options.delete();
    option4_message(options, 3);
    put8(options, 12);
    put8(options, 60);
    put_random(options, 10);
    send(item_for("option past the datagram", dhcpv4_frame(48'hFFFF_FFFF_FFFF, key_mac(k[14]), 0, 32'hFFFF_FFFF, 68, 67, 1,
                                                            0, 0, key_mac(k[14]), options, 12, CHECKSUM_RANDOM), 0, k[14]));
    options.delete();
    option4_message(options, 1);
    option4_filler(options);
    send(item_for("no End option", dhcpv4_frame(48'hFFFF_FFFF_FFFF, key_mac(k[14]), 0, 32'hFFFF_FFFF, 68, 67, 1,
                                                 0, 0, key_mac(k[14]), options, 0, CHECKSUM_RANDOM), 0, k[14]));
    options.delete();
    option4_filler(options);
    put8(options, 255);
    send(item_for("no message type", dhcpv4_frame(48'hFFFF_FFFF_FFFF, key_mac(k[14]), 0, 32'hFFFF_FFFF, 68, 67, 1,
                                                   0, 0, key_mac(k[14]), options, 0, CHECKSUM_RANDOM), 0, k[14]));
    options.delete();
    option4_message(options, 5);
    option4_u32(options, 51, 600);
    send(item_for("ACK without End", dhcpv4_frame(key_mac(k[15]), 48'h0200_5E00_0001, 32'h0A00_0001, 32'h0A10_000F, 67, 68, 2,
                                                   0, 32'h0A10_000F, key_mac(k[15]), options, 0, CHECKSUM_RANDOM), 1, k[15]));
    quiesce();

    // NOT DHCP
    f = v4_client(k[14], 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM);
    f[20] = f[20] | 8'h20;
    send(item_for("fragment", f, 0, k[14]));
    f = v4_client(k[14], 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM);
    f[14] = 8'h46;
    send(item_for("IHL 6", f, 0, k[14]));
    f = v4_client(k[14], 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM);
    f[37] = 8'd69;
    send(item_for("port 69", f, 0, k[14]));
    f = v4_client(k[14], 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM);
    f[281] = f[281] ^ 8'h01;
    send(item_for("bad cookie", f, 0, k[14]));
    f = v4_client(k[14], 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM);
    f[23] = 8'd6;
    send(item_for("TCP", f, 0, k[14]));
    f = v4_client(k[14], 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM);
    set16(f, 16, get16(f, 16) + 40);
    set16(f, 38, get16(f, 38) + 40);
    send(item_for("lengths past the frame", f, 0, k[14]));
    f = v4_server(k[15], 5, 32'h0A10_000F, 1, 600, CHECKSUM_RANDOM);
    f[12] = 8'h08;
    f[13] = 8'h06;
    send(item_for("ARP type", f, 1, k[15]));
    send(item_for("short frame", other_frame(60, 16'h0800), 0, k[14]));
    quiesce();

    // INSERTION AND LEARNING OFF
    write_reg(REG_CTRL, CTRL_RESET & ~32'h1);
    send(item_for("DISCOVER, no insertion", v4_client(k[14], 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM), 0, k[14]));
    quiesce();
    write_reg(REG_CTRL, CTRL_RESET & ~32'h8);
    send_ack(k[14], 32'h0A10_000E, 600);
    send_release(k[5], 32'h0A10_0005);
    quiesce();
    write_reg(REG_CTRL, CTRL_RESET);
    send_ack(k[15], 32'h0A10_000F, 600);
    quiesce();
    wait_cycles(100);
    lookups_off();
    check_counters();
  endtask

  int remote_lengths[4] = '{5, 16, 31, 1};

  // UDP ends in the second and fourth quarter of the frame buffer, most of them inside a word.
  int long_ends[9] = '{513, 530, 777, 1000, 1023, 1545, 1801, 1990, 2040};

  // Vendor options (43) filling exactly count bytes. A lone byte is a pad option.
  function automatic byte_q vendor_options(int count);
    byte_q b;
    while (count > 0) begin
      if (count == 1) begin
        put8(b, 0);
        count = 0;
      end else begin
        int length = (count - 2 > 255) ? 255 : count - 2;
        if (count - 2 - length == 1)
          length--;
        put8(b, 43);
        put8(b, length);
        put_random(b, length);
        count -= 2 + length;
      end
    end
    return b;
  endfunction

  function automatic byte_q v4_options(int message);
    byte_q options;
    option4_message(options, message);
    option4_filler(options);
    put8(options, 255);
    return options;
  endfunction

  // DHCPV6
  task automatic test_dhcpv6();
    key_t k[16];
    byte_q none;
    byte_q f;
    byte_q options;
    logic [63:0] p[16];
    power_up();
    for (int i = 0; i < 16; i++) begin
      k[i] = random_key(1);
      p[i] = {16'h2001, 16'h0DB8, 16'h0100, 16'(i)};
      pool(k[i]);
    end
    lookup_mode = LOOKUP_EVERY;

    // CLIENT MESSAGES WRAPPED IN RELAY-FORWARD
    send(item_for("Solicit", v6_client(k[0], 1, one_address(p[0], 0), 0, CHECKSUM_RANDOM), 0, k[0]));
    send(item_for("Request", v6_client(k[1], 3, one_address(p[1], 7200), 13, CHECKSUM_VALID), 0, k[1]));
    send(item_for("Confirm", v6_client(k[2], 4, none, 0, CHECKSUM_ZERO), 0, k[2]));
    send(item_for("Renew", v6_client(k[3], 5, one_address(p[3], 3600), 5, CHECKSUM_RANDOM), 0, k[3]));
    send(item_for("Rebind", v6_client(k[4], 6, one_address(p[4], 3600), 0, CHECKSUM_RANDOM), 0, k[4]));
    send(item_for("Information-request", v6_client(k[5], 11, none, 0, CHECKSUM_VALID), 0, k[5]));
    options.delete();
    for (int i = 0; i < 20; i++)
      append(options, client_id6());
    send(item_for("long Solicit", v6_client(k[6], 1, options, 0, CHECKSUM_RANDOM), 0, k[6]));
    foreach (long_ends[i]) begin
      byte_q data;
      options = client_id6();
      put_random(data, long_ends[i] - 66 - 28 - 4);
      option6(options, 16, data);
      send(item_for($sformatf("Solicit ending at byte %0d", long_ends[i]), v6_client(k[7], 1, options, i % 4, CHECKSUM_RANDOM),
                    0, k[7]));
    end
    quiesce();

    // REPLY LEARN
    send(item_for("Reply", v6_server(k[0], 7, one_address(p[0], 3600), CHECKSUM_RANDOM), 1, k[0]));
    send(item_for("Reply zero then valid", v6_server(k[1], 7, two_addresses(p[1], 0, p[9], 3600), CHECKSUM_RANDOM), 1, k[1]));
    send(item_for("Reply valid then zero", v6_server(k[2], 7, two_addresses(p[10], 3600, p[2], 0), CHECKSUM_RANDOM), 1, k[2]));
    send(item_for("Reply", v6_server(k[3], 7, one_address(p[3], 1800), CHECKSUM_RANDOM), 1, k[3]));
    send(item_for("Reply infinite", v6_server(k[4], 7, one_address(p[4], 32'hFFFF_FFFF), CHECKSUM_RANDOM), 1, k[4]));
    send(item_for("Reply without IA_NA", v6_server(k[5], 7, client_id6(), CHECKSUM_RANDOM), 1, k[5]));
    send(item_for("Reply with empty IA_NA", v6_server(k[6], 7, ia_na(32'h7, none), CHECKSUM_RANDOM), 1, k[6]));
    send(item_for("Advertise", v6_server(k[7], 2, one_address(p[7], 3600), CHECKSUM_RANDOM), 1, k[7]));
    send(item_for("Reply", v6_server(k[8], 7, one_address(p[8], 600), CHECKSUM_RANDOM), 1, k[8]));
    quiesce();
    wait_cycles(40);

    // WITHDRAW AND REMOVE
    send(item_for("Reply both zero", v6_server(k[3], 7, two_addresses(p[11], 0, p[3], 0), CHECKSUM_RANDOM), 1, k[3]));
    send(item_for("Reply both zero, no match", v6_server(k[8], 7, two_addresses(p[12], 0, p[13], 0), CHECKSUM_RANDOM), 1, k[8]));
    send(item_for("Release", v6_client(k[1], 8, two_addresses(p[14], 0, p[9], 0), 0, CHECKSUM_RANDOM), 0, k[1]));
    send(item_for("Decline", v6_client(k[2], 9, one_address(p[10], 0), 0, CHECKSUM_RANDOM), 0, k[2]));
    send(item_for("Release, other address", v6_client(k[0], 8, one_address(p[15], 0), 0, CHECKSUM_RANDOM), 0, k[0]));
    quiesce();

    // SPOOFED SERVER AND RELAY MESSAGES
    foreach (server_types[i])
      send(item_for($sformatf("type %0d from subscriber", server_types[i]),
                    v6_client(k[9], server_types[i], one_address(p[9], 3600), 0, CHECKSUM_RANDOM), 0, k[9]));
    quiesce();

    // MALFORMED
    options = client_id6();
    put16(options, 25);
    put16(options, 80);
    put_random(options, 20);
    send(item_for("option past the datagram", dhcpv6_frame(48'h3333_0001_0002, key_mac(k[10]), link_local(key_mac(k[10])),
                                                            128'hFF02_0000_0000_0000_0000_0000_0001_0002, 546, 547, 1,
                                                            options, 8, CHECKSUM_RANDOM), 0, k[10]));
    options = one_address(p[10], 3600);
    put16(options, 2);
    put16(options, 4);
    send(item_for("Reply option past the datagram", dhcpv6_frame(key_mac(k[10]), 48'h0200_5E00_0002,
                                                                  link_local(48'h0200_5E00_0002), link_local(key_mac(k[10])),
                                                                  547, 546, 7, options, 0, CHECKSUM_RANDOM), 1, k[10]));
    quiesce();

    // NOT DHCPV6
    f = v6_client(k[11], 1, none, 0, CHECKSUM_RANDOM);
    f[20] = 8'd6;
    send(item_for("next header TCP", f, 0, k[11]));
    f = v6_client(k[11], 1, none, 0, CHECKSUM_RANDOM);
    f[57] = 8'h24;
    send(item_for("port 548", f, 0, k[11]));
    f = v6_client(k[11], 1, none, 0, CHECKSUM_RANDOM);
    set16(f, 18, get16(f, 18) + 1);
    send(item_for("payload length off by one", f, 0, k[11]));
    quiesce();

    // WRAPPING AND LEARNING OFF
    write_reg(REG_CTRL, CTRL_RESET & ~32'h2);
    send(item_for("Solicit, no wrapping", v6_client(k[12], 1, none, 0, CHECKSUM_RANDOM), 0, k[12]));
    send(item_for("Release, no wrapping", v6_client(k[4], 8, one_address(p[4], 0), 0, CHECKSUM_RANDOM), 0, k[4]));
    quiesce();
    write_reg(REG_CTRL, CTRL_RESET & ~32'h8);
    send(item_for("Reply, learning off", v6_server(k[12], 7, one_address(p[12], 3600), CHECKSUM_RANDOM), 1, k[12]));
    quiesce();
    write_reg(REG_CTRL, CTRL_RESET);

    // DUAL STACK
    begin
      key_t v4 = k[13];
      v4[77] = 1'b0;
      pool(v4);
      send(item_for("Reply", v6_server(k[13], 7, one_address(p[13], 3600), CHECKSUM_RANDOM), 1, k[13]));
      send_ack(v4, 32'h0A20_0001, 3600);
      quiesce();
      wait_cycles(100);
      send_release(v4, 32'h0A20_0001);
      quiesce();
    end
    wait_cycles(100);
    lookups_off();
    check_counters();
  endtask

  int server_types[5] = '{2, 7, 10, 12, 13};

  // TABLE FULL
  task automatic read_status(output int used, output int parked);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    check_status_word(data);
    used = data[8:4];
    parked = data[16:12];
  endtask

  task automatic test_table_full();
    key_t group[$];
    frame_item burst[$];
    frame_item it;
    int used;
    int parked;
    int refused = 0;
    int last_used;
    power_up();
    lookup_mode = LOOKUP_EVERY;

    // REPLY BURST INTO AN EMPTY TABLE
    for (int i = 0; i < 64; i++) begin
      key_t k = random_key(1);
      pool(k);
      it = item_for("Reply burst", v6_server(k, 7, one_address(random_address(1), 3600), CHECKSUM_RANDOM), 1, k);
      burst.push_back(it);
      send(it);
    end
    quiesce();
    foreach (burst[i])
      if (burst[i].outcome != SENT_OUT)
        fail($sformatf("Reply %0d of the burst did not leave (outcome %0d)", i, burst[i].outcome));
    wait_cycles(300);
    read_status(used, parked);
    if (used != 0 || parked != 0)
      fail($sformatf("stash holds %0d entries (%0d parked) after a burst into an empty table", used, parked));

    // FILL ONE BUCKET PAIR TO REFUSAL
    collision_keys(random_key(0), 4 + STASH_DEPTH + 2, group);
    foreach (group[i])
      pool(group[i]);
    foreach (group[i]) begin
      int floor_before = model.stash_floor(cycle);
      int expected_parked;
      it = item_for($sformatf("ACK %0d in one bucket pair", i), v4_server(group[i], 5, 32'h0A30_0000 + i, 1, 3600,
                                                                          CHECKSUM_RANDOM), 1, group[i]);
      send(it);
      send_marker();
      quiesce();
      if (it.outcome == REFUSED) begin
        if (refused == 0)
          $display("first refusal at key %0d of one bucket pair, %0d parked before it", i + 1, floor_before);
        refused++;
      end
      else if (it.outcome == SENT_OUT && floor_before >= STASH_DEPTH - 1)
        fail($sformatf("learn of a new key accepted with %0d parked entries and one free", floor_before));
      wait_cycles(400);
      expected_parked = model.stash_floor(cycle);
      read_status(used, parked);
      if (used != expected_parked || parked != expected_parked)
        fail($sformatf("after %0d keys in one bucket pair STATUS shows %0d used, %0d parked, expected %0d parked",
                       i + 1, used, parked, expected_parked));
    end
    if (refused == 0)
      fail("no learn refused with the stash full of parked entries");

    // REMOVE AND LEARN AGAIN WITH THE STASH FULL OF PARKED ENTRIES
    // Three of the seven bound keys are held in the stash. Each key is released and learnt again
    // at once, while lookups of it run in every cycle.
    lookups_off();
    foreach (group[i]) begin
      bit bound;
      logic [63:0] a = bound_address(group[i], bound);
      frame_item release_item;
      frame_item learn_item;
      if (!bound)
        continue;
      single_lookup(group[i], EXPECT_HIT, a);
      release_item = item_for("RELEASE of a full bucket pair", v4_client(group[i], 7, a[31:0], v4_none(), 0, 0, 0,
                                                                          CHECKSUM_RANDOM), 0, group[i]);
      learn_item = item_for("ACK after the RELEASE", v4_server(group[i], 5, 32'h0A33_0000 + i, 1, 3600,
                                                                CHECKSUM_RANDOM), 1, group[i]);
      send(release_item);
      send(learn_item);
      while (learn_item.outcome == WAITING && cycle < release_item.first_label + 3000)
        lookup_until(group[i], cycle + 1, EXPECT_MODEL, '0);
      quiesce();
      if (release_item.outcome != SENT_OUT || learn_item.outcome != SENT_OUT)
        fail($sformatf("RELEASE and ACK of key %0d of one bucket pair: outcomes %0d and %0d", i,
                       release_item.outcome, learn_item.outcome));
      single_lookup(group[i], EXPECT_HIT, 32'h0A33_0000 + i);
      wait_cycles(400);
      read_status(used, parked);
      if (used != STASH_DEPTH - 1 || parked != STASH_DEPTH - 1)
        fail($sformatf("after key %0d of one bucket pair was learnt again STATUS shows %0d used, %0d parked",
                       i, used, parked));
    end
    lookup_mode = LOOKUP_EVERY;

    // RENEWALS WITH THE STASH FULL OF PARKED ENTRIES
    foreach (group[i]) begin
      bit bound;
      void'(bound_address(group[i], bound));
      if (bound)
        send_ack(group[i], 32'h0A31_0000 + i, 7200);
    end
    quiesce();
    wait_cycles(400);
    read_status(used, parked);
    last_used = used;

    // RELEASE OF STASHED KEYS
    for (int i = group.size() - 1; i >= 0; i--) begin
      bit bound;
      logic [63:0] a = bound_address(group[i], bound);
      if (!bound)
        continue;
      send_release(group[i], a[31:0]);
      quiesce();
      wait_cycles(200);
      read_status(used, parked);
      if (used > last_used)
        fail($sformatf("stash use rose from %0d to %0d on a Release", last_used, used));
      last_used = used;
    end
    if (used != 0 || parked != 0)
      fail($sformatf("stash holds %0d entries (%0d parked) after every key was released", used, parked));

    // NEW KEYS AFTER THE RELEASES
    for (int i = 0; i < 6; i++) begin
      it = item_for("ACK after releases", v4_server(group[i], 5, 32'h0A32_0000 + i, 1, 3600, CHECKSUM_RANDOM), 1, group[i]);
      send(it);
      quiesce();
      if (it.outcome != SENT_OUT)
        fail("learn refused after the bucket pair was emptied");
    end

    // REMOVE OF A NEW ADDRESS WHILE THE LEARNER IS BUSY
    for (int v = 0; v < 8; v++) begin
      key_t k = random_key(v % 2);
      logic [63:0] old_address = random_address(v % 2);
      logic [63:0] new_address = random_address(v % 2);
      pool(k);
      send_learn(k, old_address, 3600);
      quiesce();
      wait_cycles(100);
      for (int j = 0; j < v; j++) begin
        key_t other = random_key(0);
        pool(other);
        send_ack(other, random_address(0), 3600);
      end
      send_learn(k, new_address, 3600);
      send_remove(k, new_address);
      quiesce();
      wait_cycles(200);
    end
    lookups_off();
    check_counters();

    replay("tests/cases/stash_refusal.txt");
    fill_table();
  endtask

  // STASH UNDER RENEWALS
  // At rest every entry in use is parked, one entry stays free for a victim, and the entries hold
  // at least the keys beyond the four slots of their bucket pair.
  task automatic stash_settles(int limit);
    longint start = cycle;
    int used;
    int parked;
    read_status(used, parked);
    while (used != parked && cycle < start + limit) begin
      wait_cycles(50);
      read_status(used, parked);
    end
    if (used != parked)
      fail($sformatf("stash not at rest %0d cycles after the last frame: %0d entries in use, %0d parked", limit,
                     used, parked));
    else if (used >= STASH_DEPTH || used < model.stash_floor(cycle))
      fail($sformatf("stash at rest holds %0d parked entries, expected %0d to %0d", used, model.stash_floor(cycle),
                     STASH_DEPTH - 1));
  endtask

  // Six keys of one bucket pair leave two entries parked. A seventh key is then learnt, which
  // starts a chain of kicks, and the other keys are renewed or released behind it while the
  // chain runs, in a new order each round. The last key of the pair comes at the end.
  task automatic stash_mixed(int rounds);
    key_t group[$];
    pulse_core_reset(20.0);
    wait_core_ready(2000);
    wait_cycles(30);
    collision_keys(random_key(0), 8, group);
    foreach (group[i])
      pool(group[i]);
    for (int round = 0; round < rounds; round++) begin
      frame_item burst[$];
      int order[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
      int others[6];
      lookup_mode = (round % 2 == 1) ? LOOKUP_EVERY : LOOKUP_OFF;
      order.shuffle();
      for (int n = 0; n < 6; n++)
        send_ack(group[order[n]], 32'h0A90_0000 + 32'(order[n]), 32'hFFFF_FFFF);
      quiesce();
      stash_settles(3000);

      // CHAIN OF KICKS
      burst.push_back(item_for("ACK of a seventh key", v4_server(group[order[6]], 5, 32'h0A91_0000 + 32'(round), 1,
                                                                 32'hFFFF_FFFF, CHECKSUM_RANDOM), 1, group[order[6]]));
      for (int n = 0; n < 6; n++)
        others[n] = order[n];
      others.shuffle();
      foreach (others[n]) begin
        key_t k = group[others[n]];
        if ($urandom_range(99) < 15)
          burst.push_back(item_for("RELEASE in one bucket pair", v4_client(k, 7, 32'h0A90_0000 + 32'(others[n]),
                                                                           v4_none(), 0, 0, 0, CHECKSUM_RANDOM), 0, k));
        else
          burst.push_back(item_for("renewal in one bucket pair", v4_server(k, 5, 32'h0A92_0000 + 32'(8 * round + n), 1,
                                                                           32'hFFFF_FFFF, CHECKSUM_RANDOM), 1, k));
      end
      burst.push_back(item_for("ACK of the last key", v4_server(group[order[7]], 5, 32'h0A93_0000 + 32'(round), 1,
                                                                32'hFFFF_FFFF, CHECKSUM_RANDOM), 1, group[order[7]]));
      foreach (burst[n])
        send(burst[n]);
      foreach (burst[n])
        wait_item(burst[n], 3000);
      stash_settles(3000);

      // EMPTY PAIR
      foreach (group[i]) begin
        bit bound;
        logic [63:0] a = bound_address(group[i], bound);
        if (bound)
          send_release(group[i], a[31:0]);
      end
      quiesce();
      stash_settles(3000);
    end
    lookups_off();
  endtask

  task automatic test_stash_renewal();
    key_t k;
    frame_item it;
    core_restart();

    // RENEWALS BETWEEN NEW KEYS OF ONE BUCKET PAIR
    replay("tests/cases/stash_renewal.txt");
    lookup_mode = LOOKUP_EVERY;
    replay("tests/cases/stash_renewal.txt");

    // MIXED OPERATIONS ON ONE BUCKET PAIR
    stash_mixed(40);

    // FORWARDING AFTERWARDS
    k = random_key(0);
    pool(k);
    it = item_for("ACK of another bucket pair", v4_server(k, 5, 32'h0A9F_0001, 1, 3600, CHECKSUM_RANDOM), 1, k);
    send(it);
    send_marker();
    wait_item(it, 3000);
    quiesce();
    single_lookup(k, EXPECT_HIT, 32'h0A9F_0001);
    lookups_off();
    check_counters();
  endtask

  // WHOLE TABLE
  // No learn of keys spread by the hashes may be refused below this occupancy, per mille of 1,024.
  localparam int REFUSAL_BOUND_PERMILLE = 600;
  localparam int FILL_KEYS = 1200;

  function automatic int permille_of(int bindings);
    return bindings * 1000 / (4 * BUCKETS);
  endfunction

  task automatic fill_table();
    key_t held[$];
    addr_t held_address[$];
    int used;
    int parked;
    int refused = 0;
    int park_permille = -1;
    int refuse_permille = -1;
    longint longest_wait = 0;
    pulse_core_reset(20.0);
    wait_core_ready(2000);
    wait_cycles(30);
    lookup_pool.delete();
    lookup_mode = LOOKUP_RANDOM;
    parked_hold = 1;

    // NEW KEYS UNTIL THE TABLE IS FULL
    for (int i = 0; i < FILL_KEYS; i++) begin
      key_t k = random_key(1'($urandom));
      addr_t a = random_address(k[77]);
      int bound = model.bound_count(cycle);
      frame_item it = item_for("fill", k[77] ? v6_server(k, 7, one_address(a, 86400), CHECKSUM_RANDOM)
                                             : v4_server(k, 5, a[31:0], 1, 86400, CHECKSUM_RANDOM), 1, k);
      send(it);
      wait_item(it, 1500);
      if (it.outcome == REFUSED) begin
        refused++;
        if (cycle - it.first_label > longest_wait)
          longest_wait = cycle - it.first_label;
        if (refuse_permille < 0)
          refuse_permille = permille_of(bound);
        if (permille_of(bound) < REFUSAL_BOUND_PERMILLE)
          fail($sformatf("learn refused with %0d bindings held, %0d per mille, below the bound of %0d",
                         bound, permille_of(bound), REFUSAL_BOUND_PERMILLE));
        read_status(used, parked);
        if (used != parked || parked < STASH_DEPTH - 1)
          fail($sformatf("learn refused with %0d stash entries in use, %0d parked", used, parked));
      end else if (it.outcome == SENT_OUT) begin
        held.push_back(k);
        held_address.push_back(a);
        pool(k);
      end
      read_status(used, parked);
      if (parked > 0 && park_permille < 0)
        park_permille = permille_of(model.bound_count(cycle));
      if (parked > parked_floor)
        parked_floor = parked;
      if (verbose && i % 64 == 0)
        $display("cycle %0d fill %0d: %0d held, %0d refused, stash %0d used %0d parked", cycle, i, held.size(),
                 refused, used, parked);
    end
    $display("fill: %0d keys offered, %0d held, %0d refused, each refusal seen within %0d cycles of the frame's entry",
             FILL_KEYS, held.size(), refused, longest_wait);
    $display("FIGURE fill_park_permille %0d", park_permille);
    $display("FIGURE fill_refuse_permille %0d", refuse_permille);
    if (park_permille < 0 || refuse_permille < 0)
      fail($sformatf("%0d new keys left no parked entry or no refusal", FILL_KEYS));

    // EVERY HELD BINDING FOUND
    lookup_mode = LOOKUP_MANUAL;
    manual_expect = EXPECT_HIT;
    sg_req_valid = 1'b0;
    for (int i = 0; i < held.size(); ) begin
      @(negedge clk);
      sg_req_valid = sg_req_ready;
      sg_req_key = held[i];
      manual_expect_addr = held_address[i];
      if (sg_req_ready)
        i++;
    end
    @(negedge clk);
    sg_req_valid = 1'b0;
    wait_cycles(LOOKUP_LATENCY + 2);
    manual_expect = EXPECT_MODEL;
    lookups_off();
    check_counters();
    parked_hold = 0;
    parked_floor = 0;
  endtask

  // AGING
  task automatic set_prescale(longint value);
    logic [31:0] data;
    logic [1:0] status;
    bit done;
    longint low;
    longint high;
    int latency;
    write_reg(REG_PRESCALE_LO, value[31:0]);
    write_reg(REG_PRESCALE_HI, {28'h0, value[35:32]});
    ring_access(0, REG_TIME, 0, status, data, done, low, high, latency);
    if (!done || status != STATUS_OK)
      fail("TIME read after PRESCALE commit");
    model.time_base.restart(value + 1, low, high, data[15:0]);
  endtask

  task automatic learn_new(ref key_t keys[$], input logic [31:0] lease);
    key_t k = random_key(1'($urandom));
    pool(k);
    keys.push_back(k);
    send_learn(k, random_address(k[77]), lease);
  endtask

  function automatic longint latest_deadline();
    longint latest = 0;
    foreach (model.histories[k]) begin
      key_history h = model.histories[k];
      foreach (h.versions[i])
        if (h.versions[i].hit && h.versions[i].expires && h.versions[i].deadline > latest)
          latest = h.versions[i].deadline;
    end
    return latest;
  endfunction

  task automatic wait_ticks_to(longint target);
    logic [31:0] data;
    while (model.time_base.ticks_high(cycle) < target) begin
      longint step = target - model.time_base.ticks_high(cycle);
      wait_cycles((step > 5000) ? 5000 : int'(step) + 1);
      if (step > 1000)
        read_time(data);
    end
  endtask

  task automatic test_aging();
    key_t keys[$];
    key_t group[$];
    logic [31:0] data;
    int used;
    int parked;
    power_up();
    write_reg(REG_SWEEP_RATE, 64);
    write_reg(REG_LEASE_CLAMP, 16383);
    set_prescale(0);
    lookup_mode = LOOKUP_EVERY;
    wait_cycles(200);
    read_time(data);
    if (verbose)
      fork
        forever begin
          logic [31:0] evictions;
          longint low;
          longint high;
          wait_cycles(2000);
          read_reg(REG_COUNTER0 + EVICTIONS, evictions);
          model.counter_range(EVICTIONS, cycle, low, high);
          $display("cycle %0d EVICTIONS %0d, model %0d to %0d", cycle, evictions, low, high);
        end
      join_none

    // LEASES IN TICKS OF ONE CYCLE
    learn_new(keys, 400);
    learn_new(keys, 32'hFFFF_FFFF);
    learn_new(keys, 16383);
    learn_new(keys, 100000);
    learn_new(keys, 2500);
    learn_new(keys, 1);
    quiesce();

    // TICK SHIFT
    write_reg(REG_TICK_SHIFT, 3);
    learn_new(keys, 8 * 300);
    learn_new(keys, 8 * 300 - 7);
    quiesce();
    write_reg(REG_TICK_SHIFT, 5);
    learn_new(keys, 16383 * 32);
    learn_new(keys, 604800);
    learn_new(keys, 32'hFFFF_FFFF);
    quiesce();
    write_reg(REG_TICK_SHIFT, 6);
    learn_new(keys, 64 * 1000);
    quiesce();
    write_reg(REG_TICK_SHIFT, 0);

    // STASH ENTRY AGING
    collision_keys(random_key(0), 7, group);
    foreach (group[i]) begin
      frame_item it = item_for("ACK in one bucket pair", v4_server(group[i], 5, 32'h0A40_0000 + i, 1, 3000 + 300 * i,
                                                                      CHECKSUM_RANDOM), 1, group[i]);
      pool(group[i]);
      send(it);
      quiesce();
    end
    wait_cycles(1000);
    read_status(used, parked);
    if (used != 3 || parked != 3)
      fail($sformatf("seven keys in one bucket pair leave %0d stash entries, %0d parked, expected 3", used, parked));

    // RENEWAL WHILE THE STASH ENTRY IS WRITTEN
    for (int gap = -1; gap < 30; gap++) begin
      key_t k = random_key(gap % 2 == 0);
      frame_item first = item_for("ACK", (k[77] ? v6_server(k, 7, one_address(random_address(1), 300), CHECKSUM_RANDOM)
                                                : v4_server(k, 5, 32'h0A50_0000 + gap + 1, 1, 300, CHECKSUM_RANDOM)), 1, k);
      frame_item renewal = item_for("renewal", (k[77] ? v6_server(k, 7, one_address(random_address(1), 6000), CHECKSUM_RANDOM)
                                                      : v4_server(k, 5, 32'h0A51_0000 + gap + 1, 1, 6000, CHECKSUM_RANDOM)), 1, k);
      pool(k);
      send(first);
      if (gap >= 0) begin
        while (first.outcome == WAITING)
          @(negedge clk);
        wait_cycles(gap * 2);
      end
      send(renewal);
      quiesce();
    end

    // WRAP OF THE TIME BASE
    wait_ticks_to(64800);
    learn_new(keys, 1000);
    learn_new(keys, 32'hFFFF_FFFF);
    quiesce();
    wait_ticks_to(65536 + 300);
    read_time(data);
    learn_new(keys, 600);
    quiesce();
    while (cycle < latest_deadline() + 100) begin
      wait_cycles(4000);
      read_time(data);
    end
    read_status(used, parked);
    if (used != 0)
      fail($sformatf("stash holds %0d entries after every lease expired", used));
    lookups_off();
    check_counters();
  endtask

  // RING
  task automatic expect_decode(bit write, logic [11:0] addr);
    logic [1:0] status;
    logic [31:0] data;
    bit done;
    longint low;
    longint high;
    int latency;
    logic [31:0] value = $urandom;
    ring_access(write, addr, value, status, data, done, low, high, latency);
    if (!done || status != STATUS_DECODE)
      fail($sformatf("%s of %03h: done %0d status %0d, expected DECODE", write ? "write" : "read", addr, done, status));
    else if (write ? (data != 0 && data != value) : (data != 0))
      fail($sformatf("DECODE answer to %s of %03h carries %h", write ? "write" : "read", addr, data));
  endtask

  // A second command while the first is open is answered BUSY in its own slots.
  task automatic busy_check(bit write_second);
    ring_word_t w;
    int tag_first = ++ring_tag;
    int tag_second = ++ring_tag;
    longint first_label;
    longint second_label;
    bit seen_first = 0;
    bit seen_second = 0;
    logic [14:0] clamp_value = 15'($urandom);
    while (ring_cycle < ring_next_command)
      @(negedge ring_clk);
    @(posedge ring_clk);
    #0.1;
    w.valid = 1;
    w.data = {1'b1, 1'b0, 2'b00, 5'd0, 11'h0, REG_ID};
    w.tag = tag_first;
    ring_send_queue.push_back(w);
    w.data = 32'h0;
    w.tag = 0;
    ring_send_queue.push_back(w);
    w.data = {1'b1, write_second, 2'b00, 5'd0, 11'h0, REG_LEASE_CLAMP};
    w.tag = tag_second;
    ring_send_queue.push_back(w);
    w.data = {17'h0, clamp_value};
    w.tag = 0;
    ring_send_queue.push_back(w);
    while (!ring_header_label.exists(tag_second))
      @(negedge ring_clk);
    first_label = ring_header_label[tag_first];
    second_label = ring_header_label[tag_second];
    if (second_label != first_label + 2)
      fail("bench did not send the two commands back to back");
    while (ring_responses.size() < 2 && ring_cycle < first_label + 200)
      @(negedge ring_clk);
    while (ring_responses.size() > 0) begin
      ring_response_t r = ring_responses.pop_front();
      if (r.header[11:0] == REG_LEASE_CLAMP && !seen_second) begin
        seen_second = 1;
        if (r.header[29:28] != STATUS_BUSY || r.label != second_label + 2)
          fail($sformatf("command during an open access answered %h after %0d cycles, expected BUSY in place",
                         r.header, r.label - second_label));
      end else if (r.header[11:0] == REG_ID && !seen_first) begin
        seen_first = 1;
        if (r.header[29:28] != STATUS_OK || r.data != ID_VALUE)
          fail($sformatf("open access answered %h data %h", r.header, r.data));
      end else
        fail($sformatf("unexpected ring response %h", r.header));
      ring_next_command = r.label + 10;
    end
    if (!seen_first || !seen_second)
      fail("responses missing for two back-to-back commands");
    check_reg(REG_LEASE_CLAMP);
  endtask

  task automatic stream_upstream();
    byte_q none;
    while (stream_on) begin
      if (send_queue.size() < 2) begin
        key_t k = random_key(0);
        if ($urandom_range(3) == 0)
          k = random_key(1);
        if (k[77])
          send(item_for("Solicit", v6_client(k, 1, none, 0, CHECKSUM_RANDOM), 0, k));
        else
          send(item_for("DISCOVER", v4_client(k, 1 + 2 * $urandom_range(1), 0, none, $urandom_range(3), 0, 0,
                                              CHECKSUM_RANDOM), 0, k));
      end
      @(negedge clk);
    end
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] first_time;
    power_up();

    // RESET VALUES
    check_registers();
    read_time(data);
    if (data != 0)
      fail($sformatf("TIME reads %0d after reset with the reset prescaler", data));
    check_counters();

    // WRITE AND READ BACK
    for (int round = 0; round < 3; round++) begin
      write_reg(REG_CTRL, $urandom);
      write_reg(REG_PRESCALE_LO, $urandom);
      write_reg(REG_PRESCALE_HI, $urandom);
      write_reg(REG_TICK_SHIFT, $urandom_range(6));
      write_reg(REG_SWEEP_RATE, $urandom_range(16'hFFFF, 64));
      write_reg(REG_LEASE_CLAMP, $urandom);
      for (int i = 0; i < 4; i++)
        write_reg(REG_REMOTE_ID0 + 12'(i), $urandom);
      write_reg(REG_REMOTE_ID_LEN, $urandom_range(16));
      check_registers();
    end
    write_reg(REG_CTRL, CTRL_RESET);
    write_reg(REG_TICK_SHIFT, 0);
    write_reg(REG_SWEEP_RATE, 16'h400);
    write_reg(REG_LEASE_CLAMP, 16'h7FFE);
    write_reg(REG_REMOTE_ID_LEN, 0);
    set_prescale(longint'(PRESCALE_RESET));

    // DECODE
    expect_decode(1, REG_ID);
    expect_decode(1, REG_STATUS);
    expect_decode(1, REG_TIME);
    foreach (unmapped[i]) begin
      expect_decode(0, unmapped[i]);
      expect_decode(1, unmapped[i]);
    end
    check_registers();

    // COUNTERS CLEARED BY A WRITE
    lookup_mode = LOOKUP_RANDOM;
    start_stream(1);
    wait_cycles(3000);
    stop_stream();
    quiesce();
    lookups_off();
    check_counters();
    for (int i = 0; i < COUNTERS; i++)
      write_reg(REG_COUNTER0 + 12'(i), $urandom);
    check_counters();

    // CLEAR AGAINST INCREMENT
    lookup_mode = LOOKUP_EVERY;
    start_stream(1);
    wait_cycles(300);
    write_reg(REG_COUNTER0 + LOOKUPS, 0);
    write_reg(REG_COUNTER0 + HITS, 0);
    write_reg(REG_COUNTER0 + FRAMES_IN, 0);
    write_reg(REG_COUNTER0 + FRAMES_OUT, 0);
    wait_cycles(500);
    stop_stream();
    quiesce();
    lookups_off();
    check_counters();

    // PASS-THROUGH TRAFFIC
    ring_traffic = 1;
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 0)
        write_reg(REG_LEASE_CLAMP, $urandom);
      else
        check_reg(12'($urandom_range(12)));
    end
    ring_traffic = 0;
    while (ring_send_queue.size() > 0)
      @(negedge ring_clk);
    repeat (10) @(negedge ring_clk);

    // REMOTE-ID COMMIT DURING TRAFFIC
    stream_on = 1;
    fork
      stream_upstream();
    join_none
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 4; i++)
        write_reg(REG_REMOTE_ID0 + 12'(i), $urandom);
      wait_cycles($urandom_range(200));
      write_reg(REG_REMOTE_ID_LEN, $urandom_range(16));
      wait_cycles($urandom_range(200));
      if (round % 2 == 1)
        write_reg(REG_CTRL, CTRL_RESET ^ {30'h0, 2'($urandom)});
    end
    stop_stream();
    quiesce();
    write_reg(REG_CTRL, CTRL_RESET);

    // BUSY
    busy_check(0);
    busy_check(1);

    // PRESCALE SHADOW
    read_time(first_time);
    write_reg(REG_PRESCALE_LO, 999);
    wait_cycles(3000);
    read_time(data);
    if (data != first_time)
      fail("PRESCALE_LO took effect before PRESCALE_HI was written");
    write_reg(REG_PRESCALE_HI, 0);
    begin
      logic [1:0] status;
      bit done;
      longint low;
      longint high;
      int latency;
      ring_access(0, REG_TIME, 0, status, data, done, low, high, latency);
      model.time_base.restart(1000, low, high, data[15:0]);
    end
    wait_cycles(6000);
    read_time(data);
    set_prescale(longint'(PRESCALE_RESET));
    check_registers();
    check_counters();
  endtask

  logic [11:0] unmapped[7] = '{12'h00E, 12'h00F, 12'h01F, 12'h020, 12'h0FF, 12'h800, 12'hFFF};

  // BACK-PRESSURE
  task automatic test_backpressure();
    frame_item a;
    frame_item b;
    frame_item c;
    frame_item it;
    key_t k = random_key(0);
    byte_q none;
    power_up();
    lookup_mode = LOOKUP_RANDOM;

    // RANDOM READY ON BOTH STREAMS
    ready_mode = READY_RANDOM;
    foreach (ready_steps[step]) begin
      ready_percent = ready_steps[step];
      default_gap = (step % 2 == 0) ? 3 : 0;
      for (int i = 0; i < 30; i++)
        send_random_frame(1);
      quiesce();
    end
    ready_mode = READY_ALWAYS;
    default_gap = 0;

    // THIRD FRAME WAITS WITH BOTH BUFFERS FULL
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_HOLD;
      wait_cycles(4);
      if (round == 0) begin
        a = item_for("first", other_frame(200, 16'h88B5), 1, k);
        b = item_for("second", other_frame(330, 16'h88B5), 0, k);
      end else begin
        a = item_for("first ACK", v4_server(k, 5, 32'h0A60_0001, 1, 600, CHECKSUM_RANDOM), 1, k);
        b = item_for("second DISCOVER", v4_client(k, 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM), 0, k);
        pool(k);
      end
      c = item_for("third", other_frame(250, 16'h88B5), 1, k);
      send(a);
      send(b);
      send(c);
      wait_cycles(400);
      if (a.last_label < 0 || b.last_label < 0)
        fail("two frames not taken with m_axis stalled");
      if (c.last_label >= 0)
        fail("third frame taken whole with both buffers full");
      if (s_axis_tready)
        fail("s_axis_tready high with both buffers full");
      ready_mode = READY_ALWAYS;
      quiesce();
      if (a.outcome != SENT_OUT || b.outcome != SENT_OUT || c.outcome != SENT_OUT)
        fail("a frame waiting on s_axis was lost");
    end

    // LONG REQUESTS HELD BEHIND A STALLED FRAME
    // Each request ends in the last buffer word, grows by an odd count and waits with its checksum
    // settled while the frame ahead of it cannot leave.
    foreach (held_ends[i]) begin
      int garbage = 1 + i % 3;
      ready_mode = READY_HOLD;
      wait_cycles(4);
      a = item_for("stalled", other_frame(64 + 32 * i, 16'h88B5), 1, k);
      b = item_for($sformatf("DISCOVER ending at byte %0d behind a stalled frame", held_ends[i]),
                   v4_client(k, 1, 0, vendor_options(held_ends[i] - 282 - 18 - 1 - garbage), 0, garbage,
                             2048 - held_ends[i], CHECKSUM_VALID), 0, k);
      c = item_for("third", v4_client(k, 3, 0, none, 0, 0, 0, CHECKSUM_VALID), 0, k);
      send(a);
      send(b);
      send(c);
      wait_cycles(300 + 20 * i);
      ready_mode = READY_ALWAYS;
      quiesce();
    end

    // OVERSIZE
    send(item_for("2048 bytes", other_frame(2048, 16'h88B5), 0, k));
    send(item_for("2049 bytes", other_frame(2049, 16'h88B5), 0, k));
    send(item_for("2080 bytes", other_frame(2080, 16'h0800), 1, k));
    send(item_for("4096 bytes", other_frame(4096, 16'h86DD), 0, k));
    send(item_for("DISCOVER after oversize", v4_client(k, 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM), 0, k));
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    send(item_for("2047 bytes", other_frame(2047, 16'h88B5), 1, k));
    send(item_for("2050 bytes", other_frame(2050, 16'h88B5), 1, k));
    send(item_for("ACK after oversize", v4_server(k, 5, 32'h0A60_0002, 1, 600, CHECKSUM_RANDOM), 1, k));
    quiesce();
    ready_mode = READY_ALWAYS;

    // CUT FRAMES
    it = item_for("cut after 4 beats", other_frame(400, 16'h88B5), 0, k);
    it.cut_beats = 4;
    send(it);
    send(item_for("DISCOVER after a cut", v4_client(k, 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM), 0, k));
    it = item_for("stray remainder", other_frame(200, 16'h88B5), 0, k);
    it.stray = 1;
    send(it);
    send(item_for("ACK after a stray remainder", v4_server(k, 5, 32'h0A60_0003, 1, 600, CHECKSUM_RANDOM), 1, k));
    it = item_for("ACK cut", v4_server(k, 5, 32'h0A60_0004, 1, 600, CHECKSUM_RANDOM), 1, k);
    it.cut_beats = 3;
    send(it);
    it = item_for("cut after 1 beat", other_frame(100, 16'h88B5), 0, k);
    it.cut_beats = 1;
    send(it);
    send(item_for("Solicit after cuts", v6_client(random_key(1), 1, none, 0, CHECKSUM_RANDOM), 0, k));
    quiesce();
    wait_cycles(100);
    lookups_off();
    check_counters();
  endtask

  int ready_steps[4] = '{50, 10, 90, 30};
  int held_ends[4] = '{2017, 2030, 2041, 2048};

  // SHORT FRAMES
  function automatic frame_item frame_of_beats(int beats, key_t k);
    int length = (beats == 1) ? $urandom_range(32, 14) : 32 * (beats - 1) + $urandom_range(32, 1);
    return item_for($sformatf("%0d bytes", length), other_frame(length, 16'h88B5), 1'($urandom), k);
  endfunction

  // Pattern 0 keeps m_axis_tready high, 1 holds it low until the run waits on s_axis, 2 holds it
  // low behind two frames that fill both buffers first, and 3 drives it at random.
  task automatic short_run(frame_item run[$], int pattern);
    key_t k = random_key(0);
    ready_mode = READY_ALWAYS;
    if (pattern == 1 || pattern == 2)
      ready_mode = READY_HOLD;
    else if (pattern == 3) begin
      ready_mode = READY_RANDOM;
      ready_percent = 50;
    end
    if (pattern == 2) begin
      send(frame_of_beats(3, k));
      send(frame_of_beats(2, k));
    end
    foreach (run[i])
      send(run[i]);
    if (pattern == 3)
      for (int n = 0; n < 2000 && !sender_idle; n++)
        @(negedge clk);
    else if (pattern != 0)
      wait_cycles(100 + $urandom_range(60));
    ready_mode = READY_ALWAYS;
    quiesce();
    foreach (run[i])
      if (run[i].outcome != SENT_OUT)
        fail($sformatf("frame %0d of %0d in a run of short frames (pattern %0d) did not leave", i + 1, run.size(),
                       pattern));
  endtask

  task automatic test_short_frames();
    key_t k = random_key(0);
    frame_item run[$];
    core_restart();

    // ONE-BEAT FRAME BETWEEN TWO OTHERS
    for (int pattern = 0; pattern < 4; pattern++) begin
      run.delete();
      run.push_back(item_for("57 bytes", other_frame(57, 16'h88B5), 1, k));
      run.push_back(frame_of_beats(1, k));
      run.push_back(item_for("88 bytes", other_frame(88, 16'h88B5), 1, k));
      short_run(run, pattern);
      foreach (first_beats[a])
        foreach (third_beats[c]) begin
          run.delete();
          run.push_back(frame_of_beats(first_beats[a], k));
          run.push_back(frame_of_beats(1, k));
          run.push_back(frame_of_beats(third_beats[c], k));
          short_run(run, pattern);
        end
    end

    // LONGER RUNS
    for (int pattern = 0; pattern < 4; pattern++)
      foreach (long_runs[r]) begin
        run.delete();
        foreach (long_runs[r][i])
          run.push_back(frame_of_beats(long_runs[r][i], k));
        short_run(run, pattern);
      end

    // RANDOM SIZES AND GAPS
    ready_mode = READY_RANDOM;
    foreach (ready_steps[step]) begin
      ready_percent = ready_steps[step];
      default_gap = step % 2;
      for (int i = 0; i < 60; i++)
        send(frame_of_beats(($urandom_range(99) < 60) ? 1 : $urandom_range(5, 2), k));
      quiesce();
    end
    ready_mode = READY_ALWAYS;
    default_gap = 0;
    for (int i = 0; i < 60; i++)
      send(frame_of_beats(($urandom_range(99) < 60) ? 1 : $urandom_range(5, 2), k));
    quiesce();
    check_counters();
  endtask

  int first_beats[4] = '{1, 2, 3, 5};
  int third_beats[4] = '{1, 2, 3, 4};
  int long_runs[4][9] = '{'{1, 1, 1, 1, 1, 1, 1, 1, 1}, '{1, 2, 1, 2, 1, 2, 1, 2, 1}, '{1, 1, 3, 1, 1, 3, 1, 1, 3},
                          '{2, 1, 1, 1, 2, 1, 1, 1, 3}};

  // CORE RESET
  task automatic learn_some(int count);
    for (int i = 0; i < count; i++) begin
      key_t k = random_key(1'($urandom));
      subscribers.push_back(k);
      pool(k);
      send_learn(k, random_address(k[77]), 3600);
    end
  endtask

  // Ring access in the first ring cycle after the clear; ERROR is allowed while the node still sees the core busy.
  task automatic access_after_clear();
    logic [1:0] status;
    logic [31:0] data;
    bit done;
    longint low;
    longint high;
    int latency;
    ring_next_command = 0;
    ring_access(0, REG_CTRL, 0, status, data, done, low, high, latency);
    if (!done)
      fail("no ring response to the first access after the clear");
    else if (status == STATUS_ERROR) begin
      if (low > core_ready_label + 30)
        fail($sformatf("ring access %0d cycles after the clear answered ERROR", low - core_ready_label));
      check_reg(REG_CTRL);
    end else if (status != STATUS_OK || data[4:0] != CTRL_RESET[4:0])
      fail($sformatf("first access after the clear: status %0d CTRL %h", status, data));
  endtask

  task automatic test_reset_core();
    power_up();
    for (int round = 0; round < 6; round++) begin
      logic [1:0] status;
      logic [31:0] data;
      bit done;
      longint low;
      longint high;
      int latency;

      // STATE BEFORE THE RESET
      write_reg(REG_CTRL, 32'h19);
      write_reg(REG_REMOTE_ID_LEN, 3);
      write_reg(REG_LEASE_CLAMP, 1234);
      learn_some(6);
      quiesce();
      lookup_mode = LOOKUP_EVERY;
      ready_mode = (round % 3 == 1) ? READY_RANDOM : READY_ALWAYS;
      ready_percent = 30;
      start_stream(1);
      wait_cycles(100 + $urandom_range(300));
      if (round % 3 == 2) begin
        frame_item it = item_for("long frame cut by reset", other_frame(1500, 16'h88B5), 0, random_key(0));
        it.gap = 2;
        send_queue.push_front(it);
        wait_cycles(20 + $urandom_range(20));
      end

      // CORE RESET
      pulse_core_reset(20.0 + (round % 3) * 30.0 + $urandom_range(100) / 10.0);
      ring_next_command = 0;
      ring_access(0, REG_CTRL, 0, status, data, done, low, high, latency);
      wait_core_ready(2000);
      if (!done)
        fail("no ring response during the clear");
      else if (low >= core_fall_label + 30 && high <= core_ready_label - 30
               && (status != STATUS_ERROR || latency != 2))
        fail($sformatf("ring access during the clear answered status %0d after %0d cycles, expected ERROR in place",
                       status, latency));

      $display("reset %0d: ring access during the clear answered status %0d after %0d ring cycles", round, status, latency);

      // FIRST CYCLE AFTER THE CLEAR
      access_after_clear();
      stop_stream();
      ready_mode = READY_ALWAYS;
      quiesce();
      check_registers();
      wait_cycles(50);
      lookups_off();
      check_counters();
    end
  endtask

  // RING RESET
  function automatic longint accepted_between(longint low, longint high);
    longint n = 0;
    foreach (accepted_log[i])
      if (accepted_log[i] >= low && accepted_log[i] <= high)
        n++;
    return n;
  endfunction

  task automatic first_access_after_ring_reset();
    logic [1:0] status;
    logic [31:0] data;
    bit done;
    longint low;
    longint high;
    int latency;
    ring_access(0, REG_CTRL, 0, status, data, done, low, high, latency);
    if (done && status == STATUS_BUSY) begin
      ring_access(0, REG_CTRL, 0, status, data, done, low, high, latency);
      if (done && status == STATUS_BUSY)
        fail("ring still BUSY 8 cycles after a ring reset");
    end
    if (!done || status != STATUS_OK)
      fail($sformatf("first access after a ring reset: done %0d status %0d", done, status));
    else if (data[4:0] != reg_value[REG_CTRL][4:0])
      fail($sformatf("first access after a ring reset reads CTRL %h", data));
  endtask

  // Ring reset whose first effective edge is offset cycles after the command header entered.
  task automatic ring_reset_during_access(bit write, logic [11:0] addr, logic [31:0] value, int offset,
                                          output bit done, output logic [1:0] status,
                                          output longint header_clk, output longint reset_clk);
      logic [31:0] data;
    longint low;
    longint high;
    int latency;
    int tag = ring_tag + 1;
    header_clk = cycle;
    reset_clk = cycle;
    fork
      ring_access(write, addr, value, status, data, done, low, high, latency);
      begin
        longint entry;
        while (!ring_header_label.exists(tag))
          @(negedge ring_clk);
        entry = ring_header_label[tag];
        header_clk = ring_header_clk[tag];
        while (ring_cycle < entry + offset - 1)
          @(negedge ring_clk);
        reset_clk = cycle;
        pulse_ring_reset(20.0);
      end
    join
  endtask

  task automatic test_reset_ring();
    power_up();
    learn_some(8);
    quiesce();
    lookup_mode = LOOKUP_RANDOM;
    start_stream(1);
    for (int offset = -1; offset <= 22; offset++) begin
      bit done;
      logic [1:0] status;
      longint header_clk;
      longint reset_clk;
      logic [31:0] data;
      if (offset % 2 == 0) begin
        longint clean_low;
        longint clean_high;
        longint low;
        longint high;
        longint read_low;
        longint read_high;
        int latency;
        logic [31:0] value;
        ring_access(1, REG_COUNTER0 + LOOKUPS, 0, status, data, done, clean_low, clean_high, latency);
        ring_reset_during_access(1, REG_COUNTER0 + LOOKUPS, 32'h0, offset, done, status, header_clk, reset_clk);
        first_access_after_ring_reset();
        begin
          logic [1:0] read_status_code;
          bit read_done;
          ring_access(0, REG_COUNTER0 + LOOKUPS, 0, read_status_code, value, read_done, read_low, read_high, latency);
          if (!read_done || read_status_code != STATUS_OK)
            fail("LOOKUPS read after a ring reset");
        end
        begin
          bit once = value >= accepted_between(reset_clk + 40, read_low) && value <= accepted_between(header_clk, read_high);
          bit never = value >= accepted_between(clean_high + 1, read_low) && value <= accepted_between(clean_low, read_high);
          if (!(once || never) || (done && status == STATUS_OK && !once))
            fail($sformatf("LOOKUPS reads %0d after a clear cut by a ring reset %0d cycles in (%0d to %0d if cleared, %0d to %0d if not)",
                           value, offset, accepted_between(reset_clk + 40, read_low), accepted_between(header_clk, read_high),
                           accepted_between(clean_high + 1, read_low), accepted_between(clean_low, read_high)));
        end
        ring_access(1, REG_COUNTER0 + LOOKUPS, 0, status, data, done, low, high, latency);
        model.cleared(LOOKUPS, low, high);
      end else begin
        logic [31:0] old_value = reg_value[REG_SWEEP_RATE];
        logic [31:0] new_value = 64 + 5 * (offset + 2);
        ring_reset_during_access(1, REG_SWEEP_RATE, new_value, offset, done, status, header_clk, reset_clk);
        first_access_after_ring_reset();
        read_reg(REG_SWEEP_RATE, data);
        if (data[15:0] != new_value[15:0] && (data[15:0] != old_value[15:0] || (done && status == STATUS_OK)))
          fail($sformatf("SWEEP_RATE reads %h after a write cut by a ring reset %0d cycles in (old %h, new %h)",
                         data, offset, old_value, new_value));
        reg_value[REG_SWEEP_RATE] = data[15:0];
        model.time_base.sweep_rate = data[15:0];
      end
      if (offset % 4 == 1)
        check_registers();
    end
    stop_stream();
    quiesce();
    lookups_off();
    check_registers();
    check_counters();
  endtask

  // BOTH RESETS
  task automatic scramble(real length_ns);
    real stop = $realtime + length_ns;
    while ($realtime < stop) begin
      @(negedge clk);
      s_axis_tvalid = 1'($urandom);
      s_axis_tdata = {8{$urandom}};
      s_axis_tkeep = $urandom;
      s_axis_tlast = 1'($urandom);
      s_axis_tuser = 31'($urandom);
      m_axis_tready = 1'($urandom);
      sg_req_valid = 1'($urandom);
      sg_req_key = {$urandom, $urandom, $urandom};
      ring_in_valid = 1'($urandom);
      ring_in_data = $urandom;
      scan_en = ($urandom_range(3) == 0);
    end
    scan_en = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    sg_req_valid = 1'b0;
    ring_in_valid = 1'b0;
  endtask

  // Both resets at their minimum length, the ring one starting ring_offset ns after the core one.
  task automatic pulse_both(real ring_offset);
    fork
      begin
        if (ring_offset < 0)
          #(-ring_offset);
        rst_n = 1'b0;
        core_fall_label = cycle;
        core_in_reset = 1;
        core_released = 0;
        duty_check = 0;
        foreach (lookups[i])
          lookups[i].drain = 1;
        #20.0;
        core_rise_label = cycle;
        rst_n = 1'b1;
        core_released = 1;
      end
      begin
        if (ring_offset > 0)
          #(ring_offset);
        ring_quiet = 1;
        rst_ring_low();
        #20.0;
        ring_rst_n = 1'b1;
        ring_rise_label = ring_cycle;
        while (ring_cycle < ring_rise_label + 3) begin
          @(posedge ring_clk);
          #0.1;
        end
        ring_restart();
      end
    join
  endtask

  task automatic quick_check();
    key_t k = random_key(1'($urandom));
    byte_q none;
    wait_core_ready(2000);
    wait_cycles(30);
    check_registers();
    pool(k);
    send_learn(k, random_address(k[77]), 3600);
    send(item_for("DISCOVER", v4_client(k, 1, 0, none, 0, 0, 0, CHECKSUM_RANDOM), 0, k));
    quiesce();
    wait_cycles(20);
  endtask

  task automatic test_reset_both();
    // RANDOM START STATE
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_in_reset = 0;
    scramble(40.0 + $urandom_range(40));
    pulse_both(0.0);
    lookup_mode = LOOKUP_EVERY;
    quick_check();

    // TOGETHER AND OVERLAPPED
    foreach (overlaps[i]) begin
      start_stream(1);
      wait_cycles(150 + $urandom_range(150));
      #($urandom_range(999) / 1000.0);
      pulse_both(overlaps[i]);
      stop_stream();
      quick_check();
    end

    // IN EACH CYCLE OF A RING ACCESS
    for (int offset = -1; offset <= 16; offset++) begin
      int tag = ring_tag + 1;
      logic [1:0] status;
      logic [31:0] data;
      bit done;
      longint low;
      longint high;
      int latency;
      bit core_alone = (offset % 2 != 0);
      fork
        ring_access(1, REG_CTRL, 32'h13, status, data, done, low, high, latency);
        begin
          while (!ring_header_label.exists(tag))
            @(negedge ring_clk);
          while (ring_cycle < ring_header_label[tag] + offset - 1)
            @(negedge ring_clk);
          if (core_alone) begin
            rst_n = 1'b0;
            core_fall_label = cycle;
            core_in_reset = 1;
            core_released = 0;
            duty_check = 0;
            foreach (lookups[i])
              lookups[i].drain = 1;
            #20.0;
            core_rise_label = cycle;
            rst_n = 1'b1;
            core_released = 1;
          end else
            pulse_both(0.0);
        end
      join
      if (core_alone && !done)
        fail($sformatf("ring write cut by a core reset %0d cycles in got no response", offset));
      if (core_alone && done && status != STATUS_OK && status != STATUS_ERROR)
        fail($sformatf("ring write cut by a core reset answered status %0d", status));
      quick_check();
      write_reg(REG_CTRL, 32'h17);
      check_reg(REG_CTRL);
      write_reg(REG_CTRL, CTRL_RESET);
    end

    // TEST MODE
    test_mode = 1'b1;
    pulse_both(0.0);
    quick_check();
    test_mode = 1'b0;
    wait_cycles(10);
    quick_check();
    lookups_off();
    check_counters();
  endtask

  real overlaps[8] = '{0.0, 3.7, -3.7, 11.0, -11.0, 19.5, -19.5, 24.0};

  // VISIBILITY
  // Holds the frame's first beat on m_axis, then lets it transfer in a cycle that also accepts a lookup of key.
  task automatic align_lookup(frame_item it, key_t key);
    int state = 0;
    longint start = cycle;
    m_axis_tready = 1'b0;
    sg_req_valid = 1'b0;
    send(it);
    while (!m_axis_tvalid && cycle < start + 5000)
      @(negedge clk);
    wait_cycles($urandom_range(3));
    while (state < 2 && cycle < start + 6000) begin
      @(negedge clk);
      sg_req_key = key;
      if (state == 0) begin
        sg_req_valid = sg_req_ready;
        state = sg_req_ready ? 1 : 0;
      end else if (sg_req_ready) begin
        sg_req_valid = 1'b1;
        m_axis_tready = 1'b1;
        state = 2;
      end else begin
        sg_req_valid = 1'b0;
        state = 0;
      end
    end
    if (state != 2)
      fail($sformatf("frame %0d (%s): no cycle found to align a lookup with its first beat", it.id, it.name));
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      sg_req_valid = 1'b1;
      sg_req_key = key;
    end
    @(negedge clk);
    sg_req_valid = 1'b0;
    wait_item(it, 2000);
  endtask

  // SEQUENCE FILES
  function automatic void split(string line, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c = line.getc(i);
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word != "")
          words.push_back(word);
        word = "";
      end else
        word = {word, string'(c)};
    end
    if (word != "")
      words.push_back(word);
  endfunction

  // Offsets are written +N, -N or +sweep.
  function automatic longint offset_of(string word);
    longint n = 0;
    if (word == "+sweep")
      return model.time_base.sweep_cycles();
    void'($sscanf(word.substr(1, word.len() - 1), "%d", n));
    return (word.getc(0) == "-") ? -n : n;
  endfunction

  function automatic addr_t address_of(string word);
    int n = 0;
    void'($sscanf(word.substr(1, word.len() - 1), "%d", n));
    return {32'h0, 32'h0A70_0000 + 32'(n) + 32'hA0};
  endfunction

  // Drives one lookup per cycle of key until cycle last, with the given expectation.
  task automatic lookup_until(key_t key, longint last, expect_t wanted, addr_t addr);
    lookup_mode = LOOKUP_MANUAL;
    manual_expect = wanted;
    manual_expect_addr = addr;
    while (cycle + 1 <= last) begin
      sg_req_valid = 1'b1;
      sg_req_key = key;
      @(negedge clk);
    end
    sg_req_valid = 1'b0;
  endtask

  task automatic single_lookup(key_t key, expect_t wanted, addr_t addr);
    longint start = cycle;
    lookup_mode = LOOKUP_MANUAL;
    sg_req_valid = 1'b0;
    manual_expect = wanted;
    manual_expect_addr = addr;
    @(negedge clk);
    while (!sg_req_ready && cycle < start + 100)
      @(negedge clk);
    sg_req_valid = 1'b1;
    sg_req_key = key;
    @(negedge clk);
    sg_req_valid = 1'b0;
    wait_cycles(LOOKUP_LATENCY + 2);
  endtask

  task automatic replay(string path);
    int fd = $fopen(path, "r");
    string lines[$];
    string words[$];
    string line;
    key_t keys[string];
    int group[string];                      // way and name to group
    logic [7:0] bucket[int];                // way and group to bucket
    bit used[int];                          // way and bucket already taken
    int groups[2] = '{0, 0};
    frame_item previous = null;
    longint previous_sent = 0;
    longint at_anchor = -1;
    if (fd == 0) begin
      fail($sformatf("sequence %s not found", path));
      return;
    end
    while ($fgets(line, fd) > 0)
      lines.push_back(line);
    $fclose(fd);
    $display("replaying %s", path);

    // CLEAN ENGINE WITH ONE-CYCLE TICKS
    pulse_core_reset(20.0);
    wait_core_ready(2000);
    wait_cycles(30);
    write_reg(REG_SWEEP_RATE, 64);
    write_reg(REG_LEASE_CLAMP, 16383);
    set_prescale(0);

    // KEYS BY BUCKET
    foreach (lines[i]) begin
      split(lines[i], words);
      if (words.size() >= 3 && words[0] == "collide") begin
        int way = (words[1] == "way1");
        logic [7:0] b;
        do
          b = 8'($urandom);
        while (used.exists(256 * way + b));
        used[256 * way + b] = 1;
        bucket[1000 * way + groups[way]] = b;
        for (int w = 2; w < words.size(); w++)
          group[$sformatf("%0d:%s", way, words[w])] = groups[way];
        groups[way]++;
      end
    end
    foreach (lines[i]) begin
      split(lines[i], words);
      if (words.size() >= 3 && words[0] == "collide")
        for (int w = 2; w < words.size(); w++)
          if (!keys.exists(words[w])) begin
            logic [7:0] b[2];
            for (int way = 0; way < 2; way++)
              if (group.exists($sformatf("%0d:%s", way, words[w])))
                b[way] = bucket[1000 * way + group[$sformatf("%0d:%s", way, words[w])]];
              else begin
                do
                  b[way] = 8'($urandom);
                while (used.exists(256 * way + b[way]));
                used[256 * way + b[way]] = 1;
              end
            keys[words[w]] = key_with_buckets(0, b[0], b[1]);
          end
    end

    // OPERATIONS
    for (int i = 0; i < lines.size(); i++) begin
      string op;
      split(lines[i], words);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;
      op = words[0];
      if (op != "lookup" || words.size() < 4 || words[3] != "at")
        at_anchor = -1;
      if (words.size() >= 2 && op != "collide" && op != "wait" && op != "fill" && op != "settle"
          && !keys.exists(words[1]))
        keys[words[1]] = random_key(0);
      case (op)
        "collide": ;
        "fill": begin
          foreach (used[slot]) begin
            int way = slot / 256;
            int b = slot % 256;
            for (int n = 0; n < 2; n++) begin
              key_t filler = key_with_buckets(0, (way == 0) ? 8'(b) : 8'($urandom), (way == 1) ? 8'(b) : 8'($urandom));
              send_ack(filler, 32'h0A7F_0000 + 32'($urandom_range(65535)), 16000);
            end
          end
          quiesce();
        end
        "learn", "remove": begin
          bit timed = 0;
          bit short_lease = 0;
          bit infinite = 0;
          longint resolve_limit = 0;
          longint low = 0;
          longint high = 0;
          frame_item it;
          for (int w = 3; w < words.size(); w++) begin
            if (words[w] == "short")
              short_lease = 1;
            else if (words[w] == "forever")
              infinite = 1;
            else if (words[w] == "resolved" && w + 2 < words.size())
              void'($sscanf(words[w+2], "%d", resolve_limit));
            else if (words[w].getc(0) == "+" || words[w].getc(0) == "-") begin
              int dots = 0;
              for (int c = 0; c < words[w].len() - 1; c++)
                if (words[w].substr(c, c + 1) == "..")
                  dots = c;
              timed = 1;
              low = offset_of(words[w].substr(0, dots - 1));
              high = offset_of(words[w].substr(dots + 2, words[w].len() - 1));
            end
          end
          if (timed) begin
            longint at = previous_sent + low + $urandom_range(int'(high - low));
            while (cycle < at)
              @(negedge clk);
          end else
            quiesce();
          if (op == "learn")
            it = item_for("sequence ACK", v4_server(keys[words[1]], 5, address_of(words[2]), 1,
                                                    infinite ? 32'hFFFF_FFFF : (short_lease ? 400 : 16000),
                                                    CHECKSUM_RANDOM), 1, keys[words[1]]);
          else
            it = item_for("sequence RELEASE", v4_client(keys[words[1]], 7, address_of(words[2]), v4_none(), 0, 0, 0,
                                                        CHECKSUM_RANDOM), 0, keys[words[1]]);
          send(it);
          previous = it;
          previous_sent = cycle;
          if (resolve_limit > 0)
            wait_item(it, int'(resolve_limit));
        end
        "wait": begin
          int n = 0;
          void'($sscanf(words[1], "%d", n));
          wait_cycles(n);
        end
        "settle": begin
          int n = 0;
          void'($sscanf(words[1], "%d", n));
          quiesce();
          stash_settles(n);
        end
        "expire": begin
          key_history h = model.history(keys[words[1]]);
          quiesce();
          while (cycle <= h.versions[h.versions.size()-1].expire_high)
            @(negedge clk);
        end
        "lookup": begin
          key_t k = keys[words[1]];
          if (words.size() == 3 && words[2] == "miss") begin
            quiesce();
            single_lookup(k, EXPECT_MISS, '0);
          end else if (words.size() == 4 && words[2] == "hit") begin
            quiesce();
            single_lookup(k, EXPECT_HIT, address_of(words[3]));
          end else if (words.size() == 6 && words[4] == "at") begin
            longint n = offset_of(words[5]);
            if (at_anchor < 0) begin
              quiesce();
              at_anchor = cycle + 2;
            end
            while (cycle + 1 < at_anchor + n)
              @(negedge clk);
            lookup_mode = LOOKUP_MANUAL;
            manual_expect = EXPECT_HIT;
            manual_expect_addr = address_of(words[3]);
            sg_req_valid = 1'b1;
            sg_req_key = k;
            @(negedge clk);
            split((i + 1 < lines.size()) ? lines[i+1] : "", words);
            if (!(words.size() == 6 && words[4] == "at"))
              sg_req_valid = 1'b0;
          end else if (words.size() >= 9 && words[2] == "every") begin
            longint from = offset_of(words[5]);
            longint to = offset_of(words[7]);
            expect_t wanted = (words[8] == "never") ? EXPECT_NEVER : EXPECT_HIT;
            addr_t a = (words.size() > 9) ? address_of(words[9]) : '0;
            longint visible;
            if (previous == null)
              fail($sformatf("%s: lookup window with no frame before it", path));
            else begin
              if (from < 0)
                while (previous.outcome == WAITING) begin
                  lookup_until(k, cycle + 1, EXPECT_MODEL, a);
                end
              else
                while (previous.outcome == WAITING)
                  @(negedge clk);
              visible = (previous.out_label >= 0) ? previous.out_label : cycle;
              while (cycle + 1 < visible + from)
                @(negedge clk);
              if (from < 0)
                lookup_until(k, visible - 1, EXPECT_MODEL, a);
              lookup_until(k, visible + to, wanted, a);
            end
          end else
            fail($sformatf("%s: cannot read '%s'", path, lines[i]));
          wait_cycles(LOOKUP_LATENCY + 2);
        end
        default:
          fail($sformatf("%s: unknown operation '%s'", path, op));
      endcase
    end
    quiesce();
    lookup_mode = LOOKUP_OFF;
    wait_cycles(LOOKUP_LATENCY + 2);
  endtask

  task automatic replay_list(string path);
    int fd = $fopen(path, "r");
    string line;
    string names[$];
    string words[$];
    if (fd == 0) begin
      fail($sformatf("sequence list %s not found", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      split(line, words);
      if (words.size() > 0 && words[0].getc(0) != "#")
        names.push_back(words[0]);
    end
    $fclose(fd);
    foreach (names[i])
      replay({"tests/cases/", names[i]});
  endtask

  task automatic test_visibility();
    key_t bound[$];
    bit found;
    power_up();
    lookup_mode = LOOKUP_MANUAL;
    ready_mode = READY_MANUAL;
    m_axis_tready = 1'b1;

    // LOOKUP IN THE CYCLE OF THE FIRST BEAT
    for (int trial = 0; trial < 32; trial++) begin
      key_t k;
      logic [63:0] a;
      frame_item it;
      bit is_bound;
      int kind = trial % 4;
      if (kind == 0 || bound.size() == 0) begin
        k = random_key(trial % 8 >= 4);
        a = random_address(k[77]);
        it = item_for("learn", k[77] ? v6_server(k, 7, one_address(a, 3600), CHECKSUM_RANDOM)
                                     : v4_server(k, 5, a[31:0], 1, 3600, CHECKSUM_RANDOM), 1, k);
        bound.push_back(k);
      end else begin
        k = bound[$urandom_range(bound.size() - 1)];
        a = bound_address(k, is_bound);
        if (kind == 3 && is_bound)
          it = item_for("remove", k[77] ? v6_client(k, 8, one_address(a, 0), 0, CHECKSUM_RANDOM)
                                        : v4_client(k, 7, a[31:0], v4_none(), 0, 0, 0, CHECKSUM_RANDOM), 0, k);
        else if (kind == 2 && is_bound && k[77])
          it = item_for("withdraw", v6_server(k, 7, one_address(a, 0), CHECKSUM_RANDOM), 1, k);
        else begin
          a = random_address(k[77]);
          it = item_for("renewal", k[77] ? v6_server(k, 7, one_address(a, 3600), CHECKSUM_RANDOM)
                                         : v4_server(k, 5, a[31:0], 1, 3600, CHECKSUM_RANDOM), 1, k);
        end
      end
      pool(k);
      align_lookup(it, k);
      quiesce();
    end

    // BACK-TO-BACK LOOKUPS OF DIFFERENT KEYS
    m_axis_tready = 1'b1;
    ready_mode = READY_ALWAYS;
    lookup_pool.delete();
    for (int i = 0; i < 8; i++) begin
      key_t k = random_key(i % 2);
      pool(k);
      send_learn(k, random_address(k[77]), 3600);
    end
    quiesce();
    lookup_mode = LOOKUP_EVERY;
    wait_cycles(400);

    // SEQUENCES
    replay_list("tests/cases/sequences.lst");
    lookups_off();
    check_counters();
  endtask

  function automatic byte_q v4_none();
    byte_q none;
    return none;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint start_label;
    longint start_accepted;
    longint window;
    longint permille;
    power_up();
    learn_some(16);
    lookup_mode = LOOKUP_EVERY;
    wait_cycles(8);
    start_label = cycle;
    start_accepted = lookups_accepted;
    start_stream(1);
    wait_cycles(20000);
    window = cycle - start_label;
    permille = (lookups_accepted - start_accepted) * 1000 / window;
    stop_stream();
    $display("FIGURE lookup_permille %0d", permille);
    if (permille < 875)
      fail($sformatf("%0d lookups accepted per 1000 cycles, at least 875", permille));
    quiesce();

    // ACK RATE
    // Back-to-back ACKs of new keys with lookups in every cycle; the first frames fill the pipeline.
    begin
      frame_item acks[$];
      longint tenths;
      for (int i = 0; i < ACK_RUN; i++) begin
        key_t k = random_key(0);
        frame_item it = item_for("ACK of 11 beats", full_ack(k, 32'h0A80_0000 + i, 3600), 1, k);
        if (it.beats() != 11)
          fail($sformatf("ACK of %0d bytes is not 11 beats", it.data.size()));
        pool(k);
        acks.push_back(it);
        send(it);
      end
      quiesce();
      foreach (acks[i])
        if (acks[i].outcome != SENT_OUT)
          fail($sformatf("ACK %0d of the rate run did not leave", i));
      tenths = (acks[ACK_RUN-1].out_label - acks[ACK_SKIP].out_label) * 10 / (ACK_RUN - 1 - ACK_SKIP);
      $display("first ACK of the rate run: first beat out %0d cycles after its first beat in",
               acks[0].out_label - acks[0].first_label);
      $display("FIGURE ack_cycles_per_frame %0d.%0d", tenths / 10, tenths % 10);
    end
    lookups_off();
    $display("FIGURE lookup_latency_cycles %0d", lookup_latency_max);
    check_counters();
  endtask

  localparam int ACK_RUN = 48;
  localparam int ACK_SKIP = 8;

  // RANDOM
  task automatic test_random();
    power_up();
    for (int phase = 0; phase < 6; phase++) begin
      lookup_mode = ($urandom_range(1) == 1) ? LOOKUP_EVERY : LOOKUP_RANDOM;
      ready_mode = ($urandom_range(2) == 0) ? READY_ALWAYS : READY_RANDOM;
      ready_percent = $urandom_range(100, 30);
      default_gap = $urandom_range(2);
      start_stream(1);
      for (int i = 0; i < 4; i++) begin
        wait_cycles($urandom_range(1200, 400));
        if ($urandom_range(1) == 1)
          check_reg(REG_LEASE_CLAMP);
      end
      if (phase == 3) begin
        pulse_core_reset(20.0 + $urandom_range(400) / 10.0);
        wait_core_ready(2000);
        subscribers.delete();
      end
      if (phase == 4)
        pulse_ring_reset(20.0 + $urandom_range(200) / 10.0);
      stop_stream();
      ready_mode = READY_ALWAYS;
      quiesce();
      lookups_off();
      check_counters();
      write_reg(REG_CTRL, {27'h0, 1'b1, 1'($urandom_range(3) != 0), 1'($urandom), 1'($urandom_range(3) != 0),
                           1'($urandom_range(3) != 0)});
      write_reg(REG_REMOTE_ID0 + 12'($urandom_range(3)), $urandom);
      write_reg(REG_REMOTE_ID_LEN, $urandom_range(20));
    end
  endtask


  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "dhcpv4";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    model.verbose = verbose;
    void'($urandom(seed));
    #0;
    check_model();
    if (!(test_name inside {"dhcpv4", "dhcpv6", "table_full", "fill", "aging", "ring", "backpressure", "reset_core",
                            "reset_ring", "reset_both", "visibility", "workload", "random"})) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    started = 1;
  end

  // One process a test, so that each is compiled on its own.
  initial begin
    wait (started);
    if (test_name == "dhcpv4") begin
      test_dhcpv4();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "dhcpv6") begin
      test_dhcpv6();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "table_full") begin
      test_table_full();
      test_stash_renewal();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fill") begin
      power_up();
      fill_table();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "aging") begin
      test_aging();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      test_ring();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_short_frames();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "visibility") begin
      test_visibility();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_test();
    end
  end

  task automatic finish_test();
    quiesce();
    lookups_off();
    wait_cycles(20);
    if (lookups.size() != 0)
      fail("lookups still outstanding at the end");
    $display("%s: %0d cycles, %0d lookups, longest ring access %0d ring cycles", test_name, cycle,
             lookups_accepted, ring_latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  endtask

endmodule
