// Binding table: four slot banks, the maintenance arbiter and the post-reset clear.
module dse_table (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        scan_en,

  // lookup
  input  logic                        lookup_valid,
  input  dse_pkg::key_t               lookup_key,
  input  dse_pkg::bucket_t            lookup_index0,
  input  dse_pkg::bucket_t            lookup_index1,
  output logic                        lookup_hold,
  output logic [3:0]                  slot_match,
  output dse_pkg::binding_t [3:0]     slot_binding,
  output dse_pkg::key_t               compare_key,

  // learner requests
  input  logic                        learn_table_req,
  input  logic                        learn_table_active,
  input  logic                        learn_table_write,
  input  logic [7:0]                  learn_table_enable,
  input  dse_pkg::bucket_t            learn_table_index0,
  input  dse_pkg::bucket_t            learn_table_index1,
  input  dse_pkg::binding_t           learn_table_data,
  output logic                        learn_table_grant,

  // aging requests
  input  logic                        age_table_req,
  input  logic                        age_table_active,
  input  logic                        age_table_write,
  input  logic [3:0]                  age_table_enable,
  input  dse_pkg::bucket_t            age_table_index,
  output logic                        age_table_grant,

  // maintenance results
  output logic                        read_valid,
  output logic                        write_done,

  output logic                        clearing
);

  import dse_pkg::*;

  // SLOT PHASE
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // POST-RESET CLEAR
  bucket_t clear_index;
  logic clear_write;
  logic clear_last;

  assign clear_write = clearing & ~core_rst;
  assign clear_last = clear_index == 8'hFF;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clearing <= ~clear_last;
      clear_index <= clear_index + 8'd1;
    end
  end

  // ARBITER
  // An operation owns the table from its first grant until its requester drops active,
  // so aging and learning never interleave on one bucket.
  logic owner_learn;
  logic owner_age;
  logic prefer_learn;
  logic window;
  logic learn_allowed;
  logic age_allowed;
  logic grant;

  assign window = (phase == 3'd0) & ~clearing & ~core_rst;
  assign learn_allowed = owner_learn | (~owner_age & (prefer_learn | ~age_table_req));
  assign age_allowed = owner_age | (~owner_learn & (~prefer_learn | ~learn_table_req));
  assign learn_table_grant = window & learn_table_req & learn_allowed;
  assign age_table_grant = window & age_table_req & age_allowed & ~learn_table_grant;
  assign grant = learn_table_grant | age_table_grant;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      owner_learn <= 1'b0;
      owner_age <= 1'b0;
      prefer_learn <= 1'b1;
    end else begin
      if (learn_table_grant) begin
        owner_learn <= 1'b1;
      end else if (~learn_table_active) begin
        owner_learn <= 1'b0;
      end
      if (age_table_grant) begin
        owner_age <= 1'b1;
      end else if (~age_table_active) begin
        owner_age <= 1'b0;
      end
      if (learn_table_grant & ~owner_learn) begin
        prefer_learn <= 1'b0;
      end else if (age_table_grant & ~owner_age) begin
        prefer_learn <= 1'b1;
      end
    end
  end

  // The lookup accepted in the cycle after a grant would meet the maintenance access at the macros.
  assign lookup_hold = core_rst | (clearing & ~clear_last) | grant;

  // OPERATION REGISTER
  logic op_clk;
  logic op_read;
  logic [7:0] op_enable;
  bucket_t op_index0;
  bucket_t op_index1;
  binding_t op_data;

  dse_clock_gate u_op_gate (
    .clk(clk),
    .enable(grant | core_rst),
    .scan_en(scan_en),
    .gated_clk(op_clk)
  );

  // Reset leaves zero write data, which the clear then writes everywhere
  always_ff @(posedge op_clk) begin
    if (core_rst) begin
      op_read <= 1'b0;
      op_enable <= '0;
      op_index0 <= '0;
      op_index1 <= '0;
      op_data <= '0;
    end else if (learn_table_grant) begin
      op_read <= ~learn_table_write;
      op_enable <= learn_table_enable;
      op_index0 <= learn_table_index0;
      op_index1 <= learn_table_index1;
      op_data <= learn_table_data;
    end else begin
      op_read <= ~age_table_write;
      op_enable <= {1'b0, age_table_enable[3], 1'b0, age_table_enable[2],
                    1'b0, age_table_enable[1], 1'b0, age_table_enable[0]};
      op_index0 <= age_table_index;
      op_index1 <= age_table_index;
      op_data <= '0;
    end
  end

  // SLOT PIPELINE
  // Grant edge G, ways load at G+2, macros at G+3, read data registered at G+4
  logic [5:1] slot_stage;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_stage <= '0;
    end else begin
      slot_stage <= {slot_stage[4:1], grant};
    end
  end

  assign read_valid = slot_stage[5] & op_read;
  assign write_done = slot_stage[3] & ~op_read;

  // WAYS
  logic [127:0] write_wide;
  logic [31:0] write_narrow;
  key_t way_compare_key [2];

  assign write_wide = wide_word(op_data);
  assign write_narrow = narrow_word(op_data);

  dse_table_way u_way0 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_index(lookup_index0),
    .maint_load(slot_stage[2]),
    .maint_read(op_read),
    .maint_enable(op_enable[3:0]),
    .maint_index(op_index0),
    .maint_key(op_data.key),
    .write_wide(write_wide),
    .write_narrow(write_narrow),
    .clear(clear_write),
    .clear_index(clear_index),
    .slot_match(slot_match[1:0]),
    .slot_binding(slot_binding[1:0]),
    .compare_key(way_compare_key[0])
  );

  dse_table_way u_way1 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_index(lookup_index1),
    .maint_load(slot_stage[2]),
    .maint_read(op_read),
    .maint_enable(op_enable[7:4]),
    .maint_index(op_index1),
    .maint_key(op_data.key),
    .write_wide(write_wide),
    .write_narrow(write_narrow),
    .clear(clear_write),
    .clear_index(clear_index),
    .slot_match(slot_match[3:2]),
    .slot_binding(slot_binding[3:2]),
    .compare_key(way_compare_key[1])
  );

  // Way 0 copy feeds the stash compare
  assign compare_key = way_compare_key[0];

endmodule
