// One way of the binding table: two slot banks with their channel registers and compares.
module dse_table_way (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        scan_en,

  // lookup stage 1
  input  logic                        lookup_valid,
  input  dse_pkg::key_t               lookup_key,
  input  dse_pkg::bucket_t            lookup_index,

  // maintenance slot
  input  logic                        maint_load,
  input  logic                        maint_read,
  input  logic [3:0]                  maint_enable,   // slot 0 wide, slot 0 narrow, slot 1 wide, slot 1 narrow
  input  dse_pkg::bucket_t            maint_index,
  input  dse_pkg::key_t               maint_key,
  input  logic [127:0]                write_wide,
  input  logic [31:0]                 write_narrow,

  // post-reset clear
  input  logic                        clear,
  input  dse_pkg::bucket_t            clear_index,

  // stage 4
  output logic [1:0]                  slot_match,
  output dse_pkg::binding_t [1:0]     slot_binding,
  output dse_pkg::key_t               compare_key
);

  import dse_pkg::*;

  // CHANNEL REGISTERS, STAGE 2
  // The key copies carry the same value in both ways. Their own clock gates keep synthesis
  // from merging them across ways, which would undo the fan-out split.
  bucket_t index_q;
  (* keep *) key_t key_stage2;
  logic key2_clk;
  logic [3:0] ce_q;
  logic write_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ce_q <= '0;
      write_q <= 1'b0;
    end else if (clear) begin
      ce_q <= 4'b1111;
      write_q <= 1'b1;
    end else if (maint_load) begin
      ce_q <= maint_read ? 4'b1111 : maint_enable;
      write_q <= ~maint_read;
    end else begin
      ce_q <= {4{lookup_valid}};
      write_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      index_q <= clear_index;
    end else if (maint_load) begin
      index_q <= maint_index;
    end else begin
      index_q <= lookup_index;
    end
  end

  dse_clock_gate u_key2_gate (
    .clk(clk),
    .enable(lookup_valid | maint_load),
    .scan_en(scan_en),
    .gated_clk(key2_clk)
  );

  always_ff @(posedge key2_clk) begin
    key_stage2 <= maint_load ? maint_key : lookup_key;
  end

  // MACROS
  logic [127:0] wide_rdata [2];
  logic [31:0] narrow_rdata [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    dse_sram_256x128 u_wide (
      .clk(clk),
      .scan_en(scan_en),
      .ce(ce_q[2*s]),
      .we(write_q),
      .addr(index_q),
      .wdata(write_wide),
      .rdata(wide_rdata[s])
    );

    dse_sram_256x32 u_narrow (
      .clk(clk),
      .scan_en(scan_en),
      .ce(ce_q[2*s+1]),
      .we(write_q),
      .addr(index_q),
      .wdata(write_narrow),
      .rdata(narrow_rdata[s])
    );
  end

  // STAGE 3
  (* keep *) key_t key_stage3;
  logic key3_clk;
  logic read_issued;

  dse_clock_gate u_key3_gate (
    .clk(clk),
    .enable((|ce_q) & ~write_q),
    .scan_en(scan_en),
    .gated_clk(key3_clk)
  );

  always_ff @(posedge key3_clk) begin
    key_stage3 <= key_stage2;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (|ce_q) & ~write_q;
    end
  end

  // DATA REGISTERS
  logic wide_clk;
  logic narrow_clk;
  logic [127:0] wide_q [2];
  logic [31:0] narrow_q [2];
  (* keep *) key_t key_stage4;

  dse_clock_gate u_wide_gate (
    .clk(clk),
    .enable(read_issued),
    .scan_en(scan_en),
    .gated_clk(wide_clk)
  );

  dse_clock_gate u_narrow_gate (
    .clk(clk),
    .enable(read_issued),
    .scan_en(scan_en),
    .gated_clk(narrow_clk)
  );

  always_ff @(posedge wide_clk) begin
    wide_q[0] <= wide_rdata[0];
    wide_q[1] <= wide_rdata[1];
    key_stage4 <= key_stage3;
  end

  always_ff @(posedge narrow_clk) begin
    narrow_q[0] <= narrow_rdata[0];
    narrow_q[1] <= narrow_rdata[1];
  end

  // COMPARE, STAGE 4
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_binding[s] = binding_of(wide_q[s], narrow_q[s]);
      slot_match[s] = slot_binding[s].valid & (slot_binding[s].key == key_stage4);
    end
  end

  assign compare_key = key_stage4;

endmodule
