// Call assembly for one core port
module hdu_call_assembly
  import hdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic config_enable,
  input  logic config_gate_override,

  input  logic core_req_valid,
  output logic core_req_ready,
  input  logic [BEAT_BITS-1:0] core_req_data,

  output logic [HELPER_BITS-1:0] lookup_helper,
  input  logic [1:0] lookup_port,
  input  logic lookup_missing,

  input  logic [TIMEOUT_BITS-1:0] now,
  input  logic [TIMEOUT_BITS-1:0] deadline,
  input  logic timeout_enable,

  input  logic under_cap,
  input  logic issue,
  output logic [PORTS-1:0] request_next,
  output logic [PORTS-1:0] issuable_next,
  output logic expired,
  output logic [THREAD_BITS-1:0] call_thread,
  output logic [HELPER_BITS-1:0] call_helper,
  output logic [ARGS_BITS-1:0] call_args,
  output logic [TIMEOUT_BITS-1:0] call_deadline,
  output logic call_timeout_enable,

  output logic local_valid,
  output logic local_timeout,
  output logic [RESULT_BITS-1:0] local_retval,
  input  logic local_take
);

  typedef enum logic [1:0] {
    EMPTY,
    READY,
    EXPIRING,
    LOCAL
  } state_t;

  typedef enum logic [1:0] {
    CODE_EINVAL,
    CODE_ENOSYS,
    CODE_ETIMEDOUT
  } code_t;

  state_t state_q;
  state_t state_next;
  code_t code_q;
  code_t code_next;
  logic ready_q;
  logic [1:0] beat_q;
  logic accept;
  logic last_beat;
  logic beat0_enable;
  logic beat1_enable;
  logic beat0_clk;
  logic beat1_clk;
  logic beat2_clk;
  logic lookup_pending_q;
  logic [1:0] route_port_q;
  logic route_missing_q;
  logic [63:0] arg0_q;
  logic [HELPER_BITS-1:0] helper_q;
  logic [THREAD_BITS-1:0] thread_q;
  logic malformed_q;
  logic [BEAT_BITS-1:0] beat1_q;
  logic [BEAT_BITS-1:0] beat2_q;
  logic [TIMEOUT_BITS-1:0] deadline_q;
  logic timeout_enable_q;
  logic expiry_match;
  logic [PORTS-1:0] port_select;

  assign accept = core_req_valid & ready_q;
  assign beat0_enable = accept & (beat_q == 2'd0);
  assign beat1_enable = accept & (beat_q == 2'd1);
  assign last_beat = accept & (beat_q == 2'd2);

  // Count beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 2'd0;
    end else if (last_beat) begin
      beat_q <= 2'd0;
    end else if (accept) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  // Beat buffer
  // The write enables stay inside the gated registers, because gate_override
  // and scan_en open every gate.
  hdu_clock_gate u_beat0_gate (
    .clk(clk),
    .enable(beat0_enable | config_gate_override),
    .test_enable(scan_en),
    .clk_gated(beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    if (beat0_enable) begin
      arg0_q <= core_req_data[127:64];
      helper_q <= core_req_data[32 +: HELPER_BITS];
      thread_q <= core_req_data[THREAD_BITS-1:0];
      malformed_q <= (|core_req_data[31:THREAD_BITS]) | (|core_req_data[63:32+HELPER_BITS]);
    end
  end

  hdu_clock_gate u_beat1_gate (
    .clk(clk),
    .enable(beat1_enable | config_gate_override),
    .test_enable(scan_en),
    .clk_gated(beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    if (beat1_enable) begin
      beat1_q <= core_req_data;
    end
  end

  hdu_clock_gate u_beat2_gate (
    .clk(clk),
    .enable(last_beat | config_gate_override),
    .test_enable(scan_en),
    .clk_gated(beat2_clk)
  );

  always_ff @(posedge beat2_clk) begin
    if (last_beat) begin
      beat2_q <= core_req_data;
      deadline_q <= deadline;
      timeout_enable_q <= timeout_enable;
    end
  end

  // Look up the route in the cycle after beat 0
  // Table writes pass one more register than the lookup, so it still sees
  // the table as it stood when beat 0 was accepted.
  assign lookup_helper = helper_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending_q <= 1'b0;
    end else begin
      lookup_pending_q <= beat0_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_pending_q) begin
      route_port_q <= lookup_port;
      route_missing_q <= lookup_missing;
    end
  end

  // Call state
  assign expiry_match = (state_q == READY) & timeout_enable_q & (now == deadline_q);

  always_comb begin
    state_next = state_q;
    code_next = code_q;
    case (state_q)
      EMPTY: begin
        if (last_beat) begin
          if (malformed_q) begin
            state_next = LOCAL;
            code_next = CODE_EINVAL;
          end else if (route_missing_q) begin
            state_next = LOCAL;
            code_next = CODE_ENOSYS;
          end else begin
            state_next = READY;
          end
        end
      end
      READY: begin
        if (issue) begin
          state_next = EMPTY;
        end else if (expiry_match) begin
          state_next = EXPIRING;
        end
      end
      EXPIRING: begin
        if (issue) begin
          state_next = EMPTY;
        end else begin
          state_next = LOCAL;
          code_next = CODE_ETIMEDOUT;
        end
      end
      default: begin
        if (local_take) begin
          state_next = EMPTY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= EMPTY;
      code_q <= CODE_EINVAL;
      ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      code_q <= code_next;
      ready_q <= config_enable & (state_next == EMPTY);
    end
  end

  assign core_req_ready = ready_q;

  // Request and candidate bits
  // An expiring call leaves the request a cycle early but stays a candidate,
  // so the grant registered in its last cycle still finds it.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_select[port] = (route_port_q == 2'(port));
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      issuable_next[port] = port_select[port] & under_cap & ((state_next == READY) | (state_next == EXPIRING));
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      request_next[port] = port_select[port] & under_cap & (state_next == READY);
    end
  end

  assign expired = (state_q == EXPIRING) | expiry_match;

  // Call payload
  assign call_thread = thread_q;
  assign call_helper = helper_q;
  assign call_args = {beat2_q, beat1_q, arg0_q};
  assign call_deadline = deadline_q;
  assign call_timeout_enable = timeout_enable_q;

  // Local completion
  assign local_valid = (state_q == LOCAL);
  assign local_timeout = (code_q == CODE_ETIMEDOUT);

  always_comb begin
    case (code_q)
      CODE_EINVAL: local_retval = RETVAL_EINVAL;
      CODE_ENOSYS: local_retval = RETVAL_ENOSYS;
      default: local_retval = RETVAL_ETIMEDOUT;
    endcase
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) issue |-> ((state_q == READY) | (state_q == EXPIRING)));

endmodule
