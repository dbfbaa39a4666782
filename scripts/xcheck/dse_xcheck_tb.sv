`timescale 1ns/1ps

module dse_xcheck_tb;

  // PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '1;
  logic s_axis_tlast = 1'b0;
  logic [30:0] s_axis_tuser = '0;

  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [30:0] m_axis_tuser;

  // A lookup is offered in every cycle, so the pipeline and the hit path run through both resets.
  logic sg_req_valid = 1'b1;
  wire sg_req_ready;
  logic [77:0] sg_req_key = 78'h123_4567_89AB_CDEF_0123;
  wire sg_rsp_valid;
  wire sg_rsp_hit;
  wire [63:0] sg_rsp_addr;

  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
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

  // CLOCKS
  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // BENCH STATE
  localparam int READY_CYCLES = 400;
  localparam int RING_CYCLES = 40;

  int core_reset_ns;
  int ring_reset_ns;
  bit checking = 1'b0;
  string phase = "power-on";
  int samples = 0;
  int unknowns = 0;
  int failures = 0;

  // UNKNOWN VALUES
  // Each signal is reported at its first unknown sample and counted after that.
  string names [$];
  int counts [$];

  task automatic flag(input string name);
    int found;
    found = -1;
    unknowns++;
    foreach (names[i]) begin
      if (names[i] == name) begin
        found = i;
      end
    end
    if (found < 0) begin
      names.push_back(name);
      counts.push_back(1);
      $display("xcheck: FAIL %s unknown at %0.3f ns (%s)", name, $realtime, phase);
    end else begin
      counts[found]++;
    end
  endtask

  task automatic check_bit(input string name, input logic value);
    if ($isunknown(value)) begin
      flag(name);
    end
  endtask

  task automatic check_word(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      flag(name);
    end
  endtask

  // Every one-bit output in every clk cycle, and the payload of each valid beat, word or response
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check_bit("s_axis_tready", s_axis_tready);
      check_bit("m_axis_tvalid", m_axis_tvalid);
      check_bit("m_axis_tlast", m_axis_tlast);
      check_bit("sg_req_ready", sg_req_ready);
      check_bit("sg_rsp_valid", sg_rsp_valid);
      check_bit("sg_rsp_hit", sg_rsp_hit);
      check_bit("ring_out_valid", ring_out_valid);
      for (int i = 0; i < 9; i++) begin
        check_bit($sformatf("scan_out[%0d]", i), scan_out[i]);
      end
      if (m_axis_tvalid === 1'b1) begin
        check_word("m_axis_tdata", m_axis_tdata);
        check_word("m_axis_tkeep", m_axis_tkeep);
        check_word("m_axis_tuser", m_axis_tuser);
      end
      if (sg_rsp_valid === 1'b1) begin
        check_word("sg_rsp_addr", sg_rsp_addr);
      end
      if (ring_out_valid === 1'b1) begin
        check_word("ring_out_data", ring_out_data);
      end
    end
  end

  // RESET PULSES
  task automatic pulse_core();
    rst_n = 1'b0;
    #(core_reset_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring();
    ring_rst_n = 1'b0;
    #(ring_reset_ns * 1ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic expect_ready();
    int waited;
    waited = 0;
    while (!(sg_req_ready === 1'b1 && s_axis_tready === 1'b1) && waited < READY_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited == READY_CYCLES) begin
      $display("xcheck: FAIL the core is not ready %0d cycles after the %s reset", READY_CYCLES, phase);
      failures++;
    end else begin
      $display("xcheck: %s, ready %0d cycles after the release", phase, waited);
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("core_reset_ns=%d", core_reset_ns)) begin
      core_reset_ns = 20;
    end
    if (!$value$plusargs("ring_reset_ns=%d", ring_reset_ns)) begin
      ring_reset_ns = 20;
    end
    $display("xcheck: rst_n held %0d ns, ring_rst_n held %0d ns", core_reset_ns, ring_reset_ns);

    // Both resets from time zero; checking starts once both are released
    fork
      pulse_core();
      pulse_ring();
    join
    checking = 1'b1;
    expect_ready();
    repeat (RING_CYCLES) @(negedge ring_clk);

    phase = "core reset alone";
    @(negedge clk);
    #0.1;
    pulse_core();
    expect_ready();

    phase = "ring reset alone";
    #1.7;
    pulse_ring();
    repeat (RING_CYCLES) @(negedge ring_clk);
    expect_ready();

    foreach (names[i]) begin
      $display("xcheck: %s unknown in %0d of %0d cycles", names[i], counts[i], samples);
    end
    if (unknowns == 0 && failures == 0) begin
      $display("xcheck: PASS, %0d clk cycles checked after the first release", samples);
    end else begin
      $display("xcheck: FAIL, %0d unknown values in %0d cycles, %0d other failures", unknowns, samples, failures);
    end
    $finish;
  end

endmodule
