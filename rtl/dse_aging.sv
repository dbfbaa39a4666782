// Time base and aging sweep of the binding table and the stash.
module dse_aging (
  input  logic                        clk,
  input  logic                        core_rst,
  // Only the aging fields are read here
  // verilator lint_off UNUSEDSIGNAL
  input  dse_pkg::config_t            cfg,
  // verilator lint_on UNUSEDSIGNAL
  output dse_pkg::expiry_t            time_base,

  // table
  output logic                        age_table_req,
  output logic                        age_table_active,
  output logic                        age_table_write,
  output logic [3:0]                  age_table_enable,
  output dse_pkg::bucket_t            age_table_index,
  input  logic                        age_table_grant,
  input  logic                        read_valid,
  input  dse_pkg::binding_t [3:0]     slot_binding,

  // stash sweep, done by the learner
  output logic                        stash_check,
  output logic [dse_pkg::STASH_INDEX_BITS-1:0] stash_check_index,
  input  logic                        stash_evicted,
  output logic                        table_evicted,

  output dse_pkg::table_events_t      events
);

  import dse_pkg::*;

  function automatic logic is_expired(expiry_t now, logic valid, expiry_t expiry, logic never_expires);
    expiry_t age;
    age = now - expiry;
    return valid & ~never_expires & (age < 16'h8000);
  endfunction

  // PRESCALER AND TIME BASE
  // The 36-bit count runs as three 12-bit digits, each stepping when the digits below it
  // are full, so no carry or compare spans more than one digit.
  logic [2:0][11:0] digit;
  logic [2:0][11:0] limit;
  logic [1:0] digit_full;
  logic [2:0] digit_equal;
  logic [2:0] digit_above;
  logic at_limit;
  logic above_q;
  logic tick;

  assign limit = cfg.prescale;

  assign digit_full[0] = &digit[0];
  assign digit_full[1] = &digit[1];

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      digit_equal[d] = digit[d] == limit[d];
      digit_above[d] = digit[d] > limit[d];
    end
  end

  assign at_limit = &digit_equal;
  assign tick = at_limit | above_q;

  // A count left above a newly written PRESCALE restarts one cycle late
  always_ff @(posedge clk) begin
    if (core_rst) begin
      above_q <= 1'b0;
    end else begin
      above_q <= ~tick & (digit_above[2]
                          | (digit_equal[2] & digit_above[1])
                          | (digit_equal[2] & digit_equal[1] & digit_above[0]));
    end
  end

  // Time base in two bytes for the same reason
  always_ff @(posedge clk) begin
    if (core_rst) begin
      time_base <= '0;
    end else if (tick) begin
      time_base[7:0] <= time_base[7:0] + 8'd1;
      if (&time_base[7:0]) begin
        time_base[15:8] <= time_base[15:8] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      digit <= '0;
    end else if (tick) begin
      digit <= '0;
    end else begin
      digit[0] <= digit[0] + 12'd1;
      if (digit_full[0]) begin
        digit[1] <= digit[1] + 12'd1;
      end
      if (digit_full[0] & digit_full[1]) begin
        digit[2] <= digit[2] + 12'd1;
      end
    end
  end

  // SWEEP TIMER
  logic [15:0] sweep_count;
  logic [15:0] sweep_reload;
  logic sweep_end;
  logic step_due;
  logic step_start;

  assign sweep_end = sweep_count == 16'd0;

  // Down count in two bytes, the upper one borrowing when the lower one is zero

  always_ff @(posedge clk) begin
    sweep_reload <= (cfg.sweep_rate < 16'd64) ? 16'd63 : cfg.sweep_rate - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sweep_count <= 16'd63;
      step_due <= 1'b0;
    end else begin
      if (cfg.aging) begin
        if (sweep_end) begin
          sweep_count <= sweep_reload;
        end else begin
          sweep_count[7:0] <= sweep_count[7:0] - 8'd1;
          if (sweep_count[7:0] == 8'd0) begin
            sweep_count[15:8] <= sweep_count[15:8] - 8'd1;
          end
        end
      end
      if (cfg.aging & sweep_end) begin
        step_due <= 1'b1;
      end else if (step_start) begin
        step_due <= 1'b0;
      end
    end
  end

  // SWEEP STEP
  typedef enum logic [1:0] {
    IDLE,
    READ,
    READ_WAIT,
    WRITE
  } step_state_t;

  step_state_t state;
  logic [3:0] expired_q;
  logic [2:0] expired_count;

  assign step_start = (state == IDLE) & step_due;

  always_comb begin
    expired_count = '0;
    for (int b = 0; b < 4; b++) begin
      expired_count = expired_count + {2'b00, expired_q[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      age_table_req <= 1'b0;
      age_table_active <= 1'b0;
      age_table_write <= 1'b0;
      age_table_index <= '0;
      stash_check_index <= '0;
      expired_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (step_due) begin
            state <= READ;
            age_table_req <= 1'b1;
            age_table_active <= 1'b1;
            age_table_write <= 1'b0;
          end
        end

        READ: begin
          if (age_table_grant) begin
            state <= READ_WAIT;
            age_table_req <= 1'b0;
          end
        end

        READ_WAIT: begin
          if (read_valid) begin
            for (int b = 0; b < 4; b++) begin
              expired_q[b] <= is_expired(time_base, slot_binding[b].valid,
                                        slot_binding[b].expiry, slot_binding[b].never_expires);
            end
            state <= WRITE;
          end
        end

        default: begin
          if (expired_q == 4'b0000) begin
            state <= IDLE;
            age_table_active <= 1'b0;
            age_table_index <= age_table_index + 8'd1;
          end else if (age_table_grant) begin
            state <= IDLE;
            age_table_req <= 1'b0;
            age_table_active <= 1'b0;
            age_table_index <= age_table_index + 8'd1;
            expired_q <= '0;
          end else begin
            age_table_req <= 1'b1;
            age_table_write <= 1'b1;
          end
        end
      endcase

      if (step_start) begin
        if (stash_check_index == STASH_INDEX_BITS'(STASH_DEPTH - 1)) begin
          stash_check_index <= '0;
        end else begin
          stash_check_index <= stash_check_index + 1'b1;
        end
      end
    end
  end

  assign age_table_enable = expired_q;
  assign stash_check = step_start;

  // EVICTION COUNT
  // One write can evict up to four bindings, and the counter takes one pulse a cycle.
  logic [3:0] evict_pending;
  logic evict_pulse;
  logic evict_write;

  assign evict_write = (state == WRITE) & age_table_grant;
  assign evict_pulse = evict_pending != 4'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      evict_pending <= '0;
      table_evicted <= 1'b0;
    end else begin
      evict_pending <= evict_pending
                     + (evict_write ? {1'b0, expired_count} : 4'd0)
                     + {3'b000, stash_evicted}
                     - {3'b000, evict_pulse};
      table_evicted <= evict_write;
    end
  end

  always_comb begin
    events = '0;
    events.eviction = evict_pulse;
  end

endmodule
