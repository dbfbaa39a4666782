// Source-guard lookup pipeline, six cycles from acceptance to response.
module dse_lookup (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        scan_en,

  // source-guard port
  input  logic                        sg_req_valid,
  output logic                        sg_req_ready,
  input  dse_pkg::key_t               sg_req_key,
  output logic                        sg_rsp_valid,
  output logic                        sg_rsp_hit,
  output dse_pkg::addr_t              sg_rsp_addr,

  // to the table, stage 1
  output logic                        lookup_valid,
  output dse_pkg::key_t               lookup_key,
  output dse_pkg::bucket_t            lookup_index0,
  output dse_pkg::bucket_t            lookup_index1,
  input  logic                        lookup_hold,

  // stage 4 compares
  input  logic [3:0]                  slot_match,
  input  dse_pkg::binding_t [3:0]     slot_binding,
  input  logic                        stash_hit,
  input  logic                        stash_removed,
  input  dse_pkg::addr_t              stash_addr,

  // maintenance read data, held for the learner
  input  logic                        maint_read,
  output dse_pkg::addr_t [3:0]        read_addr,

  output dse_pkg::table_events_t      events
);

  import dse_pkg::*;

  // VALID CHAIN
  // Runs through reset, so requests accepted before the reset took hold still get their response.
  logic [5:1] stage_valid;

  always_ff @(posedge clk) begin
    stage_valid <= {stage_valid[4:1], sg_req_valid & sg_req_ready};
  end

  always_ff @(posedge clk) begin
    sg_req_ready <= ~lookup_hold;
  end

  // CAPTURE AND HASH, STAGE 1
  key_t key_q;

  always_ff @(posedge clk) begin
    key_q <= sg_req_key;
  end

  assign lookup_valid = stage_valid[1];
  assign lookup_key = key_q;
  assign lookup_index0 = hash_way0(key_q);
  assign lookup_index1 = hash_way1(key_q);

  // HIT VECTOR, STAGE 4
  // Slot and stash addresses are registered with the hits, since the next lookup
  // overwrites the channel data registers one cycle later. The slot addresses of a
  // maintenance read are held the same way for the learner.
  logic address_clk;
  logic [5:0] hit_q;            // removed, stash, then slots 3 to 0
  addr_t [3:0] slot_addr_q;
  addr_t stash_addr_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hit_q <= '0;
    end else begin
      hit_q <= {stash_removed, stash_hit, slot_match} & {6{stage_valid[4]}};
    end
  end

  dse_clock_gate u_address_gate (
    .clk(clk),
    .enable(stage_valid[4] | maint_read),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int s = 0; s < 4; s++) begin
      slot_addr_q[s] <= slot_binding[s].addr;
    end
    stash_addr_q <= stash_addr;
  end

  assign read_addr = slot_addr_q;

  // SELECT, STAGE 5
  // A removed stash entry hides the table copy. The merge is done here rather than in
  // stage 4, which already carries the stash compare.
  logic [3:0] table_hit;
  addr_t table_addr;

  assign table_hit = hit_q[3:0] & ~{4{hit_q[5]}};

  always_comb begin
    table_addr = '0;
    for (int s = 0; s < 4; s++) begin
      table_addr = table_addr | (slot_addr_q[s] & {ADDR_BITS{table_hit[s]}});
    end
  end

  always_ff @(posedge clk) begin
    sg_rsp_valid <= stage_valid[5];
    if (core_rst) begin
      sg_rsp_hit <= 1'b0;
      sg_rsp_addr <= '0;
    end else begin
      sg_rsp_hit <= hit_q[4] | (|table_hit);
      sg_rsp_addr <= hit_q[4] ? stash_addr_q : table_addr;
    end
  end

  // EVENTS
  always_comb begin
    events = '0;
    events.lookup = stage_valid[1];
    events.hit = sg_rsp_valid & sg_rsp_hit;
  end

endmodule
