`timescale 1ns/1ps

module dse_scan_tb;

  localparam int CHAINS = 9;
  localparam int DEPTH = 8192;
  localparam int REPORT_LIMIT = 5;

  // PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [30:0] m_axis_tuser;
  wire sg_req_ready;
  wire sg_rsp_valid;
  wire sg_rsp_hit;
  wire [63:0] sg_rsp_addr;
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
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(256'd0),
    .s_axis_tkeep(32'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(31'd0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .sg_req_valid(1'b0),
    .sg_req_ready(sg_req_ready),
    .sg_req_key(78'd0),
    .sg_rsp_valid(sg_rsp_valid),
    .sg_rsp_hit(sg_rsp_hit),
    .sg_rsp_addr(sg_rsp_addr),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // TESTER CLOCKS
  // Both run at 100 MHz and in phase, as the tester drives them in shift.
  always #5 begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // CHAIN TABLE
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int cycles;
  int extra;

  task automatic read_table();
    string path;
    int file;
    int index;
    int count;
    int flip;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no +chains table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open %s", path);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d\n", index, count, flip) != 3 || index != i) begin
        $display("scan_shift: FAIL chain table %s is short at chain %0d", path, i);
        $finish;
      end
      length[i] = count;
      invert[i] = flip[0];
      if (count > longest) begin
        longest = count;
      end
    end
    $fclose(file);
  endtask

  // SHIFT
  logic [15:0] lfsr [CHAINS];
  logic [DEPTH-1:0] sent [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  logic expected;
  bit value;

  initial begin
    read_table();
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 64;
    end
    cycles = 2 * longest + extra;
    if (cycles > DEPTH) begin
      $display("scan_shift: FAIL %0d shift cycles exceed the bench depth of %0d", cycles, DEPTH);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 16'hACE1 ^ (16'h1F35 * (i + 1));
      checked[i] = 0;
      wrong[i] = 0;
      unknown[i] = 0;
    end
    $display("scan_shift: %0d shift cycles at 100 MHz, longest chain %0d", cycles, longest);

    // Sample before driving: the bit read before edge n left scan_in[i] before edge n - length
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= length[i]) begin
          expected = sent[i][n - length[i]] ^ invert[i];
          checked[i]++;
          if ($isunknown(scan_out[i])) begin
            unknown[i]++;
            if (unknown[i] + wrong[i] <= REPORT_LIMIT) begin
              $display("scan_shift: FAIL chain %0d, cycle %0d: scan_out unknown", i, n);
            end
          end else if (scan_out[i] !== expected) begin
            wrong[i]++;
            if (unknown[i] + wrong[i] <= REPORT_LIMIT) begin
              $display("scan_shift: FAIL chain %0d, cycle %0d: scan_out %b, expected %b", i, n, scan_out[i], expected);
            end
          end
        end
        value = lfsr[i][0];
        lfsr[i] = {lfsr[i][0] ^ lfsr[i][2] ^ lfsr[i][3] ^ lfsr[i][5], lfsr[i][15:1]};
        sent[i][n] = value;
        scan_in[i] = value;
      end
    end

    // VERDICT
    begin
      int failing;
      string sense;
      failing = 0;
      for (int i = 0; i < CHAINS; i++) begin
        sense = invert[i] ? "inverted" : "as sent";
        $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d wrong, %0d unknown, %s",
                 i, length[i], checked[i], wrong[i], unknown[i], sense);
        if (wrong[i] != 0 || unknown[i] != 0 || checked[i] < length[i]) begin
          failing++;
        end
      end
      if (failing == 0) begin
        $display("scan_shift: PASS, %0d chains shift their pattern through", CHAINS);
      end else begin
        $display("scan_shift: FAIL, %0d of %0d chains", failing, CHAINS);
      end
    end
    $finish;
  end

endmodule
