// Dispatch tile
module hdu_tile
  import hdu_pkg::*;
#(
  parameter int CALLS_IN_FLIGHT = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [CORES_PER_TILE-1:0] core_req_valid,
  output logic [CORES_PER_TILE-1:0] core_req_ready,
  input  logic [CORES_PER_TILE*BEAT_BITS-1:0] core_req_data,

  output logic [CORES_PER_TILE-1:0] core_wb_valid,
  input  logic [CORES_PER_TILE-1:0] core_wb_ready,
  output logic [CORES_PER_TILE*WRITEBACK_BITS-1:0] core_wb_data,

  output logic [PORTS-1:0] alloc_request,
  input  logic [PORTS-1:0] alloc_grant,

  output logic issue_valid,
  output logic [1:0] issue_port,
  output logic [TILE_TAG_BITS-1:0] issue_tag,
  output logic [HELPER_BITS-1:0] issue_helper,
  output logic [ARGS_BITS-1:0] issue_args,

  input  logic [PORTS-1:0] return_valid,
  input  logic [PORTS*TILE_TAG_BITS-1:0] return_tag,
  input  logic [PORTS*RESULT_BITS-1:0] return_result,

  input  logic config_enable,
  input  logic config_gate_override,
  input  logic [TIMEOUT_BITS-1:0] config_timeout,
  input  logic [CORES_PER_TILE*WEIGHT_BITS-1:0] config_weights,

  input  logic table_reset,
  input  logic table_write,
  input  logic [3:0] table_index,
  input  logic [ROUTE_ENTRY_BITS-1:0] table_entry,

  output logic [2:0] event_timeouts,
  output logic [1:0] event_late,
  output logic [1:0] event_stray,
  output logic [SLOT_BITS-1:0] held_slots,

  input  logic scan_en,
  // Chains are stitched after placement, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic reset_n_q;
  logic enable_q;
  logic gate_override_q;
  logic [TIMEOUT_BITS-1:0] timeout_q;
  logic [CORES_PER_TILE-1:0][WEIGHT_BITS-1:0] weights_q;
  logic [TIMEOUT_BITS-1:0] now_q;
  logic [TIMEOUT_BITS-1:0] deadline_q;
  logic timeout_enable_q;

  logic [CORES_PER_TILE-1:0][HELPER_BITS-1:0] lookup_helper;
  logic [CORES_PER_TILE-1:0][1:0] lookup_port;
  logic [CORES_PER_TILE-1:0] lookup_missing;

  logic [CORES_PER_TILE-1:0] under_cap;
  logic [CORES_PER_TILE-1:0] under_cap_two;
  logic [CORES_PER_TILE-1:0] issue_core;
  logic issue_any;
  logic [1:0] issue_port_next;
  logic [CORES_PER_TILE-1:0][PORTS-1:0] request_next;
  logic [CORES_PER_TILE-1:0][PORTS-1:0] follow_next;
  logic [CORES_PER_TILE-1:0][PORTS-1:0] issuable_next;
  logic [CORES_PER_TILE-1:0] expired;
  logic [CORES_PER_TILE-1:0][THREAD_BITS-1:0] call_thread;
  logic [CORES_PER_TILE-1:0][HELPER_BITS-1:0] call_helper;
  logic [CORES_PER_TILE-1:0][ARGS_BITS-1:0] call_args;
  logic [CORES_PER_TILE-1:0][TIMEOUT_BITS-1:0] call_deadline;
  logic [CORES_PER_TILE-1:0] call_timeout_enable;
  logic free_one_next;
  logic free_two_next;

  logic [CORES_PER_TILE-1:0] local_valid;
  logic [CORES_PER_TILE-1:0] local_timeout;
  logic [CORES_PER_TILE-1:0][THREAD_BITS-1:0] local_thread;
  logic [CORES_PER_TILE-1:0][RESULT_BITS-1:0] local_retval;
  logic [CORES_PER_TILE-1:0] local_take;
  logic [CORES_PER_TILE-1:0] held_valid;
  logic [CORES_PER_TILE-1:0] held_timeout;
  logic [CORES_PER_TILE-1:0][THREAD_BITS-1:0] held_thread;
  logic [CORES_PER_TILE-1:0][RESULT_BITS-1:0] held_retval;
  logic [CORES_PER_TILE-1:0] held_take;
  logic [CORES_PER_TILE-1:0] direct_valid;
  logic [CORES_PER_TILE-1:0][THREAD_BITS-1:0] direct_thread;
  logic [CORES_PER_TILE-1:0][RESULT_BITS-1:0] direct_result;
  logic [CORES_PER_TILE-1:0] direct_take;
  logic [CORES_PER_TILE-1:0] timeout_event;

  logic [1:0] alloc_core;
  logic [THREAD_BITS-1:0] alloc_thread;
  logic [TIMEOUT_BITS-1:0] alloc_deadline;
  logic alloc_timeout_enable;
  logic alloc_expired;
  logic [HELPER_BITS-1:0] alloc_helper;
  logic [ARGS_BITS-1:0] alloc_args;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic [GENERATION_BITS-1:0] alloc_generation;

  logic [1:0] late_count;
  logic [1:0] stray_count;
  logic [SLOT_BITS-1:0] held_count;
  logic [2:0] timeout_count;

  logic issue_clk;
  logic issue_valid_q;
  logic [1:0] issue_port_q;
  logic [TILE_TAG_BITS-1:0] issue_tag_q;
  logic [HELPER_BITS-1:0] issue_helper_q;
  logic [ARGS_BITS-1:0] issue_args_q;

  // Register reset and configuration
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    enable_q <= config_enable;
    gate_override_q <= config_gate_override;
    timeout_q <= config_timeout;
    weights_q <= config_weights;
  end

  // Timeout time base
  // The deadline register runs one cycle ahead, so a call that takes it
  // with its last beat expires exactly timeout_q cycles later.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      now_q <= '0;
      deadline_q <= '0;
      timeout_enable_q <= 1'b0;
    end else begin
      now_q <= now_q + 1'b1;
      deadline_q <= now_q + timeout_q + 1'b1;
      timeout_enable_q <= (timeout_q != '0);
    end
  end

  // Routing table copy
  hdu_route_table #(
    .LOOKUPS(CORES_PER_TILE)
  ) u_route_table (
    .clk(clk),
    .table_reset(table_reset),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .lookup_helper(lookup_helper),
    .lookup_port(lookup_port),
    .lookup_missing(lookup_missing)
  );

  // Core ports
  for (genvar core = 0; core < CORES_PER_TILE; core++) begin : g_core
    hdu_call_assembly u_assembly (
      .clk(clk),
      .rst_n(reset_n_q),
      .scan_en(scan_en),
      .config_enable(enable_q),
      .config_gate_override(gate_override_q),
      .core_req_valid(core_req_valid[core]),
      .core_req_ready(core_req_ready[core]),
      .core_req_data(core_req_data[core*BEAT_BITS +: BEAT_BITS]),
      .lookup_helper(lookup_helper[core]),
      .lookup_port(lookup_port[core]),
      .lookup_missing(lookup_missing[core]),
      .now(now_q),
      .deadline(deadline_q),
      .timeout_enable(timeout_enable_q),
      .under_cap(under_cap[core]),
      .under_cap_two(under_cap_two[core]),
      .issue(issue_core[core]),
      .request_next(request_next[core]),
      .follow_next(follow_next[core]),
      .issuable_next(issuable_next[core]),
      .expired(expired[core]),
      .call_thread(call_thread[core]),
      .call_helper(call_helper[core]),
      .call_args(call_args[core]),
      .call_deadline(call_deadline[core]),
      .call_timeout_enable(call_timeout_enable[core]),
      .local_valid(local_valid[core]),
      .local_timeout(local_timeout[core]),
      .local_thread(local_thread[core]),
      .local_retval(local_retval[core]),
      .local_take(local_take[core])
    );

    hdu_writeback u_writeback (
      .clk(clk),
      .rst_n(reset_n_q),
      .scan_en(scan_en),
      .config_gate_override(gate_override_q),
      .core_wb_valid(core_wb_valid[core]),
      .core_wb_ready(core_wb_ready[core]),
      .core_wb_data(core_wb_data[core*WRITEBACK_BITS +: WRITEBACK_BITS]),
      .local_valid(local_valid[core]),
      .local_timeout(local_timeout[core]),
      .local_thread(local_thread[core]),
      .local_retval(local_retval[core]),
      .local_take(local_take[core]),
      .held_valid(held_valid[core]),
      .held_timeout(held_timeout[core]),
      .held_thread(held_thread[core]),
      .held_retval(held_retval[core]),
      .held_take(held_take[core]),
      .direct_valid(direct_valid[core]),
      .direct_thread(direct_thread[core]),
      .direct_result(direct_result[core]),
      .direct_take(direct_take[core]),
      .timeout_event(timeout_event[core])
    );
  end

  // Issue arbiter and grant register
  hdu_core_arbiter u_arbiter (
    .clk(clk),
    .rst_n(reset_n_q),
    .alloc_grant(alloc_grant),
    .alloc_request(alloc_request),
    .request_next(request_next),
    .follow_next(follow_next),
    .issuable_next(issuable_next),
    .weights(weights_q),
    .free_one_next(free_one_next),
    .free_two_next(free_two_next),
    .issue_core(issue_core),
    .issue_valid(issue_any),
    .issue_port(issue_port_next)
  );

  // Select the issuing call
  always_comb begin
    alloc_core = '0;
    alloc_thread = '0;
    alloc_deadline = '0;
    alloc_timeout_enable = 1'b0;
    alloc_expired = 1'b0;
    alloc_helper = '0;
    alloc_args = '0;
    for (int core = 0; core < CORES_PER_TILE; core++) begin
      alloc_core = alloc_core | ({2{issue_core[core]}} & 2'(core));
      alloc_thread = alloc_thread | ({THREAD_BITS{issue_core[core]}} & call_thread[core]);
      alloc_deadline = alloc_deadline | ({TIMEOUT_BITS{issue_core[core]}} & call_deadline[core]);
      alloc_timeout_enable = alloc_timeout_enable | (issue_core[core] & call_timeout_enable[core]);
      alloc_expired = alloc_expired | (issue_core[core] & expired[core]);
      alloc_helper = alloc_helper | ({HELPER_BITS{issue_core[core]}} & call_helper[core]);
      alloc_args = alloc_args | ({ARGS_BITS{issue_core[core]}} & call_args[core]);
    end
  end

  // Call table
  hdu_call_table #(
    .CALLS_IN_FLIGHT(CALLS_IN_FLIGHT)
  ) u_call_table (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .config_gate_override(gate_override_q),
    .now(now_q),
    .alloc(issue_any),
    .alloc_core(alloc_core),
    .alloc_thread(alloc_thread),
    .alloc_deadline(alloc_deadline),
    .alloc_timeout_enable(alloc_timeout_enable),
    .alloc_expired(alloc_expired),
    .alloc_slot(alloc_slot),
    .alloc_generation(alloc_generation),
    .free_one_next(free_one_next),
    .free_two_next(free_two_next),
    .under_cap(under_cap),
    .under_cap_two(under_cap_two),
    .return_valid(return_valid),
    .return_tag(return_tag),
    .return_result(return_result),
    .held_valid(held_valid),
    .held_timeout(held_timeout),
    .held_thread(held_thread),
    .held_retval(held_retval),
    .held_take(held_take),
    .direct_valid(direct_valid),
    .direct_thread(direct_thread),
    .direct_result(direct_result),
    .direct_take(direct_take),
    .late_count(late_count),
    .stray_count(stray_count),
    .held_count(held_count)
  );

  // Output register
  // The fields beside issue_valid carry no hold, because the top reads them
  // only with issue_valid.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_any;
    end
  end

  hdu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_any | gate_override_q),
    .test_enable(scan_en),
    .clk_gated(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_port_q <= issue_port_next;
    issue_tag_q <= {alloc_slot, alloc_generation};
    issue_helper_q <= alloc_helper;
    issue_args_q <= alloc_args;
  end

  assign issue_valid = issue_valid_q;
  assign issue_port = issue_port_q;
  assign issue_tag = issue_tag_q;
  assign issue_helper = issue_helper_q;
  assign issue_args = issue_args_q;

  // Event registers
  always_comb begin
    timeout_count = '0;
    for (int core = 0; core < CORES_PER_TILE; core++) begin
      timeout_count = timeout_count + 3'(timeout_event[core]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      event_timeouts <= '0;
      event_late <= '0;
      event_stray <= '0;
      held_slots <= '0;
    end else begin
      event_timeouts <= timeout_count;
      event_late <= late_count;
      event_stray <= stray_count;
      held_slots <= held_count;
    end
  end

  assign scan_out = '0;

endmodule
