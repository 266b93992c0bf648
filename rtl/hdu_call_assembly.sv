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
  input  logic under_cap_two,
  input  logic issue,
  output logic [PORTS-1:0] request_next,
  output logic [PORTS-1:0] follow_next,
  output logic [PORTS-1:0] issuable_next,
  output logic expired,
  output logic [THREAD_BITS-1:0] call_thread,
  output logic [HELPER_BITS-1:0] call_helper,
  output logic [ARGS_BITS-1:0] call_args,
  output logic [TIMEOUT_BITS-1:0] call_deadline,
  output logic call_timeout_enable,

  output logic local_valid,
  output logic local_timeout,
  output logic [THREAD_BITS-1:0] local_thread,
  output logic [RESULT_BITS-1:0] local_retval,
  input  logic local_take
);

  localparam int ENTRIES = 2;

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

  state_t [ENTRIES-1:0] state_q;
  state_t [ENTRIES-1:0] state_next;
  code_t [ENTRIES-1:0] code_q;
  code_t [ENTRIES-1:0] code_next;
  logic ready_q;
  logic [1:0] beat_q;
  logic fill_q;
  logic fill_next;
  logic older_q;
  logic older_next;
  logic accept;
  logic last_beat;
  logic beat0_enable;
  logic beat1_enable;
  logic lookup_pending_q;
  logic [ENTRIES-1:0][1:0] route_port_q;
  logic [ENTRIES-1:0] route_missing_q;
  logic [ENTRIES-1:0][63:0] arg0_q;
  logic [ENTRIES-1:0][HELPER_BITS-1:0] helper_q;
  logic [ENTRIES-1:0][THREAD_BITS-1:0] thread_q;
  logic [ENTRIES-1:0] malformed_q;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] beat1_q;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] beat2_q;
  logic [ENTRIES-1:0][TIMEOUT_BITS-1:0] deadline_q;
  logic [ENTRIES-1:0] timeout_enable_q;
  logic [ENTRIES-1:0] expiry_match;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] waiting_next;
  logic head;
  logic head_next;
  logic second_next;
  logic local_select;
  logic [ENTRIES-1:0][PORTS-1:0] port_select;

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

  // Choose the entry for the next call
  // The choice is held from beat 0 to beat 2, and ready_q is only high while
  // the chosen entry is empty.
  always_comb begin
    fill_next = fill_q;
    if (((beat_q == 2'd0) & ~accept) | last_beat) begin
      fill_next = (state_next[0] != EMPTY);
    end
  end

  // Beat buffers
  // The write enables stay inside the gated registers, because gate_override
  // and scan_en open every gate.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic load0;
    logic load1;
    logic load2;
    logic beat0_clk;
    logic beat1_clk;
    logic beat2_clk;
    logic [63:0] entry_arg0_q;
    logic [HELPER_BITS-1:0] entry_helper_q;
    logic [THREAD_BITS-1:0] entry_thread_q;
    logic entry_malformed_q;
    logic [BEAT_BITS-1:0] entry_beat1_q;
    logic [BEAT_BITS-1:0] entry_beat2_q;
    logic [TIMEOUT_BITS-1:0] entry_deadline_q;
    logic entry_timeout_enable_q;
    logic [1:0] entry_route_port_q;
    logic entry_route_missing_q;

    assign load0 = beat0_enable & (fill_q == 1'(entry));
    assign load1 = beat1_enable & (fill_q == 1'(entry));
    assign load2 = last_beat & (fill_q == 1'(entry));

    hdu_clock_gate u_beat0_gate (
      .clk(clk),
      .enable(load0 | config_gate_override),
      .test_enable(scan_en),
      .clk_gated(beat0_clk)
    );

    always_ff @(posedge beat0_clk) begin
      if (load0) begin
        entry_arg0_q <= core_req_data[127:64];
        entry_helper_q <= core_req_data[32 +: HELPER_BITS];
        entry_thread_q <= core_req_data[THREAD_BITS-1:0];
        entry_malformed_q <= (|core_req_data[31:THREAD_BITS]) | (|core_req_data[63:32+HELPER_BITS]);
      end
    end

    hdu_clock_gate u_beat1_gate (
      .clk(clk),
      .enable(load1 | config_gate_override),
      .test_enable(scan_en),
      .clk_gated(beat1_clk)
    );

    always_ff @(posedge beat1_clk) begin
      if (load1) begin
        entry_beat1_q <= core_req_data;
      end
    end

    hdu_clock_gate u_beat2_gate (
      .clk(clk),
      .enable(load2 | config_gate_override),
      .test_enable(scan_en),
      .clk_gated(beat2_clk)
    );

    always_ff @(posedge beat2_clk) begin
      if (load2) begin
        entry_beat2_q <= core_req_data;
        entry_deadline_q <= deadline;
        entry_timeout_enable_q <= timeout_enable;
      end
    end

    // Store the route looked up in the cycle after beat 0
    always_ff @(posedge clk) begin
      if (lookup_pending_q & (fill_q == 1'(entry))) begin
        entry_route_port_q <= lookup_port;
        entry_route_missing_q <= lookup_missing;
      end
    end

    assign arg0_q[entry] = entry_arg0_q;
    assign helper_q[entry] = entry_helper_q;
    assign thread_q[entry] = entry_thread_q;
    assign malformed_q[entry] = entry_malformed_q;
    assign beat1_q[entry] = entry_beat1_q;
    assign beat2_q[entry] = entry_beat2_q;
    assign deadline_q[entry] = entry_deadline_q;
    assign timeout_enable_q[entry] = entry_timeout_enable_q;
    assign route_port_q[entry] = entry_route_port_q;
    assign route_missing_q[entry] = entry_route_missing_q;
  end

  // Look up the route in the cycle after beat 0
  // Table writes pass one more register than the lookup, so it still sees
  // the table as it stood when beat 0 was accepted.
  assign lookup_helper = helper_q[fill_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending_q <= 1'b0;
    end else begin
      lookup_pending_q <= beat0_enable;
    end
  end

  // Pick the head call
  // Of two assembled calls the older one issues first.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      waiting[entry] = (state_q[entry] == READY) | (state_q[entry] == EXPIRING);
      expiry_match[entry] = (state_q[entry] == READY) & timeout_enable_q[entry] & (now == deadline_q[entry]);
    end
  end

  assign head = (&waiting) ? older_q : waiting[1];
  assign local_select = (state_q[0] != LOCAL);

  // Entry states
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic issued;
      issued = issue & (head == 1'(entry));
      state_next[entry] = state_q[entry];
      code_next[entry] = code_q[entry];
      case (state_q[entry])
        EMPTY: begin
          if (last_beat & (fill_q == 1'(entry))) begin
            if (malformed_q[entry]) begin
              state_next[entry] = LOCAL;
              code_next[entry] = CODE_EINVAL;
            end else if (route_missing_q[entry]) begin
              state_next[entry] = LOCAL;
              code_next[entry] = CODE_ENOSYS;
            end else begin
              state_next[entry] = READY;
            end
          end
        end
        READY: begin
          if (issued) begin
            state_next[entry] = EMPTY;
          end else if (expiry_match[entry]) begin
            state_next[entry] = EXPIRING;
          end
        end
        EXPIRING: begin
          if (issued) begin
            state_next[entry] = EMPTY;
          end else begin
            state_next[entry] = LOCAL;
            code_next[entry] = CODE_ETIMEDOUT;
          end
        end
        default: begin
          if (local_take & (local_select == 1'(entry))) begin
            state_next[entry] = EMPTY;
          end
        end
      endcase
    end
  end

  // Track the older call
  // A call that completes its last beat is always the younger one.
  assign older_next = last_beat ? ~fill_q : older_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= {ENTRIES{EMPTY}};
      code_q <= {ENTRIES{CODE_EINVAL}};
      ready_q <= 1'b0;
      fill_q <= 1'b0;
      older_q <= 1'b0;
    end else begin
      state_q <= state_next;
      code_q <= code_next;
      ready_q <= config_enable & ((state_next[0] == EMPTY) | (state_next[1] == EMPTY));
      fill_q <= fill_next;
      older_q <= older_next;
    end
  end

  assign core_req_ready = ready_q;

  // Request and candidate bits
  // Only the head call is a candidate. An expiring head leaves the request a
  // cycle early but stays a candidate, so the grant registered in its last
  // cycle still finds it. The second call is offered separately for the
  // cycle in which the head is issued.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      waiting_next[entry] = (state_next[entry] == READY) | (state_next[entry] == EXPIRING);
      for (int port = 0; port < PORTS; port++) begin
        port_select[entry][port] = (route_port_q[entry] == 2'(port));
      end
    end
  end

  assign head_next = (&waiting_next) ? older_next : waiting_next[1];
  assign second_next = ~head_next;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      issuable_next[port] = (|waiting_next) & port_select[head_next][port] & under_cap;
      request_next[port] = (state_next[head_next] == READY) & port_select[head_next][port] & under_cap;
      follow_next[port] = waiting_next[head_next] & (state_next[second_next] == READY)
                          & port_select[second_next][port] & under_cap_two;
    end
  end

  assign expired = (state_q[head] == EXPIRING) | expiry_match[head];

  // Head call payload
  assign call_thread = thread_q[head];
  assign call_helper = helper_q[head];
  assign call_args = {beat2_q[head], beat1_q[head], arg0_q[head]};
  assign call_deadline = deadline_q[head];
  assign call_timeout_enable = timeout_enable_q[head];

  // Local completion
  assign local_valid = (state_q[0] == LOCAL) | (state_q[1] == LOCAL);
  assign local_thread = thread_q[local_select];
  assign local_timeout = (code_q[local_select] == CODE_ETIMEDOUT);

  always_comb begin
    case (code_q[local_select])
      CODE_EINVAL: local_retval = RETVAL_EINVAL;
      CODE_ENOSYS: local_retval = RETVAL_ENOSYS;
      default: local_retval = RETVAL_ETIMEDOUT;
    endcase
  end

  // Arm the checks at the first reset
  // A gate-level run starts from random register values, so the checks wait for a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) issue |-> waiting[head]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) beat0_enable |-> (state_q[fill_q] == EMPTY));

endmodule
