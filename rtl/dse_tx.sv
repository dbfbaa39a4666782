// Egress register slice that drives the m_axis port from flops.
module dse_tx
  import dse_pkg::*;
(
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [255:0]  in_data,
  input  logic [31:0]   in_keep,
  input  logic          in_last,
  input  logic [30:0]   in_user,

  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [255:0]  m_axis_tdata,
  output logic [31:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic [30:0]   m_axis_tuser,

  output frame_events_t events
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [30:0]  skid_user;

  logic accept;
  logic main_free;
  logic skid_load;
  logic skid_valid_next;
  logic skid_clk;

  assign accept = in_valid & in_ready;
  assign main_free = ~m_axis_tvalid | m_axis_tready;
  assign skid_load = accept & ~main_free;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        m_axis_tvalid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (main_free & (skid_valid | accept)) begin
      m_axis_tdata <= skid_valid ? skid_data : in_data;
      m_axis_tkeep <= skid_valid ? skid_keep : in_keep;
      m_axis_tuser <= skid_valid ? skid_user : in_user;
    end
  end

  // The last flag is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (core_rst) begin
      m_axis_tlast <= 1'b0;
    end else if (main_free & (skid_valid | accept)) begin
      m_axis_tlast <= skid_valid ? skid_last : in_last;
    end
  end

  // SKID REGISTER
  dse_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_keep <= in_keep;
    skid_last <= in_last;
    skid_user <= in_user;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      events <= '0;
    end else begin
      events <= '0;
      events.frames_out <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

endmodule
