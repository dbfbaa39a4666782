// Learner: learn, renew and remove, cuckoo insertion and the stash.
module dse_learner (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        scan_en,
  // Only the learn and lease fields are read here
  // verilator lint_off UNUSEDSIGNAL
  input  dse_pkg::config_t            cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  dse_pkg::expiry_t            time_base,

  // frame path
  input  logic                        learn_req_valid,
  output logic                        learn_req_ready,
  input  dse_pkg::learn_req_t         learn_req,
  output logic                        learn_rsp_valid,
  output logic                        learn_rsp_refused,

  // table
  output logic                        learn_table_req,
  output logic                        learn_table_active,
  output logic                        learn_table_write,
  output logic [7:0]                  learn_table_enable,
  output dse_pkg::bucket_t            learn_table_index0,
  output dse_pkg::bucket_t            learn_table_index1,
  output dse_pkg::binding_t           learn_table_data,
  input  logic                        learn_table_grant,
  input  logic                        read_valid,
  input  logic                        write_done,
  input  logic [3:0]                  slot_match,
  input  dse_pkg::binding_t [3:0]     slot_binding,
  input  dse_pkg::addr_t [3:0]        read_addr,      // held by the lookup one cycle after read_valid

  // stash compare of the lookup, stage 4
  input  dse_pkg::key_t               probe_key,
  output logic                        probe_hit,
  output logic                        probe_removed,
  output dse_pkg::addr_t              probe_addr,

  // aging
  input  logic                        stash_check,
  input  logic [dse_pkg::STASH_INDEX_BITS-1:0] stash_check_index,
  output logic                        stash_evicted,
  input  logic                        table_evicted,

  output logic [4:0]                  stash_used,
  output logic [4:0]                  parked,
  output dse_pkg::table_events_t      events
);

  import dse_pkg::*;

  localparam int DEPTH = STASH_DEPTH;
  localparam int INDEX_BITS = STASH_INDEX_BITS;
  localparam int KICK_BITS = $clog2(KICK_LIMIT + 1);

  typedef enum logic [2:0] {
    FREE,
    PENDING,
    RETIRING,
    PARKED,
    REMOVED
  } entry_state_t;

  typedef enum logic [3:0] {
    IDLE,
    PREP_A,
    PREP_B,
    PREP_C,
    PREP_D,
    HASH,
    READ,
    READ_WAIT,
    MATCH,
    EVAL,
    VICTIM_CMP,
    VICTIM_PUT,
    WRITE,
    WRITE_WAIT
  } learn_state_t;

  typedef enum logic [1:0] {
    KIND_FRAME,
    KIND_INSERT,
    KIND_PURGE
  } op_kind_t;

  typedef enum logic [1:0] {
    RESULT_LEARN,
    RESULT_RENEWAL,
    RESULT_REMOVAL,
    RESULT_NONE
  } result_t;

  function automatic logic is_expired(expiry_t now, expiry_t expiry);
    expiry_t age;
    age = now - expiry;
    return age < 16'h8000;
  endfunction

  function automatic logic [INDEX_BITS-1:0] first_set(logic [DEPTH-1:0] vector);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] first_bank(logic [3:0] vector);
    logic [1:0] bank;
    bank = 2'd3;
    for (int b = 2; b >= 0; b--) begin
      if (vector[b]) begin
        bank = 2'(b);
      end
    end
    return bank;
  endfunction

  // STASH
  entry_state_t entry_state [DEPTH];
  key_t entry_key [DEPTH];
  addr_t entry_addr [DEPTH];
  expiry_t entry_expiry [DEPTH];
  logic entry_never [DEPTH];
  logic [KICK_BITS-1:0] entry_kicks [DEPTH];
  logic entry_way [DEPTH];
  logic entry_retry [DEPTH];

  logic [DEPTH-1:0] entry_free;
  logic [DEPTH-1:0] entry_live;          // holds a binding, not free or removed
  logic [DEPTH-1:0] entry_removed;
  logic [DEPTH-1:0] entry_pending;
  logic [DEPTH-1:0] entry_parked;
  logic [DEPTH-1:0] entry_candidate;
  logic [4:0] free_count;
  logic [4:0] parked_count;

  always_comb begin
    free_count = '0;
    parked_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_free[i] = entry_state[i] == FREE;
      entry_removed[i] = entry_state[i] == REMOVED;
      entry_live[i] = ~entry_free[i] & ~entry_removed[i];
      entry_pending[i] = entry_state[i] == PENDING;
      entry_parked[i] = entry_state[i] == PARKED;
      entry_candidate[i] = entry_pending[i] | (entry_parked[i] & entry_retry[i]);
      free_count = free_count + {4'd0, entry_free[i]};
      parked_count = parked_count + {4'd0, entry_parked[i]};
    end
  end

  // LOOKUP COMPARE
  // A removed entry still matches its key, so the lookup answers a miss instead of the
  // table copy that it may have read before the invalidating write.
  logic [DEPTH-1:0] probe_equal;
  logic [DEPTH-1:0] probe_match;

  always_comb begin
    probe_addr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      probe_equal[i] = entry_key[i] == probe_key;
      probe_match[i] = entry_live[i] & probe_equal[i];
      probe_addr = probe_addr | (entry_addr[i] & {ADDR_BITS{probe_match[i]}});
    end
  end

  assign probe_hit = |probe_match;
  assign probe_removed = |(entry_removed & probe_equal);

  // FRAME REQUEST
  logic request_clk;
  logic request_accept;
  logic request_held;
  logic request_blocked;
  learn_req_t request_q;

  assign request_accept = learn_req_valid & learn_req_ready;

  dse_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_accept),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_q <= learn_req;
  end

  // OPERATION REGISTERS
  learn_state_t state;
  op_kind_t op_kind;
  logic op_frame;
  logic op_retry;
  logic [INDEX_BITS-1:0] op_entry;   // entry inserted, purged or cleared by a remove
  logic [KICK_BITS-1:0] op_kicks;
  logic op_way;
  logic removed_stash;
  result_t op_result;
  binding_t op_binding;
  logic write_zero;
  logic kick_slot;

  logic [DEPTH-1:0] compare_match;
  logic [DEPTH-1:0] compare_q;
  logic [INDEX_BITS-1:0] compare_index;
  logic [DEPTH-1:0] renew_match;
  logic [INDEX_BITS-1:0] renew_index;
  key_t compare_key;
  addr_t compare_addr;

  logic [31:0] lease_shift_q;
  logic lease_round_q;
  logic lease_infinite_q;
  logic [14:0] ticks_q;
  logic [32:0] ticks_sum;
  logic stash_addr_hit_q;

  logic [3:0] match_q;
  logic [3:0] current_q;
  // The valid bit of the held slot is implied by how it was chosen
  // verilator lint_off UNUSEDSIGNAL
  binding_t slot_q;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0] victim_bank;
  logic [1:0] match_bank;
  logic [1:0] free_bank;
  logic slot_addr_hit;             // registered in MATCH
  addr_t matched_addr;

  logic start_frame;
  logic start_background;
  logic start_purge;
  logic check_now;
  logic [INDEX_BITS-1:0] candidate_index;
  logic [INDEX_BITS-1:0] load_index;
  logic [INDEX_BITS-1:0] free_index;

  logic check_pending;
  logic [INDEX_BITS-1:0] check_index;

  assign check_now = (state == IDLE) & check_pending;
  assign start_frame = (state == IDLE) & ~check_pending & request_held & ~request_blocked;
  assign start_background = (state == IDLE) & ~check_pending & ~start_frame & entry_candidate[candidate_index];
  assign start_purge = check_now & entry_live[check_index] & ~entry_never[check_index]
                     & is_expired(time_base, entry_expiry[check_index]);
  assign op_frame = op_kind == KIND_FRAME;

  logic [INDEX_BITS-1:0] candidate_q;

  // The candidate is chosen a cycle ahead, so the entry read below starts from a flop
  always_ff @(posedge clk) begin
    candidate_q <= first_set(entry_pending != '0 ? entry_pending : entry_candidate);
  end

  assign candidate_index = candidate_q;
  assign load_index = check_pending ? check_index : candidate_index;
  assign free_index = first_set(entry_free);

  // Stash compare of the operation's key, or of the victim's
  assign compare_key = (state == VICTIM_CMP) ? slot_q.key : op_binding.key;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      compare_match[i] = entry_live[i] & (entry_key[i] == compare_key);
    end
  end

  assign compare_index = first_set(compare_q);

  // A renewal updates only entries whose binding is not yet in the table. The key of a
  // retiring or freed entry is in the table, so its renewal takes the table path and no entry
  // goes back to pending outside the victim reserve.
  assign renew_match = compare_q & (entry_pending | entry_parked);
  assign renew_index = first_set(renew_match);

  always_comb begin
    compare_addr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      compare_addr = compare_addr | (entry_addr[i] & {ADDR_BITS{compare_q[i]}});
    end
  end

  assign ticks_sum = {1'b0, lease_shift_q} + {32'd0, lease_round_q};
  assign victim_bank = {op_way, kick_slot};
  assign match_bank = first_bank(match_q);
  assign free_bank = first_bank(~current_q);
  always_comb begin
    matched_addr = '0;
    for (int b = 0; b < 4; b++) begin
      matched_addr = matched_addr | (read_addr[b] & {ADDR_BITS{match_q[b]}});
    end
  end

  always_ff @(posedge clk) begin
    slot_addr_hit <= (matched_addr == request_q.addr)
                   | (request_q.addr2_valid & (matched_addr == request_q.addr2));
  end

  // FSM ACTIONS ON THE STASH
  logic act_allocate;
  logic act_update;
  logic act_clear;
  logic act_victim;
  logic act_revive;
  logic act_retire;
  logic act_tombstone;            // invalidating write of a remove or purge that holds a stash entry
  logic act_park;
  logic kick_wait;                // no entry for the victim, so the insertion is tried again later
  logic set_blocked;
  logic respond;
  logic respond_refused;
  result_t respond_result;

  logic [2:0] retire_wait;
  logic [INDEX_BITS-1:0] retire_entry;
  logic retire_free;
  logic stash_change;

  always_comb begin
    act_allocate = 1'b0;
    act_update = 1'b0;
    act_clear = 1'b0;
    act_victim = 1'b0;
    act_revive = 1'b0;
    act_retire = 1'b0;
    act_tombstone = 1'b0;
    act_park = 1'b0;
    kick_wait = 1'b0;
    set_blocked = 1'b0;
    respond = 1'b0;
    respond_refused = 1'b0;
    respond_result = RESULT_NONE;

    case (state)
      PREP_D: begin
        if ((request_q.op == OP_LEARN) & (renew_match != '0)) begin
          act_update = 1'b1;
          respond = 1'b1;
          respond_result = RESULT_RENEWAL;
        end
      end

      EVAL: begin
        if (op_frame & (request_q.op == OP_LEARN)) begin
          // The stash is matched again on the read data
          if (renew_match != '0) begin
            act_update = 1'b1;
            respond = 1'b1;
            respond_result = RESULT_RENEWAL;
          end else if ((match_q == 4'b0000) & (current_q == 4'b1111)) begin
            if (free_count >= 5'd2) begin
              act_allocate = 1'b1;
              respond = 1'b1;
              respond_result = RESULT_LEARN;
            end else if (parked_count == 5'(DEPTH) - free_count) begin
              respond = 1'b1;
              respond_refused = 1'b1;
            end else begin
              set_blocked = 1'b1;
            end
          end
        end else if (op_frame) begin
          if (~((match_q != 4'b0000) & (removed_stash | slot_addr_hit))) begin
            act_clear = removed_stash;
            respond = 1'b1;
            if (removed_stash) begin
              respond_result = RESULT_REMOVAL;
            end
          end
        end else if (op_kind == KIND_PURGE) begin
          act_clear = match_q == 4'b0000;
        end else if ((match_q == 4'b0000) & (current_q == 4'b1111)) begin
          act_park = op_retry | (op_kicks >= KICK_BITS'(KICK_LIMIT));
        end
      end

      // A victim already in the stash is the older copy and needs no entry
      VICTIM_PUT: begin
        act_revive = compare_q != '0;
        act_victim = (compare_q == '0) & (free_count != 5'd0);
        kick_wait = (compare_q == '0) & (free_count == 5'd0);
      end

      WRITE: begin
        act_retire = learn_table_grant & (op_kind == KIND_INSERT);
        act_tombstone = learn_table_grant & ((op_kind == KIND_PURGE) | (op_frame & removed_stash));
      end

      WRITE_WAIT: begin
        if (write_done & op_frame) begin
          respond = 1'b1;
          respond_result = op_result;
        end
      end

      default: begin
      end
    endcase
  end

  assign retire_free = (retire_wait == 3'd1)
                     & ((entry_state[retire_entry] == RETIRING) | (entry_state[retire_entry] == REMOVED));
  assign stash_change = act_clear | act_park | retire_free | table_evicted;

  // A purge that invalidates a table copy frees a slot, like a sweep eviction
  logic wake_parked;

  assign wake_parked = table_evicted | (act_tombstone & (op_kind == KIND_PURGE));

  // STASH ENTRIES
  key_t key_in;
  addr_t addr_in;
  expiry_t expiry_in;
  logic never_in;

  assign key_in = act_victim ? slot_q.key : op_binding.key;
  assign addr_in = act_victim ? slot_q.addr : op_binding.addr;
  assign expiry_in = act_victim ? slot_q.expiry : op_binding.expiry;
  assign never_in = act_victim ? slot_q.never_expires : op_binding.never_expires;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic write_entry;
    key_t key_q;
    addr_t addr_q;
    expiry_t expiry_q;
    logic never_q;
    logic [KICK_BITS-1:0] kicks_q;
    logic way_q;
    logic hit_free;
    logic hit_match;
    logic hit_renew;
    logic hit_op;

    assign hit_free = free_index == INDEX_BITS'(i);
    assign hit_match = compare_index == INDEX_BITS'(i);
    assign hit_renew = renew_index == INDEX_BITS'(i);
    assign hit_op = op_entry == INDEX_BITS'(i);
    assign write_entry = ((act_allocate | act_victim) & hit_free) | (act_update & hit_renew);

    dse_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_entry),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= key_in;
      addr_q <= addr_in;
      expiry_q <= expiry_in;
      never_q <= never_in;
    end

    // An entry sent back to pending from retiring starts its kicks again
    always_ff @(posedge clk) begin
      if (act_victim & hit_free) begin
        kicks_q <= op_kicks + 1'b1;
        way_q <= ~op_way;
      end else if (act_allocate & hit_free) begin
        kicks_q <= '0;
        way_q <= 1'b0;
      end else if (act_revive & hit_match & (entry_state[i] == RETIRING)) begin
        kicks_q <= '0;
      end
    end

    assign entry_key[i] = key_q;
    assign entry_addr[i] = addr_q;
    assign entry_expiry[i] = expiry_q;
    assign entry_never[i] = never_q;
    assign entry_kicks[i] = kicks_q;
    assign entry_way[i] = way_q;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        entry_state[i] <= FREE;
        entry_retry[i] <= 1'b0;
      end else begin
        if ((act_allocate | act_victim) & hit_free) begin
          entry_state[i] <= PENDING;
        end else if (act_revive & hit_match) begin
          if (entry_state[i] == RETIRING) begin
            entry_state[i] <= PENDING;
          end
        end else if (act_clear & hit_op) begin
          entry_state[i] <= FREE;
        end else if (act_tombstone & hit_op & ~entry_free[i]) begin
          entry_state[i] <= REMOVED;
        end else if (act_retire & hit_op) begin
          entry_state[i] <= RETIRING;
        end else if (act_park & hit_op) begin
          entry_state[i] <= PARKED;
        end else if (retire_free & (retire_entry == INDEX_BITS'(i))) begin
          entry_state[i] <= FREE;
        end

        if (act_park & hit_op) begin
          entry_retry[i] <= wake_parked;
        end else if (wake_parked & entry_parked[i]) begin
          entry_retry[i] <= 1'b1;
        end else if (~entry_parked[i]) begin
          entry_retry[i] <= 1'b0;
        end
      end
    end
  end

  // RETIRE TIMER
  // Retiring and removed entries stay in the stash for three cycles after their macro write,
  // so a lookup that read the macros just before the write still finds them. One timer is
  // enough because two maintenance writes are at least sixteen cycles apart.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      retire_wait <= '0;
      retire_entry <= '0;
    end else if (act_retire | act_tombstone) begin
      retire_wait <= 3'd6;
      retire_entry <= op_entry;
    end else if (retire_wait != 3'd0) begin
      retire_wait <= retire_wait - 3'd1;
    end
  end

  // STASH SWEEP REQUESTS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      check_pending <= 1'b0;
      check_index <= '0;
    end else if (stash_check) begin
      check_pending <= 1'b1;
      check_index <= stash_check_index;
    end else if (check_now) begin
      check_pending <= 1'b0;
    end
  end

  // OPERATION BINDING
  logic binding_clk;

  dse_clock_gate u_binding_gate (
    .clk(clk),
    .enable(start_frame | start_background | start_purge | (state == PREP_C)),
    .scan_en(scan_en),
    .gated_clk(binding_clk)
  );

  always_ff @(posedge binding_clk) begin
    if (state == PREP_C) begin
      op_binding.expiry <= time_base + {1'b0, ticks_q};
      op_binding.never_expires <= lease_infinite_q;
    end else if (start_frame) begin
      op_binding.valid <= 1'b1;
      op_binding.key <= request_q.key;
      op_binding.addr <= request_q.addr;
    end else begin
      op_binding.valid <= 1'b1;
      op_binding.key <= entry_key[load_index];
      op_binding.addr <= entry_addr[load_index];
      op_binding.expiry <= entry_expiry[load_index];
      op_binding.never_expires <= entry_never[load_index];
    end
  end

  always_ff @(posedge clk) begin
    learn_table_index0 <= hash_way0(op_binding.key);
    learn_table_index1 <= hash_way1(op_binding.key);
  end

  // READ RESULTS
  // Only the victim's slot is kept. A remove checks the matched slot's address one cycle
  // later from the lookup's address registers, which keeps the compare off the select.
  logic slot_clk;

  dse_clock_gate u_slot_gate (
    .clk(clk),
    .enable((state == READ_WAIT) & read_valid),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    match_q <= slot_match;
    for (int b = 0; b < 4; b++) begin
      current_q[b] <= slot_binding[b].valid
                    & (slot_binding[b].never_expires | ~is_expired(time_base, slot_binding[b].expiry));
    end
    slot_q <= slot_binding[victim_bank];
  end

  always_ff @(posedge clk) begin
    compare_q <= compare_match;
  end

  // LEASE TO EXPIRY
  always_ff @(posedge clk) begin
    if (state == PREP_A) begin
      lease_shift_q <= request_q.lease >> cfg.tick_shift;
      lease_round_q <= |(request_q.lease & ~(32'hFFFF_FFFF << cfg.tick_shift));
      lease_infinite_q <= &request_q.lease;
    end
    if (state == PREP_B) begin
      ticks_q <= (ticks_sum > {18'd0, cfg.lease_clamp}) ? cfg.lease_clamp : ticks_sum[14:0];
      stash_addr_hit_q <= (compare_addr == request_q.addr)
                        | (request_q.addr2_valid & (compare_addr == request_q.addr2));
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      op_kind <= KIND_FRAME;
      op_retry <= 1'b0;
      op_entry <= '0;
      op_kicks <= '0;
      op_way <= 1'b0;
      removed_stash <= 1'b0;
      op_result <= RESULT_NONE;
      write_zero <= 1'b0;
      kick_slot <= 1'b0;
      learn_table_req <= 1'b0;
      learn_table_active <= 1'b0;
      learn_table_write <= 1'b0;
      learn_table_enable <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_purge) begin
            state <= HASH;
            op_kind <= KIND_PURGE;
            op_entry <= check_index;
          end else if (start_frame) begin
            state <= PREP_A;
            op_kind <= KIND_FRAME;
            op_retry <= 1'b0;
          end else if (start_background) begin
            state <= HASH;
            op_kind <= KIND_INSERT;
            op_retry <= entry_parked[candidate_index];
            op_entry <= candidate_index;
            op_kicks <= entry_kicks[candidate_index];
            op_way <= entry_way[candidate_index];
          end
        end

        PREP_A: begin
          state <= PREP_B;
        end

        PREP_B: begin
          state <= PREP_C;
        end

        PREP_C: begin
          state <= PREP_D;
        end

        PREP_D: begin
          // A remove keeps its stash entry until the table copy is invalidated, then leaves it removed
          removed_stash <= (request_q.op == OP_REMOVE) & (compare_q != '0) & stash_addr_hit_q;
          op_entry <= compare_index;
          if (act_update) begin
            state <= IDLE;
          end else begin
            state <= READ;
            learn_table_req <= 1'b1;
            learn_table_active <= 1'b1;
            learn_table_write <= 1'b0;
            write_zero <= 1'b0;
          end
        end

        HASH: begin
          state <= READ;
          learn_table_req <= 1'b1;
          learn_table_active <= 1'b1;
          learn_table_write <= 1'b0;
          write_zero <= 1'b0;
        end

        READ: begin
          if (learn_table_grant) begin
            state <= READ_WAIT;
            learn_table_req <= 1'b0;
          end
        end

        READ_WAIT: begin
          if (read_valid) begin
            state <= MATCH;
          end
        end

        MATCH: begin
          state <= EVAL;
        end

        EVAL: begin
          learn_table_write <= 1'b1;
          if (op_frame & (request_q.op == OP_LEARN)) begin
            write_zero <= 1'b0;
            if (renew_match != '0) begin
              state <= IDLE;
              learn_table_active <= 1'b0;
            end else if (match_q != 4'b0000) begin
              state <= WRITE;
              learn_table_req <= 1'b1;
              learn_table_enable <= 8'b11 << (2 * match_bank);
              op_result <= RESULT_RENEWAL;
            end else if (current_q != 4'b1111) begin
              state <= WRITE;
              learn_table_req <= 1'b1;
              learn_table_enable <= 8'b11 << (2 * free_bank);
              op_result <= RESULT_LEARN;
            end else begin
              state <= IDLE;
              learn_table_active <= 1'b0;
            end
          end else if (op_frame | (op_kind == KIND_PURGE)) begin
            write_zero <= 1'b1;
            if ((match_q != 4'b0000) & (~op_frame | removed_stash | slot_addr_hit)) begin
              state <= WRITE;
              learn_table_req <= 1'b1;
              learn_table_enable <= 8'b01 << (2 * match_bank);
              op_result <= RESULT_REMOVAL;
            end else begin
              state <= IDLE;
              learn_table_active <= 1'b0;
            end
          end else begin
            write_zero <= 1'b0;
            if (match_q != 4'b0000) begin
              state <= WRITE;
              learn_table_req <= 1'b1;
              learn_table_enable <= 8'b11 << (2 * match_bank);
            end else if (current_q != 4'b1111) begin
              state <= WRITE;
              learn_table_req <= 1'b1;
              learn_table_enable <= 8'b11 << (2 * free_bank);
            end else if (act_park) begin
              state <= IDLE;
              learn_table_active <= 1'b0;
            end else begin
              state <= VICTIM_CMP;
              learn_table_enable <= 8'b11 << (2 * victim_bank);
            end
          end
        end

        VICTIM_CMP: begin
          state <= VICTIM_PUT;
        end

        VICTIM_PUT: begin
          if (kick_wait) begin
            state <= IDLE;
            learn_table_active <= 1'b0;
          end else begin
            state <= WRITE;
            learn_table_req <= 1'b1;
            kick_slot <= ~kick_slot;
          end
        end

        WRITE: begin
          if (learn_table_grant) begin
            if (op_kind == KIND_INSERT) begin
              state <= IDLE;
            end else begin
              state <= WRITE_WAIT;
            end
            learn_table_req <= 1'b0;
            learn_table_active <= 1'b0;
          end
        end

        WRITE_WAIT: begin
          if (write_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign learn_table_data = write_zero ? '0 : op_binding;

  // FRAME HANDSHAKE AND RESPONSES
  logic fast_response;

  assign fast_response = request_accept & ~cfg.learn;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_held <= 1'b0;
      request_blocked <= 1'b0;
      learn_req_ready <= 1'b0;
      learn_rsp_valid <= 1'b0;
      learn_rsp_refused <= 1'b0;
      events <= '0;
    end else begin
      if (request_accept & cfg.learn) begin
        request_held <= 1'b1;
      end else if (respond) begin
        request_held <= 1'b0;
      end

      if (set_blocked) begin
        request_blocked <= ~stash_change;
      end else if (stash_change | respond) begin
        request_blocked <= 1'b0;
      end

      learn_req_ready <= ~request_accept & ~(request_held & ~respond);
      learn_rsp_valid <= respond | fast_response;
      learn_rsp_refused <= respond_refused;

      events <= '0;
      events.learn <= respond & (respond_result == RESULT_LEARN);
      events.renewal <= respond & (respond_result == RESULT_RENEWAL);
      events.removal <= respond & (respond_result == RESULT_REMOVAL);
      events.refusal <= respond_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stash_evicted <= 1'b0;
      stash_used <= '0;
      parked <= '0;
    end else begin
      stash_evicted <= (act_clear | act_tombstone) & (op_kind == KIND_PURGE);
      stash_used <= 5'(DEPTH) - free_count;
      parked <= parked_count;
    end
  end

endmodule
