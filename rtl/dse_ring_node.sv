// Register ring node that forwards ring words and carries this engine's accesses to the core.
module dse_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        core_busy,       // clk domain

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,       // write data, then response data
  input  logic        ack,             // clk domain
  input  logic [1:0]  ack_status,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    REQUEST,
    RESPOND,
    SEND
  } node_state_t;

  node_state_t state;
  node_state_t state_next;

  // CROSSINGS FROM THE CORE
  logic busy_sync;
  logic ack_sync;

  dse_sync #(.WIDTH(2)) u_sync (
    .clk(ring_clk),
    .d({core_busy, ack}),
    .q({busy_sync, ack_sync})
  );

  // INPUT STAGE
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_second;                // word is the data word of a frame
  logic        aligned;                  // frame boundary known

  // A reset can end in the middle of a frame. Until an idle slot shows the
  // next frame boundary, words pass unchanged and none is taken, so a data
  // word is never read as a command.
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    if (ring_rst) begin
      in_valid <= 1'b0;
      in_second <= 1'b0;
      aligned <= ~ring_in_valid;
    end else begin
      in_valid <= ring_in_valid;
      in_second <= in_valid & ~in_second;
      aligned <= aligned | ~ring_in_valid;
    end
  end

  // HEADER DECODE
  logic       in_header;
  logic       in_command;
  logic       hop_zero;
  logic       mine;
  logic       take;
  logic       refuse;
  logic [4:0] hop_forward;

  assign in_header = in_valid & ~in_second & aligned;
  assign in_command = in_header & in_data[31];
  assign hop_zero = in_data[27:23] == 5'd0;
  assign mine = in_command & hop_zero;
  assign take = mine & ~busy_sync & ~ack_sync & (state == IDLE);
  assign refuse = mine & ~take;
  assign hop_forward = in_command & ~hop_zero ? in_data[27:23] - 5'd1 : in_data[27:23];

  // IN-PLACE ANSWER
  logic inplace_data;                    // next slot carries the refused command's data
  logic inplace_write;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      inplace_data <= 1'b0;
    end else begin
      inplace_data <= refuse;
    end
    inplace_write <= in_data[30];
  end

  // RESPONSE SLOT
  // Looking at ring_in_valid tells that the slot after this one is empty too,
  // so the data word can follow the header without meeting a forwarded word.
  logic emit;

  assign emit = (state == RESPOND) & ~in_valid & ~ring_in_valid & ~inplace_data;

  // ACCESS SEQUENCE
  logic [1:0] resp_status;

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (take) begin
          state_next = TAKE;
        end
      end
      TAKE: begin
        state_next = busy_sync ? RESPOND : REQUEST;
      end
      REQUEST: begin
        if (ack_sync || busy_sync) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (emit) begin
          state_next = SEND;
        end
      end
      SEND: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      state <= state_next;
      req <= state_next == REQUEST;
    end
  end

  // A completed access reports the core's status even if the core went busy
  // since. Otherwise a busy core aborts the access with ERROR.
  always_ff @(posedge ring_clk) begin
    if (state == TAKE || state == REQUEST) begin
      resp_status <= state == REQUEST && ack_sync ? ack_status : STATUS_ERROR;
    end
  end

  // HELD REQUEST BUS
  logic header_clock;
  logic data_clock;
  logic data_load;

  assign data_load = (state == TAKE) | ((state == REQUEST) & ack_sync);

  dse_clock_gate u_header_gate (
    .clk(ring_clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(header_clock)
  );

  dse_clock_gate u_data_gate (
    .clk(ring_clk),
    .enable(data_load),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge header_clock) begin
    req_write <= in_data[30];
    req_addr <= in_data[11:0];
  end

  // Read commands load zero, so an aborted read answers with data 0.
  always_ff @(posedge data_clock) begin
    req_wdata <= state == TAKE ? in_data & {32{req_write}} : ack_rdata;
  end

  // OUTPUT STAGE
  logic        out_valid_next;
  logic [31:0] out_data_next;

  always_comb begin
    out_valid_next = in_valid;
    out_data_next = {in_data[31:28], hop_forward, in_data[22:0]};
    if (state == SEND) begin
      out_valid_next = 1'b1;
      out_data_next = req_wdata;
    end else if (emit) begin
      out_valid_next = 1'b1;
      out_data_next = {1'b0, req_write, resp_status, 16'd0, req_addr};
    end else if (refuse) begin
      out_valid_next = 1'b1;
      out_data_next = {1'b0, in_data[30], busy_sync ? STATUS_ERROR : STATUS_BUSY, 16'd0, in_data[11:0]};
    end else if (inplace_data) begin
      out_valid_next = 1'b1;
      out_data_next = in_data & {32{inplace_write}};
    end else if (take || state == TAKE) begin
      out_valid_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_valid_next;
    end
    ring_out_data <= out_data_next;
  end

endmodule
