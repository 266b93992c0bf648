// Masbate-HDU top-level testbench
`timescale 1ns / 1ps

module hdu_tb;

  localparam int CORES = 32;
  localparam int PORTS = 3;
  localparam int EINVAL = 16;
  localparam int ENOSYS = 17;
  localparam logic [63:0] RETVAL_EINVAL = 64'hFFFF_FFFF_FFFF_FFEA;
  localparam logic [63:0] RETVAL_ENOSYS = 64'hFFFF_FFFF_FFFF_FFDA;
  localparam logic [63:0] RETVAL_ETIMEDOUT = 64'hFFFF_FFFF_FFFF_FF92;
  localparam logic [31:0] ID_VALUE = 32'h4844_5502;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] TIMEOUT = 12'h008;
  localparam logic [11:0] WEIGHT0 = 12'h010;
  localparam logic [11:0] COUNT_TIMEOUT = 12'h020;
  localparam logic [11:0] COUNT_LATE = 12'h024;
  localparam logic [11:0] COUNT_STRAY = 12'h028;
  localparam logic [11:0] HELD = 12'h02C;
  localparam logic [11:0] ROUTE0 = 12'h100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] ABANDONED = 2'b11;

  // Clock from the period that the run is given
  real period_ns = 1.1198;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design ports
  logic rst_n = 1'b0;
  logic [CORES-1:0] core_req_valid;
  logic [CORES-1:0] core_req_ready;
  logic [CORES*128-1:0] core_req_data;
  logic [CORES-1:0] core_wb_valid;
  logic [CORES-1:0] core_wb_ready;
  logic [CORES*72-1:0] core_wb_data;
  logic [PORTS-1:0] acc_req_valid;
  logic [PORTS-1:0] acc_req_ready;
  logic [PORTS*344-1:0] acc_req_data;
  logic [PORTS-1:0] acc_rsp_valid;
  logic [PORTS-1:0] acc_rsp_ready;
  logic [PORTS*74-1:0] acc_rsp_data;
  logic axil_aresetn = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b1;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b1;
  logic axil_phase;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  hdu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_data(core_req_data),
    .core_wb_valid(core_wb_valid),
    .core_wb_ready(core_wb_ready),
    .core_wb_data(core_wb_data),
    .acc_req_valid(acc_req_valid),
    .acc_req_ready(acc_req_ready),
    .acc_req_data(acc_req_data),
    .acc_rsp_valid(acc_rsp_valid),
    .acc_rsp_ready(acc_rsp_ready),
    .acc_rsp_data(acc_rsp_data),
    .axil_aresetn(axil_aresetn),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_phase(axil_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hdu_core_model cores (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(core_req_valid),
    .req_ready(core_req_ready),
    .req_data(core_req_data),
    .wb_valid(core_wb_valid),
    .wb_ready(core_wb_ready),
    .wb_data(core_wb_data)
  );

  hdu_accelerator_model accelerators (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(acc_req_valid),
    .req_ready(acc_req_ready),
    .req_data(acc_req_data),
    .rsp_valid(acc_rsp_valid),
    .rsp_ready(acc_rsp_ready),
    .rsp_data(acc_rsp_data)
  );

  // Failure reporting
  int errors = 0;
  string test = "workload";

  function automatic void fail(string message);
    errors++;
    $error("[%0d] %s", edge_count, message);
  endfunction

  task automatic finish_run();
    $display("[%0d] resets: %0d joint, %0d restarts of the divider checked, axil_phase changed twice in a row at %0d stops",
             edge_count, joint_resets, restarts_checked, joint_double_changes);
    if (joint_phase_checks > 0)
      $display("[%0d] resets: %0d joint resets with axil_aresetn last or together passed every clk_axi edge of edges 1 to 7",
               edge_count, joint_phase_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Scoreboard records
  typedef struct {
    int           core;
    logic [7:0]   thread;
    logic [31:0]  helper;
    logic [319:0] args;
    int           outcome_a;
    int           outcome_b;
    int           started;
    int           accepted;
    bit           issued;
    int           port;
    int           request_shown;
    logic [9:0]   tag;
    bit           answered;
    int           answered_at;
    logic [63:0]  result;
    bit           timed_out;
    bit           overdue;
    int           timeout_a;
    int           timeout_b;
  } call_t;

  call_t calls [int];
  int open_call [CORES][256];
  int unissued [CORES][$];
  int abandoned [int];
  int live_tag [1024];
  int shown_generation [8][16];
  int next_id = 1;
  int open_calls = 0;
  int live_tags = 0;
  logic [63:0] second_result [int];

  // Shadow of the register file
  logic [31:0] control_value = '0;
  logic [31:0] timeout_value = 32'h1000;
  logic [31:0] timeout_taken = 32'h1000;
  bit timeout_window = 0;
  int timeout_written_at = -100;
  int timeout_settles_at = 1 << 30;
  logic [31:0] weight_value [4];
  logic [31:0] route_old [16];
  logic [31:0] route_new [16];
  bit route_window = 0;
  int enable_changed = 0;
  int axi_resets = 0;

  // Monitor results
  int edge_count = 0;
  bit phase_known = 0;
  int axi_parity = 0;
  int timeouts_seen = 0;
  int late_seen = 0;
  int stray_seen = 0;

  // Event counters across clears, in the order COUNT_TIMEOUT, COUNT_LATE, COUNT_STRAY
  localparam int COUNTERS = 3;
  int cleared_events [COUNTERS];
  int cleared_events_if [COUNTERS];
  bit clear_undecided [COUNTERS];
  int clear_edge [COUNTERS];
  int clear_read_counter = -1;
  int clear_read_edge = -100;
  int core_reset_last = -100;
  int write_accepted_at = -100;
  bit write_accepted_phase = 0;
  int read_accepted_at = -100;
  int write_offered_at = -100;
  int write_accept_delay = 4;
  int access_from = 0;
  int axi_edge_at = -100;
  bit axi_edge_phase = 0;

  // Edge at which each event since rst_n is counted
  int count_edges [COUNTERS][$];
  int calls_accepted = 0;
  int calls_completed = 0;
  int requests_total = 0;
  int requests_port [PORTS];
  int issued_by_core [CORES];
  int last_port [CORES];
  int last_shown [CORES];
  int completed_by_core [CORES];
  int slots_counted [CORES];
  int slots_counted_max [CORES];
  int helper_requests [int];
  int window_requests = 0;
  bit count_window = 0;
  bit timeouts_allowed = 0;
  bit strict_latency = 0;
  bit uncontended = 0;
  bit strict_timeout = 0;
  int issued_expired = 0;
  int request_latency_min = 1 << 30;
  int request_latency_max = 0;
  int return_latency_min = 1 << 30;
  int return_latency_max = 0;
  int first_ready_after_reset = -1;
  int first_rsp_after_reset = -1;
  int first_axi_after_reset = -1;
  logic [9:0] last_tag [CORES];
  logic [63:0] last_retval [CORES];

  // Per-core record of beats, requests and results that waited in a slot
  int accepted_by_core [CORES];
  int beats_taken [CORES];
  bit offering [CORES];
  int offer_edge [CORES];
  int call_span [CORES];
  int slots_now [CORES];
  int request_edge [CORES][256];
  bit slot_waited [8][16][4];

  // Issue order at one port, judged while every calling core calls that port alone
  int order_port = -1;
  int run_core [8];
  int run_length [8];
  int run_longest [8];
  int order_issues [CORES];

  // Allocator pointers, followed from the grants while the tiles call several ports
  bit grants_judged = 0;
  int grant_tile [PORTS] = '{-1, -1, -1};
  int pointer_tile [PORTS] = '{-1, -1, -1};
  int core_granted_cycle [CORES];
  int core_granted_port [CORES];
  int grants_seen = 0;
  int skips_seen = 0;

  // Reset history
  localparam int NEVER = 1 << 30;
  int rst_low_run = 0;
  int rst_high_run = 0;
  int axi_low_run = 0;
  int axi_high_run = 0;
  int both_low_run = 0;
  bit core_in_reset;
  bit rsp_in_reset;
  bit axi_in_reset;
  bit reset_seen = 0;
  int reset_fall = -100;
  int rst_release = -100;
  int axi_release = -100;

  // Divider as the interface describes it
  bit joint_reset = 0;
  int joint_start = -100;
  bit divider_stopped = 0;
  int restart = -100;
  int axi_quiet_from = NEVER;
  int axi_reset_edge = NEVER;
  int axi_reset_fall = -100;
  int axi_judged_from = NEVER;
  int phase_learned_at = -1;

  // Response stalls of the AXI4-Lite master, from a generator of their own
  bit response_stalls = 0;
  bit alone_power_up = 0;
  logic [15:0] stall_lfsr = 16'hace1;
  bit write_response_held = 0;
  bit read_response_held = 0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  int shadow_reset_at = NEVER;
  int axi_quiet_until = -1;
  int axi_reset_at = NEVER;
  int last_phase_change = -100;
  int joint_resets = 0;
  int restarts_checked = 0;
  int joint_double_changes = 0;
  bit joint_phase_kept = 0;
  bit joint_together = 0;
  int joint_phase_checks = 0;


  // Previous samples for the valid/ready rules
  logic [CORES-1:0] wb_valid_before = '0;
  logic [CORES-1:0] wb_ready_before = '0;
  logic [CORES*72-1:0] wb_data_before = '0;
  int wb_shown [CORES];
  logic [PORTS-1:0] req_valid_before = '0;
  logic [PORTS-1:0] req_ready_before = '0;
  logic [PORTS*344-1:0] req_data_before = '0;
  int req_shown [PORTS];
  logic [41:0] axi_outputs_before = '0;
  logic axil_phase_before = 1'b0;

  // AXI4-Lite master
  bit is_axi_edge = 0;
  int write_state = 0;
  int write_waited = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  logic [1:0] write_result = OKAY;
  int read_state = 0;
  int read_waited = 0;
  logic [11:0] read_address_request = '0;
  logic [31:0] read_data_result = '0;
  logic [1:0] read_result = OKAY;

  // AXI4-Lite expectations
  bit read_pending = 0;
  bit read_checked = 0;
  logic [31:0] read_expect = '0;
  logic [31:0] read_mask = '0;
  logic [1:0] read_response = OKAY;
  logic [11:0] read_address = '0;
  bit write_pending = 0;
  logic [1:0] write_response = OKAY;
  int beat_index [CORES];
  logic [127:0] beat_buffer [CORES][3];
  int beat_started [CORES];
  int beat_outcome_a [CORES];
  int beat_outcome_b [CORES];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      requests_port[p] = 0;
      req_shown[p] = 0;
    end
    for (int c = 0; c < CORES; c++) begin
      issued_by_core[c] = 0;
      completed_by_core[c] = 0;
      slots_counted[c] = 0;
      slots_counted_max[c] = 0;
      wb_shown[c] = 0;
      beat_index[c] = 0;
      last_tag[c] = '0;
      accepted_by_core[c] = 0;
      beats_taken[c] = 0;
      offering[c] = 0;
      offer_edge[c] = 0;
      call_span[c] = 0;
      slots_now[c] = 0;
      for (int t = 0; t < 256; t++)
        request_edge[c][t] = -1;
      for (int t = 0; t < 256; t++)
        open_call[c][t] = 0;
    end
    for (int t = 0; t < 1024; t++)
      live_tag[t] = 0;
    forget_generations();
    for (int k = 0; k < 16; k++) begin
      route_old[k] = '0;
      route_new[k] = '0;
    end
    for (int w = 0; w < 4; w++)
      weight_value[w] = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      cleared_events[k] = 0;
      cleared_events_if[k] = 0;
      clear_undecided[k] = 0;
      clear_edge[k] = -100;
    end
  end

  // Route lookup as the tile makes it
  function automatic int outcome_of(logic [31:0] helper, logic [23:0] reserved, logic [31:0] table_entries [16]);
    if (reserved != '0 || helper >= 32'h4000)
      return EINVAL;
    for (int k = 0; k < 16; k++) begin
      if (table_entries[k][31] && table_entries[k][13:0] == helper[13:0])
        return (table_entries[k][17:16] == 2'd3) ? ENOSYS : int'(table_entries[k][17:16]);
    end
    return ENOSYS;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      EINVAL: return "-EINVAL";
      ENOSYS: return "-ENOSYS";
      default: return $sformatf("port %0d", outcome);
    endcase
  endfunction

  // Register map
  function automatic logic [31:0] field_mask(logic [11:0] address);
    if (address == 12'h000) return 32'hFFFF_FFFF;
    if (address == CONTROL) return 32'h0000_0003;
    if (address == TIMEOUT) return 32'h0000_FFFF;
    if (address >= WEIGHT0 && address <= 12'h01C && address[1:0] == 2'b00) return 32'hFFFF_FFFF;
    if (address >= ROUTE0 && address <= 12'h13C && address[1:0] == 2'b00) return 32'h8003_3FFF;
    return 32'h0;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    return address <= 12'h008 || (address >= WEIGHT0 && address <= HELD) ||
           (address >= ROUTE0 && address <= 12'h13C);
  endfunction

  function automatic logic [31:0] shadow_of(logic [11:0] address);
    if (address == 12'h000) return ID_VALUE;
    if (address == CONTROL) return control_value;
    if (address == TIMEOUT) return timeout_value;
    if (address >= WEIGHT0 && address <= 12'h01C) return weight_value[address[3:2]];
    if (address >= ROUTE0 && address <= 12'h13C) return route_new[address[5:2]];
    return '0;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  function automatic void reset_register_shadow();
    control_value = '0;
    timeout_value = 32'h1000;
    timeout_window = 1;
    timeout_written_at = edge_count;
    timeout_settles_at = edge_count + 1;

    // Accept the reset value for calls in flight as well, which the specification gives for this reset
    foreach (calls[id])
      calls[id].timeout_b = 32'h1000;
    for (int w = 0; w < 4; w++)
      weight_value[w] = '0;
    for (int k = 0; k < 16; k++)
      route_new[k] = '0;
    route_window = 1;
    enable_changed = edge_count;
    if (read_pending && clear_read_counter >= 0)
      fail("the read beside a counter clear was lost with axil_aresetn (bench error)");
    clear_read_counter = -1;
    read_pending = 0;
    write_pending = 0;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    if (address == CONTROL) begin
      logic [31:0] value = merge(control_value, data, strobe) & 32'h3;
      if (value[0] != control_value[0])
        enable_changed = edge_count;
      control_value = value;
    end else if (address == TIMEOUT) begin
      timeout_value = merge(timeout_value, data, strobe) & 32'hFFFF;
      timeout_window = 1;
      timeout_written_at = edge_count;
      timeout_settles_at = NEVER;
    end else if (address >= WEIGHT0 && address <= 12'h01C && address[1:0] == 2'b00) begin
      weight_value[address[3:2]] = merge(weight_value[address[3:2]], data, strobe);
    end else if (address >= ROUTE0 && address <= 12'h13C && address[1:0] == 2'b00) begin
      route_new[address[5:2]] = merge(route_new[address[5:2]], data, strobe) & 32'h8003_3FFF;
      route_window = 1;
    end
  endfunction

  // Calls lost to a core-domain reset
  function automatic void abandon_calls();
    foreach (calls[id])
      abandoned[id] = edge_count;
    calls.delete();
    for (int c = 0; c < CORES; c++) begin
      unissued[c].delete();
      beat_index[c] = 0;
      offering[c] = 0;
      slots_counted[c] = 0;
      for (int t = 0; t < 256; t++)
        open_call[c][t] = 0;
    end
    for (int t = 0; t < 1024; t++)
      live_tag[t] = 0;
    open_calls = 0;
    live_tags = 0;
  endfunction

  function automatic bit abandoned_recently(int id);
    return abandoned.exists(id) && edge_count <= abandoned[id] + 3;
  endfunction

  function automatic void retire(int id);
    if (calls[id].issued && !calls[id].answered)
      return;
    if (!calls[id].issued && calls[id].timed_out)
      return;
    calls.delete(id);
  endfunction

  // Call accepted with its last beat
  function automatic void new_call(int c);
    call_t call;
    logic [127:0] beat0 = beat_buffer[c][0];
    call.core = c;
    call.thread = beat0[7:0];
    call.helper = beat0[63:32];
    call.args = {beat_buffer[c][2], beat_buffer[c][1], beat0[127:64]};
    call.outcome_a = beat_outcome_a[c];
    call.outcome_b = beat_outcome_b[c];
    call.started = beat_started[c];
    call.accepted = edge_count;
    call.issued = 0;
    call.port = -1;
    call.request_shown = 0;
    call.tag = '0;
    call.answered = 0;
    call.answered_at = 0;
    call.result = '0;
    call.timed_out = 0;
    call.overdue = 0;

    // A call whose last beat comes between a TIMEOUT write and its response may take either value
    call.timeout_a = int'(timeout_taken);
    call.timeout_b = (timeout_window && edge_count > timeout_written_at) ? int'(timeout_value) : int'(timeout_taken);
    if (open_call[c][call.thread] != 0)
      fail($sformatf("core %0d sent thread %0d while it was still open (bench error)", c, call.thread));
    calls[next_id] = call;
    open_call[c][call.thread] = next_id;
    open_calls++;
    calls_accepted++;
    accepted_by_core[c]++;
    if (call.outcome_a < PORTS || call.outcome_b < PORTS)
      unissued[c].push_back(next_id);
    next_id++;
  endfunction

  // Beat-0 lookups see the new table from the write response on
  function automatic void close_route_window();
    for (int k = 0; k < 16; k++)
      route_old[k] = route_new[k];
    route_window = 0;
  endfunction

  function automatic int find_unissued(int tile, logic [13:0] helper, logic [319:0] args, output int core, output int position);
    for (int c = 4 * tile; c < 4 * tile + 4; c++) begin
      foreach (unissued[c][i]) begin
        int id = unissued[c][i];
        if (calls[id].helper[13:0] == helper && calls[id].args == args) begin
          core = c;
          position = i;
          return id;
        end
      end
    end
    core = -1;
    position = -1;
    return 0;
  endfunction

  function automatic bit found_elsewhere(logic [13:0] helper, logic [319:0] args);
    for (int c = 0; c < CORES; c++)
      foreach (unissued[c][i])
        if (calls[unissued[c][i]].helper[13:0] == helper && calls[unissued[c][i]].args == args)
          return 1;
    return 0;
  endfunction

  // Weight of a core from the shadow of WEIGHT0 to WEIGHT3
  function automatic int weight_of(int core);
    return int'(weight_value[core / 8][4 * (core % 8) +: 4]);
  endfunction

  // Edge at which the oldest call of a core for port p that is not yet issued was accepted, or NEVER
  // A core near its slot cap, or in a tile with few free slots, may not ask for the port and counts as idle,
  // and so does a call that has timed out.
  function automatic int waiting_since(int core, int p);
    if (slots_counted[core] >= 12 || live_in_tile(core / 4) >= 14)
      return NEVER;
    foreach (unissued[core][i]) begin
      int id = unissued[core][i];
      if (!calls[id].timed_out && (calls[id].outcome_a == p || calls[id].outcome_b == p))
        return calls[id].accepted;
    end
    return NEVER;
  endfunction

  // Weighted round-robin among the cores of a tile
  // The call shown at edge s was issued at s-3. A call accepted at L can be picked by the tile from L+2,
  // and the check leaves two more cycles of margin.
  function automatic void judge_order(int core, int shown);
    int tile = core / 4;
    order_issues[core]++;
    if (run_core[tile] == core) begin
      run_length[tile]++;
    end else begin
      run_core[tile] = core;
      run_length[tile] = 1;
    end
    if (run_length[tile] > run_longest[tile])
      run_longest[tile] = run_length[tile];
    if (run_length[tile] > weight_of(core) + 1)
      for (int other = 4 * tile; other < 4 * tile + 4; other++) begin
        int since = waiting_since(other, order_port);
        if (other != core && since <= shown - 8) begin
          fail($sformatf("tile %0d core %0d issued %0d calls in a row on port %0d with weight %0d, while core %0d had a call waiting since clk edge %0d",
                         tile, core % 4, run_length[tile], order_port, weight_of(core), other % 4, since));
          break;
        end
      end
  endfunction

  // Whether a tile asked for port p in a cycle: 2 surely, 1 perhaps, 0 not
  // Only the oldest call of a core that is not yet issued is a candidate. Every call granted up to the
  // cycle has reached its port by the time the grants of that cycle are judged, so a core whose call was
  // granted in the cycle itself offered that call. The interface does not say from which cycle a younger
  // call stands in for an older one that is being issued, so in that cycle it counts only as perhaps.
  function automatic int asked_for(int tile, int p, int cycle);
    int answer = 0;
    if (live_in_tile(tile) >= 14)
      return 1;
    for (int c = 4 * tile; c < 4 * tile + 4; c++) begin
      if (core_granted_cycle[c] == cycle) begin
        if (core_granted_port[c] == p)
          return 2;
        continue;
      end
      foreach (unissued[c][i]) begin
        int id = unissued[c][i];
        if (calls[id].timed_out)
          continue;
        if ((calls[id].outcome_a == p || calls[id].outcome_b == p) && calls[id].accepted <= cycle - 1) begin
          if (calls[id].accepted <= cycle - 2 && slots_counted[c] < 12 && core_granted_cycle[c] != cycle - 1)
            return 2;
          answer = 1;
        end
        break;
      end
    end
    return answer;
  endfunction

  // Grants of one cycle against the round-robin pointers (Masbate-HDU specification, section Allocator)
  // A port passes over a tile that asks for it only when another port granted that tile in the same cycle,
  // and it then keeps its pointer on the first tile passed over.
  function automatic void judge_grants(int cycle);
    for (int p = 0; p < PORTS; p++) begin
      int granted = grant_tile[p];
      int skipped = -1;
      bit unsure = 0;
      if (granted < 0)
        continue;
      grants_seen++;

      // Learn the pointer from a grant that no other port can have disturbed
      if (pointer_tile[p] < 0) begin
        bit alone = 1;
        for (int q = 0; q < PORTS; q++)
          if (q != p && grant_tile[q] >= 0)
            alone = 0;
        if (alone)
          pointer_tile[p] = (granted + 1) % 8;
        continue;
      end

      for (int t = pointer_tile[p]; t != granted; t = (t + 1) % 8) begin
        bit elsewhere = 0;
        int asked = asked_for(t, p, cycle);
        for (int q = 0; q < PORTS; q++)
          if (q != p && grant_tile[q] == t)
            elsewhere = 1;
        if (asked == 2 && !elsewhere)
          fail($sformatf("port %0d granted tile %0d in cycle %0d with its pointer on tile %0d, and passed over tile %0d, which asked for the port and had no other grant",
                         p, granted, cycle, pointer_tile[p], t));
        if (asked == 1)
          unsure = 1;
        if (asked == 2 && elsewhere && skipped < 0)
          skipped = t;
      end
      if (unsure) begin
        pointer_tile[p] = -1;
      end else if (skipped >= 0) begin
        pointer_tile[p] = skipped;
        skips_seen++;
      end else begin
        pointer_tile[p] = (granted + 1) % 8;
      end
    end
    for (int p = 0; p < PORTS; p++)
      grant_tile[p] = -1;
  endfunction

  // Accelerator request
  function automatic void check_request(int p, logic [343:0] request);
    logic [9:0] tag = request[343:334];
    logic [13:0] helper = request[333:320];
    logic [319:0] args = request[319:0];
    int core;
    int position;
    int id = find_unissued(int'(tag[9:7]), helper, args, core, position);
    if (tag[6:2] < 5'd16)
      shown_generation[tag[9:7]][tag[6:2]] = int'(tag[1:0]);
    requests_total++;
    requests_port[p]++;
    if (count_window)
      window_requests++;
    if (id == 0) begin
      foreach (abandoned[old])
        if (edge_count <= abandoned[old] + 3)
          return;
      foreach (calls[other])
        if (calls[other].core / 4 == int'(tag[9:7]) && !calls[other].issued && calls[other].helper[13:0] == helper &&
            calls[other].args == args) begin
          fail($sformatf("core %0d thread %0d helper %04h reached port %0d, expected %s", calls[other].core,
                         calls[other].thread, helper, p, outcome_name(calls[other].outcome_a)));
          return;
        end
      if (found_elsewhere(helper, args))
        fail($sformatf("port %0d request tag %03h carries tile %0d, which did not send the call", p, tag, tag[9:7]));
      else
        fail($sformatf("port %0d request tag %03h helper %04h matches no call waiting to issue (lost field, or sent twice)", p, tag, helper));
      return;
    end

    // Calls of one core port reach a port in the order of their last beats
    for (int i = 0; i < position; i++) begin
      int older = unissued[core][i];
      bit may_expire = timeouts_allowed && (timeout_value == 0 || edge_count >= calls[older].accepted + int'(timeout_value));
      if (!calls[older].timed_out && !may_expire && calls[older].outcome_a == p && calls[older].outcome_b == p) begin
        fail($sformatf("core %0d thread %0d reached port %0d ahead of thread %0d, whose last beat was taken %0d cycles earlier (expected the order of the last beats)",
                       core, calls[id].thread, p, calls[older].thread, calls[id].accepted - calls[older].accepted));
        break;
      end
    end
    unissued[core].delete(position);
    request_edge[core][calls[id].thread] = req_shown[p];
    if (p != calls[id].outcome_a && p != calls[id].outcome_b)
      fail($sformatf("core %0d thread %0d helper %04h reached port %0d, expected %s", core, calls[id].thread,
                     helper, p, outcome_name(calls[id].outcome_a)));
    if (live_tag[tag] != 0)
      fail($sformatf("tag %03h sent on port %0d while still live", tag, p));
    calls[id].issued = 1;
    calls[id].port = p;
    calls[id].tag = tag;
    calls[id].request_shown = req_shown[p];
    live_tag[tag] = id;
    live_tags++;
    issued_by_core[core]++;
    if (!calls[id].timed_out)
      slots_counted[core]++;
    last_tag[core] = tag;
    last_port[core] = p;
    last_shown[core] = req_shown[p];
    if (helper_requests.exists(int'(helper)))
      helper_requests[int'(helper)]++;
    else
      helper_requests[int'(helper)] = 1;
    if (!calls[id].timed_out) begin
      int latency = req_shown[p] - calls[id].accepted;
      if (latency < request_latency_min) request_latency_min = latency;
      if (latency > request_latency_max) request_latency_max = latency;
      if (strict_latency && latency > 6)
        fail($sformatf("request latency %0d cycles for core %0d thread %0d, limit 6", latency, core, calls[id].thread));
    end else begin
      issued_expired++;
    end
    if (p == order_port)
      judge_order(core, req_shown[p]);
    if (grants_judged) begin
      grant_tile[p] = core / 4;
      core_granted_cycle[core] = req_shown[p] - 4;
      core_granted_port[core] = p;
    end
  endfunction

  // Accelerator response as the design must classify it
  function automatic void check_response(logic [73:0] response);
    logic [9:0] tag = response[73:64];
    int id = live_tag[tag];
    if (id == 0) begin
      stray_seen++;
      count_edges[2].push_back(edge_count + RESPONSE_COUNT_DELAY);
      return;
    end
    live_tag[tag] = 0;
    live_tags--;

    if (!calls.exists(id))
      return;
    if (calls[id].timed_out) begin
      late_seen++;
      count_edges[1].push_back(edge_count + RESPONSE_COUNT_DELAY);
      calls.delete(id);
      return;
    end
    calls[id].answered = 1;
    calls[id].answered_at = edge_count;
    calls[id].result = response[63:0];
  endfunction

  // First and last edge at which a call may time out, from the TIMEOUT that it took
  function automatic int first_expiry(int id);
    int a = calls[id].timeout_a;
    int b = calls[id].timeout_b;
    if (a == 0 && b == 0)
      return NEVER;
    if (a == 0 || (b != 0 && b < a))
      return calls[id].accepted + b;
    return calls[id].accepted + a;
  endfunction

  function automatic int last_expiry(int id);
    int a = calls[id].timeout_a;
    int b = calls[id].timeout_b;
    if (a == 0 || b == 0)
      return NEVER;
    return calls[id].accepted + ((a > b) ? a : b);
  endfunction

  function automatic string timeout_of(int id);
    if (calls[id].timeout_a == calls[id].timeout_b)
      return $sformatf("%0d", calls[id].timeout_a);
    return $sformatf("%0d or %0d", calls[id].timeout_a, calls[id].timeout_b);
  endfunction

  function automatic string place_of(int id);
    if (!calls[id].issued)
      return "in call assembly";
    return $sformatf("in slot %0d of tile %0d", calls[id].tag[6:2], calls[id].tag[9:7]);
  endfunction

  // Writeback of core c
  function automatic void check_writeback(int c, logic [71:0] data);
    logic [7:0] thread = data[71:64];
    logic [63:0] retval = data[63:0];
    int id = open_call[c][thread];
    int first;
    int last;
    if (id == 0) begin
      foreach (abandoned[old])
        if (edge_count <= abandoned[old] + 3)
          return;
      fail($sformatf("core %0d writeback for thread %0d, which has no open call (retval %016h)", c, thread, retval));
      return;
    end
    open_call[c][thread] = 0;
    open_calls--;
    calls_completed++;
    completed_by_core[c]++;
    last_retval[c] = retval;
    first = first_expiry(id);
    last = last_expiry(id);

    if (retval == RETVAL_EINVAL || retval == RETVAL_ENOSYS) begin
      int code = (retval == RETVAL_EINVAL) ? EINVAL : ENOSYS;
      if (code != calls[id].outcome_a && code != calls[id].outcome_b)
        fail($sformatf("core %0d thread %0d helper %08h (beat 0 at %0d, beat 2 at %0d) completed %s, expected %s", c, thread,
                       calls[id].helper, calls[id].started, calls[id].accepted, outcome_name(code), outcome_name(calls[id].outcome_a)));
      if (calls[id].issued)
        fail($sformatf("core %0d thread %0d completed locally after it reached port %0d", c, thread, calls[id].port));
      foreach (unissued[c][i])
        if (unissued[c][i] == id) begin
          unissued[c].delete(i);
          break;
        end
      calls.delete(id);
      return;
    end

    if (retval == RETVAL_ETIMEDOUT && !(calls[id].answered && calls[id].result == RETVAL_ETIMEDOUT)) begin
      if (!timeouts_allowed)
        fail($sformatf("core %0d thread %0d helper %08h completed -ETIMEDOUT, %0d cycles after its last beat", c, thread,
                       calls[id].helper, wb_shown[c] - calls[id].accepted));
      else if (first == NEVER)
        fail($sformatf("core %0d thread %0d completed -ETIMEDOUT with timeouts off (%s, %0d cycles after its last beat)",
                       c, thread, place_of(id), wb_shown[c] - calls[id].accepted));
      else if (wb_shown[c] < first)
        fail($sformatf("core %0d thread %0d completed -ETIMEDOUT %0d cycles after its last beat, TIMEOUT is %s",
                       c, thread, wb_shown[c] - calls[id].accepted, timeout_of(id)));
      else if (calls[id].answered && calls[id].answered_at + 3 < first)
        fail($sformatf("core %0d thread %0d completed -ETIMEDOUT although its response came %0d cycles before the timeout",
                       c, thread, first - calls[id].answered_at));
      if (strict_timeout && last != NEVER && wb_shown[c] > last + 8)
        fail($sformatf("core %0d thread %0d timed out %0d cycles after its last beat, limit TIMEOUT + 8 with TIMEOUT %s",
                       c, thread, wb_shown[c] - calls[id].accepted, timeout_of(id)));
      timeouts_seen++;
      count_edges[0].push_back(wb_shown[c] - 1 + TIMEOUT_COUNT_DELAY);
      if (calls[id].issued) begin
        issued_expired++;
        slots_counted[c]--;
      end
      if (calls[id].answered) begin
        late_seen++;
        count_edges[1].push_back(calls[id].answered_at + RESPONSE_COUNT_DELAY);
        calls.delete(id);
      end else begin
        calls[id].timed_out = 1;
        retire(id);
      end
      return;
    end

    if (!calls[id].answered) begin
      fail($sformatf("core %0d thread %0d retval %016h before any response to its call", c, thread, retval));
    end else begin
      int latency = wb_shown[c] - calls[id].answered_at;
      slots_counted[c]--;
      if (second_result.exists(id) && retval == second_result[id])
        fail($sformatf("core %0d thread %0d retval %016h from a second response to its tag %03h, expected the first, %016h",
                       c, thread, retval, calls[id].tag, calls[id].result));
      else if (retval != calls[id].result)
        fail($sformatf("core %0d thread %0d retval %016h, accelerator returned %016h", c, thread, retval, calls[id].result));
      if (last != NEVER && timeouts_allowed && calls[id].answered_at > last + 3)
        fail($sformatf("core %0d thread %0d got its result although the response came after the timeout", c, thread));
      if (latency > 3 && calls[id].tag[6:2] < 5'd16)
        slot_waited[c / 4][calls[id].tag[6:2]][c % 4] = 1;
      if (latency < return_latency_min) return_latency_min = latency;
      if (latency > return_latency_max) return_latency_max = latency;
      if (strict_latency && latency > 5)
        fail($sformatf("return latency %0d cycles for core %0d thread %0d, limit 5", latency, c, thread));
      if (uncontended && latency > 3)
        fail($sformatf("return latency %0d cycles for core %0d thread %0d on port %0d without contention, expected 3",
                       latency, c, thread, calls[id].port));
    end
    calls.delete(id);
  endfunction

  // Event counter behind an address, or -1
  function automatic int counter_of(logic [11:0] address);
    if (address == COUNT_TIMEOUT) return 0;
    if (address == COUNT_LATE) return 1;
    if (address == COUNT_STRAY) return 2;
    return -1;
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      0: return "COUNT_TIMEOUT";
      1: return "COUNT_LATE";
      default: return "COUNT_STRAY";
    endcase
  endfunction

  function automatic int events_seen(int counter);
    case (counter)
      0: return timeouts_seen;
      1: return late_seen;
      default: return stray_seen;
    endcase
  endfunction

  // Edges from the ports to the counters (Masbate-HDU specification, Event counters)
  // A -ETIMEDOUT loaded at edge E is first sampled on core_wb_valid at E+1 and counted at E+3.
  localparam int RESPONSE_COUNT_DELAY = 5;
  localparam int TIMEOUT_COUNT_DELAY = 3;
  localparam int TIMEOUT_LOAD_DELAY = 2;

  function automatic int counted_between(int counter, int first, int last);
    int count = 0;
    foreach (count_edges[counter][i])
      if (count_edges[counter][i] >= first && count_edges[counter][i] <= last)
        count++;
    return count;
  endfunction

  // Exactly one stray accepted at every clk edge from first to last
  function automatic bit stream_ran(int first, int last);
    int strays [int];
    if (last < first)
      return 0;
    foreach (count_edges[2][i]) begin
      int accepted = count_edges[2][i] - RESPONSE_COUNT_DELAY;
      if (accepted >= first && accepted <= last)
        strays[accepted] = strays.exists(accepted) ? strays[accepted] + 1 : 1;
    end
    for (int edge_number = first; edge_number <= last; edge_number++)
      if (!strays.exists(edge_number) || strays[edge_number] != 1)
        return 0;
    return 1;
  endfunction

  // Clearing write accepted at this edge
  // A read of the counter accepted at the same edge accounts for the events before the clear. Without one,
  // the events cleared are known only on an idle block, or between two clears of one stray stream.
  function automatic void clear_counter(int counter, bit with_read, bit certain);
    if (rsp_in_reset)
      return;
    if (!certain) begin
      cleared_events_if[counter] = events_seen(counter);
      clear_undecided[counter] = 1;
      return;
    end
    if (with_read) begin
      clear_read_counter = counter;
      clear_read_edge = edge_count;
    end else if (counter == 2 && clear_edge[2] > core_reset_last &&
                 stream_ran(clear_edge[2] - RESPONSE_COUNT_DELAY, edge_count - RESPONSE_COUNT_DELAY - 1)) begin
      cleared_events[2] += counted_between(2, clear_edge[2], edge_count - 1);
      cleared_events_if[2] += counted_between(2, clear_edge[2], edge_count - 1);
    end else begin
      cleared_events[counter] = events_seen(counter);
      cleared_events_if[counter] = events_seen(counter);
      clear_undecided[counter] = 0;
    end
    clear_edge[counter] = edge_count;
  endfunction

  // Register-file shadow at an accepted read or write
  function automatic void take_read();
    read_pending = 1;
    read_accepted_at = edge_count;
    read_address = axil_araddr;
    read_mask = mapped(axil_araddr) ? field_mask(axil_araddr) : 32'hFFFF_FFFF;
    read_checked = !(axil_araddr >= COUNT_TIMEOUT && axil_araddr <= HELD);
    read_expect = shadow_of(axil_araddr);
    read_response = mapped(axil_araddr) ? OKAY : SLVERR;
  endfunction

  function automatic void take_write(bit certain = 1);
    int counter = counter_of(axil_awaddr);
    write_pending = 1;
    write_response = mapped(axil_awaddr) ? OKAY : SLVERR;
    apply_write(axil_awaddr, axil_wdata, axil_wstrb);
    if (certain) begin
      write_accepted_at = edge_count;
      write_accepted_phase = axil_phase;
    end
    if (counter >= 0 && axil_wstrb != '0)
      clear_counter(counter, read_pending && read_accepted_at == edge_count && counter_of(read_address) == counter,
                    certain);
  endfunction

  function automatic logic [41:0] axi_outputs();
    return {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp, axil_rdata};
  endfunction

  function automatic string parity_word();
    string word = "even";
    if (axi_parity == 1)
      word = "odd";
    return word;
  endfunction

  function automatic string phase_word(bit changed, string otherwise);
    string word = otherwise;
    if (changed)
      word = "changed";
    return word;
  endfunction

  // The clk_axi edge that comes count edges after edge, on the current phase
  function automatic int next_axi_edge(int edge_number, int count);
    int found = edge_number + 1;
    if (found % 2 != axi_parity)
      found++;
    return found + 2 * (count - 1);
  endfunction

  // Monitor and scoreboard, one pass per clk edge
  always @(posedge clk) begin
    bit is_axi;
    bit phase_changed;
    edge_count++;

    // Calls from here on take the TIMEOUT written last
    if (timeout_window && edge_count >= timeout_settles_at) begin
      timeout_taken = timeout_value;
      timeout_window = 0;
    end

    // Show the start state, which Verilator randomizes under +verilator+rand+reset+2
    if (edge_count == 1)
      $display("[1] start state: axil_phase %b, AXI4-Lite outputs %011h, core_req_ready %08h, acc_rsp_ready %03b",
               axil_phase, axi_outputs(), core_req_ready, acc_rsp_ready);

    // Reset history
    if (!rst_n) begin
      rst_low_run++;
      if (rst_low_run == 1)
        reset_fall = edge_count;
      rst_high_run = 0;
    end else begin
      if (rst_high_run == 0 && rst_low_run > 0) begin
        rst_release = edge_count;
        if (rst_low_run < 8)
          fail($sformatf("rst_n was low for only %0d clk cycles (bench error)", rst_low_run));
      end
      rst_high_run++;
      rst_low_run = 0;
    end
    if (!axil_aresetn) begin
      axi_low_run++;
      axi_high_run = 0;
    end else begin
      axi_high_run++;
      if (axi_high_run == 1 && axi_low_run > 0 && axi_low_run < 16)
        fail($sformatf("axil_aresetn was low for only %0d clk cycles (bench error)", axi_low_run));
      axi_low_run = 0;
    end
    phase_changed = (axil_phase != axil_phase_before);

    // Count each reset from the edge that first samples it, as the interface does (edge 0)
    if (!axil_aresetn && axi_low_run == 1) begin
      axi_quiet_until = NEVER;
      axi_reset_fall = edge_count;
      if (phase_known) begin
        axi_quiet_from = next_axi_edge(edge_count + 2, 1) + 1;
        axi_reset_edge = next_axi_edge(edge_count + 2, 2);
      end else begin
        axi_quiet_from = NEVER;
        axi_reset_edge = NEVER;
      end

      // Judge the AXI4-Lite ports once the domain's first reset has acted, after edge 4 at the latest
      if (axi_judged_from == NEVER)
        axi_judged_from = phase_known ? axi_quiet_from : edge_count + 5;
    end
    if (axil_aresetn && axi_high_run == 1) begin
      axi_release = edge_count;
      first_axi_after_reset = -1;
      if (joint_reset)
        axi_quiet_until = edge_count + 10;
      else if (phase_known)
        axi_quiet_until = next_axi_edge(edge_count + 2, 2);
      else
        axi_quiet_until = edge_count + 5;
    end

    // Joint reset: the later reset sampled low is edge 0, the first one sampled high restarts the divider
    if (!rst_n && !axil_aresetn) begin
      both_low_run++;
      if (!joint_reset) begin
        joint_reset = 1;
        joint_start = edge_count;
        divider_stopped = 0;
        joint_resets++;

        // With axil_aresetn last or together, the divider keeps the phase that the bench knows up to edge 8
        joint_phase_kept = phase_known && axi_low_run == 1;
        joint_together = (rst_low_run == 1);
        if (joint_phase_kept)
          joint_phase_checks++;

        // The AXI4-Lite domain has taken its reset by the time the divider stops, whatever the start state
        if (axi_quiet_from > edge_count + 9)
          axi_quiet_from = edge_count + 9;
        if (axi_reset_edge > edge_count + 8)
          axi_reset_edge = edge_count + 8;
      end
    end else if (joint_reset) begin
      if (both_low_run < 16)
        fail($sformatf("both resets were low together for only %0d clk cycles (bench error)", both_low_run));
      joint_reset = 0;
      both_low_run = 0;
      divider_stopped = 0;
      restart = edge_count;
      phase_known = 1;
      axi_parity = (edge_count + 4) % 2;
      if (axi_quiet_from > edge_count + 7)
        axi_quiet_from = edge_count + 7;
      if (axi_reset_edge > edge_count + 6)
        axi_reset_edge = edge_count + 6;
    end

    core_in_reset = (rst_low_run >= 5) || (rst_high_run >= 1 && rst_high_run <= 4 && rst_release > 1);
    rsp_in_reset = (rst_low_run >= 5) || (rst_high_run >= 1 && rst_high_run <= 2 && rst_release > 1);
    axi_in_reset = (edge_count >= axi_quiet_from && edge_count <= axi_quiet_until);
    if (core_in_reset)
      reset_seen = 1;

    // Divider phase from axil_phase
    if (joint_reset) begin
      if (joint_phase_kept && edge_count >= joint_start + 2 && edge_count <= joint_start + 8 &&
          (edge_count - 1) % 2 == axi_parity && !phase_changed)
        fail($sformatf("axil_phase held between clk edges %0d and %0d, so the divider did not pass edge %0d of a joint reset in which axil_aresetn fell %s, a clk_axi edge of its phase",
                       edge_count - 1, edge_count, edge_count - 1 - joint_start, joint_together ? "together" : "last"));
      if (phase_changed && last_phase_change == edge_count - 1 && phase_known) begin
        if (joint_double_changes == 0)
          $display("[%0d] note: axil_phase changed at consecutive clk edges %0d and %0d as the joint reset stopped the divider",
                   edge_count, edge_count - 1, edge_count);
        joint_double_changes++;
      end
      if (edge_count > joint_start + 8) begin
        if (axil_phase !== 1'b0 || (phase_changed && edge_count > joint_start + 9))
          fail($sformatf("axil_phase %s %0d clk edges into a joint reset, after the divider must have stopped",
                         phase_word(phase_changed, "is 1"), edge_count - joint_start));
        divider_stopped = 1;
      end else if (phase_changed) begin
        // The divider may stop at any edge up to edge 8 and then holds axil_phase at 0
        if (divider_stopped)
          fail($sformatf("axil_phase changed between clk edges %0d and %0d after clk_axi had stopped",
                         edge_count - 1, edge_count));
        else if (phase_known && (edge_count - 1) % 2 != axi_parity && axil_phase !== 1'b0)
          fail($sformatf("axil_phase rose between clk edges %0d and %0d, out of step with the clk_axi edges",
                         edge_count - 1, edge_count));
        else if (phase_known && (edge_count - 1) % 2 != axi_parity)
          divider_stopped = 1;
      end
    end else if (phase_known && edge_count <= restart + 5) begin
      if (phase_changed != (edge_count == restart + 5))
        fail($sformatf("axil_phase %s between clk edges %0d and %0d, edge 4 after the divider restarted at edge %0d must be its first clk_axi edge",
                       phase_word(phase_changed, "held"), edge_count - 1, edge_count, restart));
      if (edge_count == restart + 5 && phase_changed)
        restarts_checked++;
    end else if (phase_known) begin
      if (phase_changed && last_phase_change == edge_count - 1)
        fail($sformatf("axil_phase changed at consecutive clk edges %0d and %0d, so clk_axi had two edges in a row",
                       edge_count - 1, edge_count));
      else if (phase_changed != ((edge_count - 1) % 2 == axi_parity))
        fail($sformatf("axil_phase %s between clk edges %0d and %0d, so the clk_axi phase moved",
                       phase_word(phase_changed, "held"), edge_count - 1, edge_count));
      if (phase_changed != ((edge_count - 1) % 2 == axi_parity))
        axi_parity = 1 - axi_parity;
    end else if (phase_changed && edge_count > 4 && !$isunknown({axil_phase, axil_phase_before})) begin
      // Learn the phase from the first change, as an integrator would
      // Changes up to edge 4 are ignored, because the reset registers still hold their start state and may
      // stop the divider until then.
      phase_known = 1;
      axi_parity = (edge_count + 1) % 2;
      phase_learned_at = edge_count;
      $display("[%0d] clk_axi phase learned: axil_phase changed between clk edges %0d and %0d, clk_axi edges on %s clk edges",
               edge_count, edge_count - 1, edge_count, parity_word());

      // Place the quiet window of an AXI4-Lite reset that began before the phase was known
      if (!axil_aresetn && axi_quiet_from == NEVER)
        axi_quiet_from = next_axi_edge(axi_reset_fall + 2, 1) + 1;
    end
    if (phase_changed)
      last_phase_change = edge_count;
    is_axi = phase_known && !joint_reset && edge_count >= restart + 4 && (edge_count % 2 == axi_parity);
    if (is_axi) begin
      axi_edge_at = edge_count;
      axi_edge_phase = axil_phase;
    end

    // AXI4-Lite outputs move only after clk_axi edges
    if (axi_outputs() != axi_outputs_before && edge_count >= axi_judged_from) begin
      if (joint_reset && divider_stopped)
        fail("AXI4-Lite outputs changed while clk_axi was stopped by a joint reset");
      else if (phase_known && !joint_reset && edge_count <= restart + 4)
        fail("AXI4-Lite outputs changed before the first clk_axi edge after the divider restarted");
      else if (phase_known && (edge_count - 1) % 2 != axi_parity)
        fail("AXI4-Lite outputs changed after a clk edge that is not a clk_axi edge");
    end
    if (axi_in_reset && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail($sformatf("AXI4-Lite port active while its domain is in reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));

    // A stalled response stays valid and unchanged until it is taken, unless a reset intervenes
    if (is_axi && axil_aresetn && !axi_in_reset && edge_count >= axi_judged_from) begin
      if (write_response_held && (!axil_bvalid || axil_bresp != held_bresp))
        fail($sformatf("write response withdrawn or changed while bready was low (bvalid %b bresp %0d, was %0d)",
                       axil_bvalid, axil_bresp, held_bresp));
      if (read_response_held && (!axil_rvalid || axil_rresp != held_rresp || axil_rdata != held_rdata))
        fail($sformatf("read response withdrawn or changed while rready was low (rvalid %b rdata %08h/%0d, was %08h/%0d)",
                       axil_rvalid, axil_rdata, axil_rresp, held_rdata, held_rresp));
    end
    if (is_axi || !axil_aresetn || axi_in_reset) begin
      write_response_held = is_axi && axil_aresetn && !axi_in_reset && edge_count >= axi_judged_from &&
                            axil_bvalid && !axil_bready;
      read_response_held = is_axi && axil_aresetn && !axi_in_reset && edge_count >= axi_judged_from &&
                           axil_rvalid && !axil_rready;
      held_bresp = axil_bresp;
      held_rresp = axil_rresp;
      held_rdata = axil_rdata;
    end

    // Stall a quarter of the responses in the runs that ask for it
    if (is_axi && response_stalls) begin
      stall_lfsr = {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
      axil_bready <= stall_lfsr[1:0] != 2'b00;
      axil_rready <= stall_lfsr[3:2] != 2'b00;
    end

    // AXI4-Lite domain reset, which takes effect at the second clk_axi edge after edge 2
    if (!axil_aresetn && axi_low_run == 1)
      shadow_reset_at = phase_known ? axi_reset_edge : edge_count;
    if (edge_count == shadow_reset_at) begin
      reset_register_shadow();
      axi_resets++;
    end

    // AXI4-Lite transfers, which the register file still takes until its reset
    if (is_axi && edge_count >= axi_judged_from && (axil_aresetn || edge_count < shadow_reset_at)) begin
      if (axil_rvalid && axil_rready) begin
        if (!read_pending)
          fail("read data with no read outstanding");
        else if (read_checked && ((axil_rdata & read_mask) != (read_expect & read_mask) || axil_rresp != read_response))
          fail($sformatf("read of %03h returned %08h/%0d, expected %08h/%0d", read_address, axil_rdata, axil_rresp,
                         read_expect & read_mask, read_response));
        else if (!read_checked && axil_rresp != OKAY)
          fail($sformatf("read of %03h answered %0d", read_address, axil_rresp));
        if (read_pending && clear_read_counter >= 0) begin
          if (core_reset_last < clear_read_edge) begin
            cleared_events[clear_read_counter] += int'(axil_rdata);
            cleared_events_if[clear_read_counter] += int'(axil_rdata);
          end
          clear_read_counter = -1;
        end
        read_pending = 0;
      end
      if (edge_count == write_accepted_at + 4 && axi_reset_fall < write_accepted_at && !axil_bvalid)
        fail($sformatf("no write response at the clk_axi edge after the write accepted at clk edge %0d",
                       write_accepted_at));
      if (axil_bvalid && axil_bready) begin
        if (!write_pending)
          fail("write response with no write outstanding");
        else if (axil_bresp != write_response)
          fail($sformatf("write response %0d, expected %0d", axil_bresp, write_response));
        write_pending = 0;
        if (route_window)
          close_route_window();
        if (timeout_window && timeout_settles_at == NEVER)
          timeout_settles_at = edge_count + 1;
      end
      if (first_axi_after_reset < 0 && ((axil_arvalid && axil_arready) || (axil_awvalid && axil_awready)))
        first_axi_after_reset = edge_count - axi_release;
      if (axil_arvalid && axil_arready)
        take_read();
      if ((axil_awvalid && axil_awready) != (axil_wvalid && axil_wready))
        fail("AW and W were not accepted in the same cycle");
      if (axil_awvalid && axil_awready)
        take_write();
    end

    // The register file carries out an access that it has seen, although the host withdraws valid for the reset
    if (!axil_aresetn && axi_low_run == 1 && edge_count < shadow_reset_at) begin
      if (axil_arvalid && !(is_axi && axil_arready))
        take_read();
      if (axil_awvalid && !(is_axi && axil_awready))
        take_write(0);
    end

    // Core call ports, judged once reset has acted
    for (int c = 0; c < CORES; c++) begin
      if (core_req_valid[c] && beat_index[c] == 0 && !offering[c]) begin
        offering[c] = 1;
        offer_edge[c] = edge_count;
      end
      if (core_req_valid[c] && core_req_ready[c] && reset_seen) begin
        beats_taken[c]++;
        if (core_in_reset)
          fail($sformatf("core %0d beat accepted while the core domain is in reset", c));
        if (!control_value[0] && edge_count > enable_changed + 12)
          fail($sformatf("core %0d beat accepted while CONTROL.enable is 0", c));
        if (edge_count > reset_fall && first_ready_after_reset < 0 && rst_release > reset_fall)
          first_ready_after_reset = edge_count - rst_release;
        beat_buffer[c][beat_index[c]] = core_req_data[128*c +: 128];
        // Look the route up as the tile does, with beat 0
        if (beat_index[c] == 0) begin
          logic [127:0] beat0;
          beat0 = core_req_data[128*c +: 128];
          beat_started[c] = edge_count;
          beat_outcome_a[c] = outcome_of(beat0[63:32], beat0[31:8], route_old);
          beat_outcome_b[c] = route_window ? outcome_of(beat0[63:32], beat0[31:8], route_new) : beat_outcome_a[c];
        end
        if (beat_index[c] == 2) begin
          beat_index[c] = 0;
          offering[c] = 0;
          call_span[c] = edge_count - offer_edge[c];
          new_call(c);
        end else begin
          beat_index[c]++;
        end
      end
    end

    // Accelerator request ports
    for (int p = 0; p < PORTS; p++) begin
      logic [343:0] request;
      request = acc_req_data[344*p +: 344];
      if (acc_req_valid[p] && (!req_valid_before[p] || (req_valid_before[p] && req_ready_before[p]) ||
                               request != req_data_before[344*p +: 344]))
        req_shown[p] = edge_count;
      if (req_valid_before[p] && !req_ready_before[p] && rst_low_run == 0 && reset_seen &&
          (!acc_req_valid[p] || request != req_data_before[344*p +: 344]))
        fail($sformatf("port %0d request withdrawn or changed before it was accepted", p));
      if (core_in_reset && acc_req_valid[p])
        fail($sformatf("acc_req_valid[%0d] high while the core domain is in reset", p));
      if (acc_req_valid[p] && acc_req_ready[p] && !core_in_reset && reset_seen)
        check_request(p, request);
      if (p == PORTS - 1 && grants_judged)
        judge_grants(edge_count - 4);
    end

    steer_strays();

    // Accelerator response ports
    for (int q = 0; q < PORTS; q++) begin
      if (rsp_in_reset && acc_rsp_ready[q])
        fail($sformatf("acc_rsp_ready[%0d] high while the core domain is in reset", q));
      if (rst_high_run >= 5 && reset_seen && !acc_rsp_ready[q])
        fail($sformatf("acc_rsp_ready[%0d] low out of reset", q));
      if (acc_rsp_valid[q] && acc_rsp_ready[q] && reset_seen) begin
        if (first_rsp_after_reset < 0 && rst_release > reset_fall)
          first_rsp_after_reset = edge_count - rst_release;
        check_response(acc_rsp_data[74*q +: 74]);
      end
    end

    // Slots counted against each core port
    // A result shown on the writeback port has already left its slot.
    for (int c = 0; c < CORES; c++) begin
      int counted;
      int id;
      counted = slots_counted[c];
      id = open_call[c][core_wb_data[72*c + 64 +: 8]];
      if (core_wb_valid[c] && id != 0 && calls.exists(id))
        if (calls[id].issued && !calls[id].timed_out)
          counted--;
      slots_now[c] = counted;
      if (counted > slots_counted_max[c])
        slots_counted_max[c] = counted;
      if (counted > 13 && rst_n && !core_in_reset)
        fail($sformatf("core %0d holds %0d slots of its tile, the cap is 13", c, counted));
    end

    // Writeback ports
    for (int c = 0; c < CORES; c++) begin
      logic [71:0] data;
      data = core_wb_data[72*c +: 72];
      if (core_wb_valid[c] && (!wb_valid_before[c] || wb_ready_before[c] || data != wb_data_before[72*c +: 72]))
        wb_shown[c] = edge_count;
      if (wb_valid_before[c] && !wb_ready_before[c] && rst_low_run == 0 && reset_seen &&
          (!core_wb_valid[c] || data != wb_data_before[72*c +: 72]))
        fail($sformatf("core %0d writeback withdrawn or changed before it was accepted", c));
      if (core_in_reset && (core_wb_valid[c] || core_req_ready[c]))
        fail($sformatf("core %0d port active while the core domain is in reset", c));
      if (core_wb_valid[c] && core_wb_ready[c] && !core_in_reset && reset_seen)
        check_writeback(c, data);
    end

    // Calls left without a writeback after TIMEOUT + 8
    if (strict_timeout && !core_in_reset && rst_n)
      foreach (calls[id])
        if (!calls[id].timed_out && !calls[id].answered && !calls[id].overdue && last_expiry(id) != NEVER &&
            edge_count > last_expiry(id) + 8) begin
          calls[id].overdue = 1;
          fail($sformatf("core %0d thread %0d helper %08h %s has no writeback %0d cycles after its last beat, TIMEOUT is %s",
                         calls[id].core, calls[id].thread, calls[id].helper, place_of(id), edge_count - calls[id].accepted,
                         timeout_of(id)));
        end

    // Core-domain reset
    if (rst_low_run == 1)
      abandon_calls();
    if (rsp_in_reset) begin
      timeouts_seen = 0;
      late_seen = 0;
      stray_seen = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        cleared_events[k] = 0;
        cleared_events_if[k] = 0;
        clear_undecided[k] = 0;
        count_edges[k].delete();
      end
      core_reset_last = edge_count;
      forget_generations();
    end
    if (rst_high_run == 1 && edge_count > 1) begin
      first_ready_after_reset = -1;
      first_rsp_after_reset = -1;
    end
    if (rst_high_run > 8 && abandoned.size() > 0)
      abandoned.delete();

    // Assert axil_aresetn at a set edge, so that its edge 0 is exactly the next one
    if (edge_count == axi_reset_at)
      axil_aresetn <= 1'b0;

    // AXI4-Lite master: abandon on reset, start on a clk_axi edge or with the release
    if (!axil_aresetn && axi_low_run == 1) begin
      if (write_state > 1) begin
        write_result = ABANDONED;
        write_state = 0;
      end
      if (read_state > 1) begin
        read_result = ABANDONED;
        read_state = 0;
      end
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
    end
    begin
      bit start;
      start = is_axi && axil_aresetn && edge_count >= access_from;
      if (write_state == 1 && start) begin
        axil_awaddr <= write_address;
        axil_wdata <= write_data;
        axil_wstrb <= write_strobe;
        axil_awvalid <= 1'b1;
        axil_wvalid <= 1'b1;
        write_state = 2;
        write_waited = 0;
        write_offered_at = edge_count;
      end else if (write_state == 2 && is_axi) begin
        if (axil_awvalid && axil_awready) begin
          axil_awvalid <= 1'b0;
          axil_wvalid <= 1'b0;
          write_state = 3;
          write_waited = 0;
        end
      end else if (write_state == 3 && is_axi) begin
        if (axil_bvalid && axil_bready) begin
          write_result = axil_bresp;
          write_state = 0;
        end
      end
      if (read_state == 1 && start) begin
        axil_araddr <= read_address_request;
        axil_arvalid <= 1'b1;
        read_state = 2;
        read_waited = 0;
      end else if (read_state == 2 && is_axi) begin
        if (axil_arvalid && axil_arready) begin
          axil_arvalid <= 1'b0;
          read_state = 3;
          read_waited = 0;
        end
      end else if (read_state == 3 && is_axi) begin
        if (axil_rvalid && axil_rready) begin
          read_data_result = axil_rdata;
          read_result = axil_rresp;
          read_state = 0;
        end
      end
      if (is_axi && write_state > 1)
        write_waited++;
      if (write_waited > 200) begin
        fail($sformatf("write to %03h got no %s", write_address, write_state == 2 ? "address ready" : "response"));
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
        write_result = ABANDONED;
        write_state = 0;
        write_waited = 0;
      end
      if (is_axi && read_state > 1)
        read_waited++;
      if (read_waited > 200) begin
        fail($sformatf("read of %03h got no %s", read_address_request, read_state == 2 ? "address ready" : "data"));
        axil_arvalid <= 1'b0;
        read_result = ABANDONED;
        read_state = 0;
        read_waited = 0;
      end
    end

    wb_valid_before = core_wb_valid;
    wb_ready_before = core_wb_ready;
    wb_data_before = core_wb_data;
    req_valid_before = acc_req_valid;
    req_ready_before = acc_req_ready;
    req_data_before = acc_req_data;
    axi_outputs_before = axi_outputs();
    axil_phase_before = axil_phase;
    is_axi_edge = is_axi;
  end

  // AXI4-Lite master requests. The monitor carries them out, because under Verilator a
  // process woken by @(posedge clk) can already see that edge's nonblocking updates.
  // Release the AXI4-Lite reset and start every waiting access with it. This drives the ports from the
  // calling task, so that the release and the access reach the same clk edge whatever the process order.
  function automatic void release_axi_now();
    axil_aresetn <= 1'b1;
    if (write_state == 1) begin
      axil_awaddr <= write_address;
      axil_wdata <= write_data;
      axil_wstrb <= write_strobe;
      axil_awvalid <= 1'b1;
      axil_wvalid <= 1'b1;
      write_state = 2;
      write_waited = 0;
    end
    if (read_state == 1) begin
      axil_araddr <= read_address_request;
      axil_arvalid <= 1'b1;
      read_state = 2;
      read_waited = 0;
    end
  endfunction

  task automatic axi_wait();
    do @(posedge clk); while (!is_axi_edge);
  endtask

  task automatic write_access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response, input bit with_release = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_state = 1;
    if (with_release)
      release_axi_now();
    do @(posedge clk); while (write_state != 0);
    response = write_result;
  endtask

  task automatic read_access(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                             input bit with_release = 0);
    read_address_request = address;
    read_state = 1;
    if (with_release)
      release_axi_now();
    do @(posedge clk); while (read_state != 0);
    data = read_data_result;
    response = read_result;
  endtask


  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    write_access(address, data, strobe, response);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    read_access(address, data, response);
  endtask

  // Helpers routed by the standard table, five to a port
  logic [31:0] helpers [15] = '{32'd28, 32'd5, 32'd23, 32'd10, 32'd125, 32'd51, 32'd11, 32'd160, 32'h1234,
                                32'd40, 32'd208, 32'h0FFF, 32'h3FFE, 32'h2000, 32'h3FFD};
  localparam logic [31:0] NO_ROUTE_HELPER = 32'h0BAD;
  localparam logic [31:0] LATE_ROUTE_HELPER = 32'h0777;

  function automatic logic [31:0] route_entry(logic [31:0] helper, int port);
    return {1'b1, 13'd0, 2'(port), 2'b00, helper[13:0]};
  endfunction

  task automatic write_routes();
    for (int k = 0; k < 15; k++)
      write_register(ROUTE0 + 12'(4 * k), route_entry(helpers[k], k % 3));
    write_register(ROUTE0 + 12'd60, route_entry(NO_ROUTE_HELPER, 3));
  endtask

  task automatic enable(bit gate_override = 0);
    write_register(CONTROL, {30'd0, gate_override, 1'b1});
  endtask

  // Core traffic set-up
  task automatic cores_call(int first, int last, int port_mask, int malformed = 0, int unrouted = 0);
    for (int c = first; c <= last; c++) begin
      int n = 0;
      for (int k = 0; k < 15; k++)
        if (port_mask[k % 3])
          cores.helper_list[c][n++] = helpers[k];
      cores.helper_count[c] = n;
      cores.malformed_pct[c] = malformed;
      cores.unrouted_pct[c] = unrouted;
      cores.generate_calls[c] = 1;
    end
  endtask

  task automatic cores_gaps(int percent);
    for (int c = 0; c < CORES; c++)
      cores.beat_gap_pct[c] = percent;
  endtask

  task automatic cores_stop(int first = 0, int last = CORES - 1);
    for (int c = first; c <= last; c++)
      cores.generate_calls[c] = 0;
  endtask

  task automatic accelerators_set(int port, int ready, int latency_min, int latency_max);
    accelerators.ready_pct[port] = ready;
    accelerators.latency_min[port] = latency_min;
    accelerators.latency_max[port] = latency_max;
  endtask

  function automatic bit cores_idle();
    for (int c = 0; c < CORES; c++)
      if (cores.active[c] || cores.script[c].size() > 0)
        return 0;
    return 1;
  endfunction

  // Wait for every call and every response to finish
  task automatic drain(int limit = 3000);
    int waited = 0;
    cores_stop();
    for (int c = 0; c < CORES; c++)
      cores.wb_policy[c] = 0;
    for (int p = 0; p < PORTS; p++) begin
      accelerators.hold[p] = 0;
      if (accelerators.ready_pct[p] == 0)
        accelerators.ready_pct[p] = 100;
    end
    while (waited < limit && !(cores_idle() && open_calls == 0 && live_tags == 0 && accelerators.pending.size() == 0)) begin
      @(posedge clk);
      waited++;
    end
    if (open_calls != 0 || live_tags != 0) begin
      int shown = 0;
      fail($sformatf("drain: %0d calls without writeback and %0d tags unanswered after %0d cycles", open_calls, live_tags, limit));
      for (int c = 0; c < CORES && shown < 8; c++)
        for (int t = 0; t < 256 && shown < 8; t++)
          if (open_call[c][t] != 0) begin
            int id = open_call[c][t];
            $display("  open: core %0d thread %0d helper %08h accepted at %0d issued %0d answered %0d", c, t,
                     calls[id].helper, calls[id].accepted, calls[id].issued, calls[id].answered);
            shown++;
          end
    end
    repeat (20) @(posedge clk);
    $display("[%0d] drained: %0d calls accepted, %0d completed, %0d requests (%0d/%0d/%0d)", edge_count,
             calls_accepted, calls_completed, requests_total, requests_port[0], requests_port[1], requests_port[2]);
  endtask

  // Event counters against what the ports showed, less what clears took out
  // A clear whose write was lost with axil_aresetn may have acted or not, and the value read decides it.
  task automatic check_counters(int held_expected = 0, string after = "");
    logic [31:0] value;
    string suffix = (after == "") ? "" : {", ", after};
    string events [COUNTERS] = '{"calls completed -ETIMEDOUT", "late responses sent", "stray responses sent"};
    for (int k = 0; k < COUNTERS; k++) begin
      int expected = events_seen(k) - cleared_events[k];
      int expected_if = events_seen(k) - cleared_events_if[k];
      read_register(COUNT_TIMEOUT + 12'(4 * k), value);
      if (clear_undecided[k] && value == 32'(expected_if) && expected_if != expected) begin
        $display("[%0d] counters: the clear of %s lost with axil_aresetn acted, %0d read", edge_count, counter_name(k), value);
        cleared_events[k] = cleared_events_if[k];
      end else if (value != 32'(expected)) begin
        if (clear_undecided[k])
          fail($sformatf("%s %0d, expected %0d, or %0d had the clear lost with axil_aresetn acted (%0d %s, %0d cleared)%s",
                         counter_name(k), value, expected, expected_if, events_seen(k), events[k], cleared_events[k],
                         suffix));
        else
          fail($sformatf("%s %0d, expected %0d (%0d %s, %0d cleared)%s", counter_name(k), value, expected,
                         events_seen(k), events[k], cleared_events[k], suffix));
      end else if (clear_undecided[k] && expected_if != expected) begin
        $display("[%0d] counters: the clear of %s lost with axil_aresetn did not act, %0d read", edge_count,
                 counter_name(k), value);
      end
      clear_undecided[k] = 0;
      cleared_events_if[k] = cleared_events[k];
    end
    read_register(HELD, value);
    if (value != 32'(held_expected))
      fail($sformatf("HELD %0d, expected %0d", value, held_expected));
    $display("[%0d] counters: %0d timeouts, %0d late, %0d stray, of which %0d, %0d, %0d cleared", edge_count, timeouts_seen,
             late_seen, stray_seen, cleared_events[0], cleared_events[1], cleared_events[2]);
  endtask

  // Clear a counter with a read of it accepted at the same clk_axi edge, and return the value read
  task automatic clear_with_read(int counter, output logic [31:0] value, input logic [3:0] strobe = 4'hF,
                                 input logic [31:0] data = 32'hFFFF_FFFF);
    logic [1:0] write_response_value;
    logic [1:0] read_response_value;
    logic [11:0] address = COUNT_TIMEOUT + 12'(4 * counter);
    axi_wait();
    fork
      write_access(address, data, strobe, write_response_value);
      read_access(address, value, read_response_value);
    join
    if (write_accepted_at != read_accepted_at)
      fail($sformatf("the clearing write and the read of %s were accepted at clk edges %0d and %0d, not together (bench error)",
                     counter_name(counter), write_accepted_at, read_accepted_at));
    if (write_response_value != OKAY || read_response_value != OKAY)
      fail($sformatf("clear of %s answered %0d, its read %0d", counter_name(counter), write_response_value,
                     read_response_value));
  endtask

  // Clear with a read beside it, both offered so that they are accepted at clk edge clear_at
  task automatic clear_with_read_at(int counter, int clear_at, output logic [31:0] value);
    access_from = clear_at - write_accept_delay;
    clear_with_read(counter, value);
    access_from = 0;
    if (write_accepted_at != clear_at)
      fail($sformatf("the clear of %s placed at clk edge %0d was accepted at %0d (bench error)", counter_name(counter),
                     clear_at, write_accepted_at));
  endtask

  // The first clk_axi edge from earliest on at which axil_phase is sampled as phase
  function automatic int axi_edge_with_phase(int earliest, bit phase);
    int found = next_axi_edge(earliest - 1, 1);
    if ((axi_edge_phase ^ bit'(((found - axi_edge_at) / 2) % 2)) != phase)
      found += 2;
    return found;
  endfunction

  // Stray tags clear of every call in flight
  // A slot holds at most one allocation that acc_req has not shown yet, so a stray takes the generation
  // two past the last one shown. A slot not shown since rst_n has an unknown generation, so its strays
  // move to slot + 16, which no tile has, once a call of the tile is on its way.
  localparam logic [39:0] STRAY_MARK = 40'h53_5452_4159;

  function automatic void forget_generations();
    for (int t = 0; t < 8; t++)
      for (int s = 0; s < 16; s++)
        shown_generation[t][s] = -1;
  endfunction

  function automatic logic [9:0] stray_tag(logic [9:0] tag);
    int tile = int'(tag[9:7]);
    int slot = int'(tag[6:2]);
    if (slot >= 16)
      return tag;
    if (shown_generation[tile][slot] >= 0)
      return {tag[9:2], 2'(shown_generation[tile][slot] + 2)};
    for (int c = 4 * tile; c < 4 * tile + 4; c++)
      if (cores.active[c] || unissued[c].size() > 0)
        return {tag[9:7], 1'b1, tag[5:0]};
    return tag;
  endfunction

  // Retag the queued strays at every edge, since one may wait in the queue while its slot moves on
  function automatic void steer_strays();
    foreach (accelerators.pending[i])
      if (accelerators.pending[i].result[63:24] == STRAY_MARK)
        accelerators.pending[i].tag = stray_tag(accelerators.pending[i].tag);
  endfunction

  // Queue stray responses on one port, which offers them one per clk cycle
  task automatic inject_strays(int count, int port);
    for (int i = 0; i < count; i++) begin
      logic [9:0] tag;
      do
        tag = 10'($urandom_range(1023));
      while (live_tag[tag] != 0);
      accelerators.inject(port, stray_tag(tag), 64'h5354_5241_5900_0000 | 64'(i));
    end
  endtask

  task automatic report_latency();
    $display("[%0d] request latency %0d..%0d cycles, return latency %0d..%0d cycles", edge_count,
             request_latency_min, request_latency_max, return_latency_min, return_latency_max);
  endtask

  // Power-up with both resets, then the standard configuration
  task automatic power_up();
    rst_n <= 1'b0;
    axil_aresetn <= 1'b0;
    repeat (17) @(posedge clk);
    rst_n <= 1'b1;
    repeat (16) @(posedge clk);
    release_axi_now();
    repeat (8) axi_wait();
    $display("[%0d] out of reset, clk_axi edges on %s clk edges", edge_count, parity_word());
  endtask

  task automatic configure(int timeout = 32'h1000, bit gate_override = 0);
    write_routes();
    if (timeout != 32'h1000)
      write_register(TIMEOUT, timeout);
    enable(gate_override);
    $display("[%0d] routing table written, calls enabled", edge_count);
  endtask

  // Run helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [383:0] scripted_call(logic [31:0] helper, logic [7:0] thread, logic [23:0] reserved = '0);
    logic [319:0] args = cores.random_args();
    return {args[319:192], args[191:64], args[63:0], helper, reserved, thread};
  endfunction

  // Send one call from a core and wait for its writeback
  task automatic call_once(int core, logic [31:0] helper, logic [7:0] thread, logic [23:0] reserved = '0);
    int baseline = completed_by_core[core];
    int waited = 0;
    cores.script[core].push_back(scripted_call(helper, thread, reserved));
    while (completed_by_core[core] == baseline && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (completed_by_core[core] == baseline)
      fail($sformatf("core %0d thread %0d helper %08h never completed", core, thread, helper));
  endtask

  function automatic int live_in_tile(int tile);
    int count = 0;
    for (int t = 0; t < 1024; t++)
      if (live_tag[t] != 0 && t[9:7] == 3'(tile))
        count++;
    return count;
  endfunction

  function automatic int total_issued();
    int count = 0;
    for (int c = 0; c < CORES; c++)
      count += issued_by_core[c];
    return count;
  endfunction

  // Wait until no call has issued or completed for a while
  task automatic wait_settled(int quiet, int limit = 1000);
    int stable = 0;
    int waited = 0;
    int last = -1;
    while (stable < quiet && waited < limit) begin
      @(posedge clk);
      waited++;
      if (total_issued() + calls_completed + live_tags == last)
        stable++;
      else
        stable = 0;
      last = total_issued() + calls_completed + live_tags;
    end
  endtask

  // Check that every tile has exactly its 16 slots in use
  function automatic void check_tiles_full(string name);
    for (int t = 0; t < 8; t++)
      if (live_in_tile(t) != 16)
        fail($sformatf("%s: tile %0d has %0d calls in flight, its capacity is 16", name, t, live_in_tile(t)));
  endfunction

  task automatic progress(string name, int cycles, int step = 500);
    for (int done = 0; done < cycles; done += step) begin
      wait_cycles((cycles - done < step) ? cycles - done : step);
      $display("[%0d] %s: %0d calls accepted, %0d completed, %0d requests", edge_count, name,
               calls_accepted, calls_completed, requests_total);
    end
  endtask

  // Scripted calls on every core, to ports 0, 1 and 2 in turn
  logic [31:0] port_helper [PORTS] = '{32'd28, 32'd5, 32'd23};
  logic [31:0] local_helper = NO_ROUTE_HELPER;

  task automatic call_every_core(int count, logic [7:0] first_thread);
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < count; k++)
        cores.script[c].push_back(scripted_call(port_helper[(c + k) % PORTS], first_thread + 8'(k)));
  endtask

  task automatic wait_issued(int target, string name, int limit = 300);
    int waited = 0;
    while (total_issued() < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (total_issued() < target)
      fail($sformatf("%s: %0d calls still waiting to issue after %0d cycles", name, target - total_issued(), limit));
  endtask

  task automatic wait_live(int target, string name, int limit = 200);
    int waited = 0;
    while (live_tags != target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (live_tags != target)
      fail($sformatf("%s: %0d calls in flight after %0d cycles, expected %0d", name, live_tags, limit, target));
  endtask

  task automatic hold_accelerators(bit hold);
    for (int p = 0; p < PORTS; p++) begin
      accelerators_set(p, 100, 1, 1);
      accelerators.hold[p] = hold;
    end
  endtask

  task automatic expect_held(int expected, string name);
    logic [31:0] value;
    read_register(HELD, value);
    if (value != 32'(expected))
      fail($sformatf("HELD %0d %s, expected %0d", value, name, expected));
  endtask

  // Hold every writeback port with a -ENOSYS in its register, so that later results wait in their slots
  task automatic hold_writebacks(logic [7:0] thread);
    int waited = 0;
    for (int c = 0; c < CORES; c++) begin
      cores.wb_release[c] = 0;
      cores.wb_policy[c] = 2;
      cores.script[c].push_back(scripted_call(local_helper, thread));
    end
    while (core_wb_valid != '1 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (core_wb_valid != '1)
      fail($sformatf("writeback ports %08h hold a result after 100 cycles, expected all 32 to hold their -ENOSYS",
                     core_wb_valid));
  endtask

  task automatic release_writebacks();
    for (int c = 0; c < CORES; c++)
      cores.wb_policy[c] = 0;
  endtask

  task automatic assert_axi_reset();
    axil_aresetn <= 1'b0;
  endtask

  // Sustained workload
  task automatic test_workload();
    int figure;
    power_up();
    configure();
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 59);
    cores_call(0, CORES - 1, 3'b111);
    $display("[%0d] workload: 32 cores calling back to back, accelerator latency 1..59", edge_count);
    progress("warm-up", 500);
    window_requests = 0;
    count_window = 1;
    progress("measure", 2000);
    count_window = 0;
    figure = window_requests / 2;
    $display("FIGURE dispatch_per_kcycle %0d", figure);
    report_latency();
    drain();
    check_counters();
  endtask

  // Power virus
  task automatic test_virus();
    power_up();
    configure(32'h1000, 1);
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 2);
    cores_call(0, CORES - 1, 3'b111);
    $display("[%0d] virus: 32 cores back to back, accelerators answer in 1..2 cycles, clock gates open", edge_count);
    $display("FIGURE virus_start_ns %0.3f", $realtime);
    progress("virus", 300);
    window_requests = 0;
    count_window = 1;
    progress("virus", 1500);
    count_window = 0;
    $display("[%0d] virus: %0d calls per 1000 cycles", edge_count, window_requests * 1000 / 1500);
    $display("FIGURE virus_end_ns %0.3f", $realtime);
    drain();
    check_counters();
  endtask

  // Count the data lines of a memory file
  function automatic int data_lines(string path);
    int handle = $fopen(path, "r");
    int count = 0;
    string line;
    if (handle == 0)
      return -1;
    while ($fgets(line, handle) != 0) begin
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == " " || line[i] == "\t")
          continue;
        if ((line[i] >= "0" && line[i] <= "9") || (line[i] >= "a" && line[i] <= "f") || (line[i] >= "A" && line[i] <= "F"))
          count++;
        break;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  // Vectors from the reference model
  task automatic test_vectors();
    logic [31:0] routes [16];
    logic [399:0] vectors [256];
    logic [31:0] route_table [16];
    int route_lines = data_lines("tests/cases/routes.memh");
    int call_lines = data_lines("tests/cases/calls.memh");
    int mismatches = 0;
    if (route_lines != 16 || call_lines != 256) begin
      fail($sformatf("tests/cases/routes.memh has %0d lines (16 needed), calls.memh %0d (256 needed)", route_lines, call_lines));
      return;
    end
    $readmemh("tests/cases/routes.memh", routes);
    $readmemh("tests/cases/calls.memh", vectors);
    power_up();
    cores_gaps(30);
    for (int k = 0; k < 16; k++) begin
      write_register(ROUTE0 + 12'(4 * k), routes[k]);
      route_table[k] = routes[k] & 32'h8003_3FFF;
    end
    enable();
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 20);

    // Compare the model's outcome with the routing rules before sending
    for (int v = 0; v < 256; v++) begin
      logic [7:0] core = vectors[v][399:392];
      logic [127:0] beat0 = vectors[v][391:264];
      int expected = int'(vectors[v][7:0]);
      int outcome = outcome_of(beat0[63:32], beat0[31:8], route_table);
      if (core >= 8'(CORES)) begin
        fail($sformatf("vector %0d names core %0d", v, core));
        continue;
      end
      if (outcome != expected) begin
        mismatches++;
        fail($sformatf("vector %0d expects %s, the routing rules give %s", v, outcome_name(expected), outcome_name(outcome)));
      end
      cores.script[core].push_back({vectors[v][135:8], vectors[v][263:136], beat0});
    end
    $display("[%0d] vectors: 256 calls queued, %0d disagree with the routing rules", edge_count, mismatches);
    while (!cores_idle())
      @(posedge clk);
    drain();
    check_counters();

    // Routed and unrouted helpers of the vector table
    for (int p = 0; p < PORTS; p++)
      for (int k = 15; k >= 0; k--)
        if (outcome_of(32'(route_table[k][13:0]), '0, route_table) == p)
          port_helper[p] = 32'(route_table[k][13:0]);
    for (int k = 15; k >= 0; k--)
      if (outcome_of(32'(route_table[k][13:0]), '0, route_table) == ENOSYS)
        local_helper = 32'(route_table[k][13:0]);

    neighbour_calls(route_table);
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 1);
    writeback_without_ready();
    stray_on_held_results();
    drain();
    check_counters();
  endtask

  // Every one-bit neighbour of every routed helper, from every core
  task automatic neighbour_calls(logic [31:0] route_table [16]);
    logic [13:0] routed [$];
    int unrouted = 0;
    for (int k = 0; k < 16; k++) begin
      logic [13:0] helper = route_table[k][13:0];
      bit known = 0;
      foreach (routed[i])
        if (routed[i] == helper)
          known = 1;
      if (!known && outcome_of(32'(helper), '0, route_table) < PORTS)
        routed.push_back(helper);
    end
    foreach (routed[i])
      for (int b = 0; b < 14; b++)
        if (outcome_of(32'(routed[i] ^ 14'(1 << b)), '0, route_table) == ENOSYS)
          unrouted++;
    for (int c = 0; c < CORES; c++) begin
      int thread = 0;
      foreach (routed[i])
        for (int b = 0; b < 14; b++)
          cores.script[c].push_back(scripted_call(32'(routed[i] ^ 14'(1 << b)), 8'(thread++)));
    end
    $display("[%0d] vectors: %0d neighbours of %0d routed helpers queued on every core, %0d of them unrouted", edge_count,
             14 * routed.size(), routed.size(), unrouted);
    while (!cores_idle())
      @(posedge clk);
    drain();
  endtask

  // Results reach the writeback register while core_wb_ready is low
  task automatic writeback_without_ready();
    for (int c = 0; c < CORES; c++) begin
      logic [7:0] thread = 8'hF0;
      int shown = wb_shown[c];
      int id = 0;
      int waited = 0;
      cores.wb_release[c] = 0;
      cores.wb_policy[c] = 2;
      wait_cycles(2);
      cores.script[c].push_back(scripted_call(port_helper[c % PORTS], thread));
      while (waited < 100 && !(open_call[c][thread] != 0 && calls[open_call[c][thread]].answered)) begin
        @(posedge clk);
        waited++;
      end
      id = open_call[c][thread];
      if (id == 0 || !calls[id].answered) begin
        fail($sformatf("core %0d thread %0d got no response in 100 cycles", c, thread));
        continue;
      end
      while (edge_count < calls[id].answered_at + 6)
        @(posedge clk);
      if (core_wb_ready[c])
        fail($sformatf("core %0d: core_wb_ready high while the core holds it low (bench error)", c));
      if (wb_shown[c] == shown)
        fail($sformatf("core %0d: core_wb_valid still low %0d cycles after the response to thread %0d, with core_wb_ready low and the writeback register empty, expected the result at cycle 3",
                       c, edge_count - calls[id].answered_at, thread));
      else if (wb_shown[c] - calls[id].answered_at != 3)
        fail($sformatf("core %0d: with core_wb_ready low, the result for thread %0d reached core_wb_valid %0d cycles after its response, expected 3",
                       c, thread, wb_shown[c] - calls[id].answered_at));
      cores.wb_policy[c] = 0;
      waited = 0;
      while (open_call[c][thread] != 0 && waited < 20) begin
        @(posedge clk);
        waited++;
      end
    end
    $display("[%0d] vectors: every core got its result on core_wb_valid with core_wb_ready low", edge_count);
  endtask

  // Second responses to results that wait in their slots are strays
  task automatic stray_on_held_results();
    string name = "vectors, second responses to held results";
    int held [$];
    logic [31:0] stray_before;
    logic [31:0] value;
    int base;
    int waited = 0;
    hold_writebacks(8'hE0);
    hold_accelerators(1);
    base = total_issued();
    call_every_core(4, 8'hE4);
    wait_issued(base + 128, name);
    check_tiles_full(name);
    foreach (calls[id])
      if (calls[id].issued && !calls[id].answered)
        held.push_back(id);

    // Answer every call once, so that each result waits in its slot
    hold_accelerators(0);
    wait_live(0, name);
    wait_cycles(8);
    read_register(COUNT_STRAY, stray_before);
    foreach (held[i]) begin
      second_result[held[i]] = ~calls[held[i]].result;
      accelerators.inject(i % PORTS, calls[held[i]].tag, ~calls[held[i]].result);
    end
    while (accelerators.pending.size() != 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);
    read_register(COUNT_STRAY, value);
    if (value - stray_before != 32'(held.size()))
      fail($sformatf("COUNT_STRAY rose by %0d for %0d second responses to results held in their slots, expected %0d",
                     value - stray_before, held.size(), held.size()));
    $display("[%0d] %s: %0d results held, COUNT_STRAY rose by %0d", edge_count, name, held.size(), value - stray_before);
    release_writebacks();
    wait_settled(20);
    second_result.delete();
  endtask

  // Random accelerator back-pressure with timeouts off
  task automatic test_backpressure();
    power_up();
    configure(0);
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 50, 1, 30);
    accelerators.any_response_port = 1;
    cores_call(0, CORES - 1, 3'b111, 2, 2);
    cores_gaps(20);
    for (int t = 0; t < 8; t++)
      cores.wb_policy[4 * t + t % 4] = 1;
    $display("[%0d] backpressure: acc_req_ready random at 50%%, responses on any port, timeouts off", edge_count);
    progress("backpressure", 2500);
    for (int p = 0; p < PORTS; p++)
      accelerators.ready_pct[p] = 90;
    window_requests = 0;
    count_window = 1;
    progress("backpressure at 90%", 500);
    count_window = 0;
    $display("[%0d] backpressure: %0d calls per 1000 cycles with ready at 90%%", edge_count, window_requests * 2);
    drain(4000);
    report_latency();
    check_counters();
    test_queues();
    drain();
    check_counters();
  endtask

  // Core of a tile-interleaved order, so that three neighbours in it sit in three tiles
  function automatic int core_in_turn(int position);
    return 4 * (position % 8) + (position / 8) % 4;
  endfunction

  // A scripted call from core c to one port, on a thread of its own
  int script_thread [CORES];

  function automatic logic [383:0] port_call(int c, int port);
    logic [7:0] thread = 8'(128 + script_thread[c] % 128);
    script_thread[c]++;
    request_edge[c][thread] = -1;
    return scripted_call(helpers[port + 3 * $urandom_range(4)], thread);
  endfunction

  // Open calls of core k in every tile
  function automatic int open_in_column(int k);
    int count = 0;
    for (int t = 0; t < 8; t++)
      for (int thread = 0; thread < 256; thread++)
        if (open_call[4 * t + k][thread] != 0)
          count++;
    return count;
  endfunction

  task automatic wait_accepted(int core [3], int target [3], int count, string name, int limit = 150);
    int waited = 0;
    bit done = 0;
    while (!done && waited < limit) begin
      done = 1;
      for (int j = 0; j < count; j++)
        if (accepted_by_core[core[j]] < target[j])
          done = 0;
      if (!done) begin
        @(posedge clk);
        waited++;
      end
    end
    for (int j = 0; j < count; j++)
      if (accepted_by_core[core[j]] < target[j])
        fail($sformatf("%s: core %0d still had %0d of its calls to send after %0d cycles, expected none", name, core[j],
                       target[j] - accepted_by_core[core[j]], limit));
  endtask

  task automatic wait_completed(int core [3], int target [3], int count, string name, int limit = 200);
    int waited = 0;
    bit done = 0;
    while (!done && waited < limit) begin
      done = 1;
      for (int j = 0; j < count; j++)
        if (completed_by_core[core[j]] < target[j])
          done = 0;
      if (!done) begin
        @(posedge clk);
        waited++;
      end
    end
    for (int j = 0; j < count; j++)
      if (completed_by_core[core[j]] < target[j])
        fail($sformatf("%s: core %0d still waited for %0d writebacks after %0d cycles, expected none", name, core[j],
                       target[j] - completed_by_core[core[j]], limit));
  endtask

  // Two calls of one core wait for one stopped port, three tiles on three ports at a time
  // Five calls fill the port's output FIFO, so that the sixth (A) and seventh (B) wait in the
  // core's two assembly registers and the eighth (C) must wait at the core port. In the second
  // round A is sent after a pause, and every core has sent an odd number of calls since its
  // first round, so that A and B sit in the other registers.
  int round_mark [CORES];

  task automatic shift_registers();
    int target [CORES];
    int waited = 0;
    bit done = 0;
    for (int c = 0; c < CORES; c++) begin
      target[c] = completed_by_core[c];
      if ((accepted_by_core[c] - round_mark[c]) % 2 == 0) begin
        cores.script[c].push_back(port_call(c, c % PORTS));
        target[c]++;
      end
    end
    while (!done && waited < 100) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int c = 0; c < CORES; c++)
        if (completed_by_core[c] < target[c])
          done = 0;
    end
  endtask

  task automatic same_port_round(int first, int turn, bit second);
    int core [3];
    int port [3];
    int count = 0;
    int base [3];
    int target [3];
    int done [3];
    int taken [3];
    logic [383:0] call;
    logic [7:0] thread_a [3];
    logic [7:0] thread_b [3];
    logic [7:0] thread_c [3];
    string name = $sformatf("first same-port round at %0d", first);
    if (second)
      name = $sformatf("second same-port round at %0d", first);
    for (int j = 0; j < 3 && first + j < CORES; j++) begin
      core[count] = core_in_turn(first + j);
      port[count] = (j + turn) % PORTS;
      count++;
    end

    for (int j = 0; j < count; j++) begin
      round_mark[core[j]] = accepted_by_core[core[j]];
      base[j] = accepted_by_core[core[j]];
      done[j] = completed_by_core[core[j]] + 8;
    end

    // Stop the ports and queue five calls and the first waiting one
    for (int j = 0; j < count; j++)
      accelerators.ready_pct[port[j]] = 0;
    wait_cycles(2);
    for (int j = 0; j < count; j++) begin
      for (int k = 0; k < 5; k++)
        cores.script[core[j]].push_back(port_call(core[j], port[j]));
      target[j] = base[j] + 5;
      if (!second) begin
        call = port_call(core[j], port[j]);
        thread_a[j] = call[7:0];
        cores.script[core[j]].push_back(call);
        target[j]++;
      end
    end
    wait_accepted(core, target, count, name);
    wait_cycles(4);
    if (second) begin
      for (int j = 0; j < count; j++) begin
        call = port_call(core[j], port[j]);
        thread_a[j] = call[7:0];
        cores.script[core[j]].push_back(call);
        target[j]++;
      end
      wait_accepted(core, target, count, name);
      wait_cycles(2);
    end

    // Send B while A waits, and check that its beats are taken back to back
    for (int j = 0; j < count; j++) begin
      call = port_call(core[j], port[j]);
      thread_b[j] = call[7:0];
      cores.script[core[j]].push_back(call);
      target[j]++;
    end
    wait_accepted(core, target, count, name);
    for (int j = 0; j < count; j++)
      if (call_span[core[j]] != 2)
        fail($sformatf("core %0d: thread %0d was taken %0d cycles after its beat 0 was offered with one call waiting, expected 2 (beats on consecutive cycles)",
                       core[j], thread_b[j], call_span[core[j]]));

    // Offer C while A and B wait, and check that none of its beats is taken
    for (int j = 0; j < count; j++) begin
      call = port_call(core[j], port[j]);
      thread_c[j] = call[7:0];
      cores.script[core[j]].push_back(call);
      taken[j] = beats_taken[core[j]];
    end
    wait_cycles(6);
    for (int j = 0; j < count; j++)
      if (beats_taken[core[j]] != taken[j])
        fail($sformatf("core %0d: %0d beats of thread %0d were taken while threads %0d and %0d waited for stopped port %0d, expected none",
                       core[j], beats_taken[core[j]] - taken[j], thread_c[j], thread_a[j], thread_b[j], port[j]));

    // Restart the ports: A and B reach them on consecutive cycles
    for (int j = 0; j < count; j++)
      accelerators.ready_pct[port[j]] = 100;
    wait_completed(core, done, count, name);
    for (int j = 0; j < count; j++) begin
      int edge_a = request_edge[core[j]][thread_a[j]];
      int edge_b = request_edge[core[j]][thread_b[j]];
      if (edge_a < 0 || edge_b != edge_a + 1)
        fail($sformatf("core %0d: threads %0d and %0d waited together for port %0d and reached it at cycles %0d and %0d, expected consecutive cycles",
                       core[j], thread_a[j], thread_b[j], port[j], edge_a, edge_b));
    end
    $display("[%0d] backpressure: %s, cores %0d, %0d, %0d on ports %0d, %0d, %0d, A and B at cycles +%0d, +%0d, +%0d",
             edge_count, name, core[0], core[1], count > 2 ? core[2] : -1, port[0], port[1], count > 2 ? port[2] : -1,
             request_edge[core[0]][thread_b[0]] - request_edge[core[0]][thread_a[0]],
             request_edge[core[1]][thread_b[1]] - request_edge[core[1]][thread_a[1]],
             count > 2 ? request_edge[core[2]][thread_b[2]] - request_edge[core[2]][thread_a[2]] : 0);
  endtask

  // The younger of two waiting calls goes to a port of its own
  // Ports a, b and c restart in turn. The cores behind a and b find the port of their younger
  // call still stopped when their older call issues, the core behind c finds it free.
  task automatic next_port_round(int round);
    int core [3];
    int port [3];
    int second_port [3];
    int target [3];
    int done [3];
    string name = $sformatf("next-port round %0d", round);
    for (int j = 0; j < 3; j++) begin
      core[j] = core_in_turn((2 * round + j) % CORES);
      port[j] = (round + j) % PORTS;
      second_port[j] = (round + j + 1) % PORTS;
    end
    for (int p = 0; p < PORTS; p++)
      accelerators.ready_pct[p] = 0;
    wait_cycles(2);
    for (int j = 0; j < 3; j++) begin
      target[j] = accepted_by_core[core[j]] + 7;
      done[j] = completed_by_core[core[j]] + 7;
      for (int k = 0; k < 6; k++)
        cores.script[core[j]].push_back(port_call(core[j], port[j]));
      cores.script[core[j]].push_back(port_call(core[j], second_port[j]));
    end
    wait_accepted(core, target, 3, name);
    wait_cycles(4);
    for (int j = 0; j < 3; j++) begin
      accelerators.ready_pct[port[j]] = 100;
      wait_cycles(6);
    end
    wait_completed(core, done, 3, name);
    $display("[%0d] backpressure: %s, cores %0d, %0d, %0d sent their last call to port %0d, %0d, %0d",
             edge_count, name, core[0], core[1], core[2], second_port[0], second_port[1], second_port[2]);
  endtask

  // Each core of every tile at its slot cap with its writeback held, then writebacks taken one or two at a time
  task automatic cap_round(int k);
    int issued [8];
    int completed [8];
    int most;
    int waited = 0;
    bit full = 0;
    int releases [2] = '{1, 2};
    for (int t = 0; t < 8; t++) begin
      cores.wb_policy[4 * t + k] = 2;
      cores.wb_release[4 * t + k] = 0;
      cores_call(4 * t + k, 4 * t + k, 3'b111);
    end
    while (!full && waited < 200) begin
      @(posedge clk);
      waited++;
      full = 1;
      for (int t = 0; t < 8; t++)
        if (slots_now[4 * t + k] < 13)
          full = 0;
    end
    wait_cycles(4);
    for (int t = 0; t < 8; t++)
      if (slots_now[4 * t + k] != 13)
        fail($sformatf("core %0d holds %0d slots with its writeback held and calls waiting, expected its cap of 13",
                       4 * t + k, slots_now[4 * t + k]));

    // Take one or two writebacks; the same number of calls must issue, and no more
    foreach (releases[r]) begin
      for (int t = 0; t < 8; t++) begin
        issued[t] = issued_by_core[4 * t + k];
        completed[t] = completed_by_core[4 * t + k];
        cores.wb_release[4 * t + k] = releases[r];
      end
      wait_cycles(20);
      for (int t = 0; t < 8; t++) begin
        int c = 4 * t + k;
        int taken = completed_by_core[c] - completed[t];
        if (taken == 0)
          fail($sformatf("core %0d: no writeback taken in %0d ready cycles at its cap, expected at least one", c, releases[r]));
        else if (issued_by_core[c] - issued[t] != taken)
          fail($sformatf("core %0d issued %0d calls after %0d of its writebacks were taken at its cap, expected %0d",
                         c, issued_by_core[c] - issued[t], taken, taken));
      end
    end

    // Let the held results go
    for (int t = 0; t < 8; t++) begin
      cores_stop(4 * t + k, 4 * t + k);
      cores.wb_policy[4 * t + k] = 0;
    end
    waited = 0;
    while (waited < 200 && open_in_column(k) > 0) begin
      @(posedge clk);
      waited++;
    end
    most = 0;
    for (int t = 0; t < 8; t++)
      if (slots_counted_max[4 * t + k] > most)
        most = slots_counted_max[4 * t + k];
    $display("[%0d] backpressure: core %0d of every tile held 13 slots, at most %0d, and issued one call for each writeback taken",
             edge_count, k, most);
  endtask

  // Two or three results of every core wait in their slots while its writeback is held
  task automatic held_results_round(int shift);
    int completed [CORES];
    int waited = 0;
    bit done = 0;
    for (int p = 0; p < PORTS; p++)
      accelerators.hold[p] = 1;
    for (int c = 0; c < CORES; c++) begin
      int calls_sent = 3 + (c + shift) % 2;
      cores.wb_policy[c] = 2;
      cores.wb_release[c] = 0;
      completed[c] = completed_by_core[c] + calls_sent;
      for (int n = 0; n < calls_sent; n++)
        cores.script[c].push_back(port_call(c, n % PORTS));
    end
    wait_settled(10, 200);
    for (int p = 0; p < PORTS; p++)
      accelerators.hold[p] = 0;
    while (waited < 200 && accelerators.pending.size() > 0) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(6);
    for (int c = 0; c < CORES; c++)
      cores.wb_policy[c] = 0;
    waited = 0;
    while (!done && waited < 100) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int c = 0; c < CORES; c++)
        if (completed_by_core[c] < completed[c])
          done = 0;
    end
    for (int c = 0; c < CORES; c++)
      if (completed_by_core[c] < completed[c])
        fail($sformatf("core %0d still waited for %0d writebacks 100 cycles after its held results were released, expected none", c,
                       completed[c] - completed_by_core[c]));
    $display("[%0d] backpressure: cores %0d and %0d of every tile had two results wait in their slots, the other two three",
             edge_count, shift, shift + 2);
  endtask

  // Wait until core k of every tile has issued its calls up to target
  task automatic wait_round_issued(int k, int target [8], int limit = 60);
    int waited = 0;
    bit done = 0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int t = 0; t < 8; t++)
        if (issued_by_core[4 * t + k] < target[t])
          done = 0;
    end
  endtask

  // Every slot of every tile times out with a call of core k, then slots 13 to 15 take the next core's calls
  // Each slot that timed out stays held until its late response, so the next core can only take
  // the slots whose late responses were released, whatever the order in which slots are allocated.
  // Every port holds its responses, and the model answers the calls of chosen slots on request.
  task automatic timeout_round(int k);
    int next = (k + 1) % 4;
    int target [8];
    int used [8];
    int waited = 0;
    bit done = 0;
    for (int p = 0; p < PORTS; p++)
      accelerators.hold[p] = 1;
    for (int t = 0; t < 8; t++) begin
      target[t] = completed_by_core[4 * t + k] + 16;
      for (int n = 0; n < 16; n++)
        cores.script[4 * t + k].push_back(port_call(4 * t + k, (n + t) % PORTS));
    end
    while (!done && waited < 200) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int t = 0; t < 8; t++)
        if (completed_by_core[4 * t + k] < target[t])
          done = 0;
    end
    for (int t = 0; t < 8; t++) begin
      logic [15:0] slots = '0;
      if (completed_by_core[4 * t + k] < target[t])
        fail($sformatf("core %0d got %0d of its 16 -ETIMEDOUT with its calls held and TIMEOUT %0d, expected all", 4 * t + k,
                       16 - target[t] + completed_by_core[4 * t + k], timeout_value));
      foreach (calls[id])
        if (calls[id].core == 4 * t + k && calls[id].issued && calls[id].timed_out)
          slots[calls[id].tag[5:2]] = 1'b1;
      used[t] = $countones(slots);
    end
    answer_high_slots();

    // The next core's first result fills its writeback register, so that the results of its next
    // three calls, which can only take slots 13 to 15, wait there
    for (int t = 0; t < 8; t++) begin
      int c = 4 * t + next;
      target[t] = issued_by_core[c] + 1;
      cores.wb_policy[c] = 2;
      cores.wb_release[c] = 0;
      cores.script[c].push_back(port_call(c, t % PORTS));
    end
    wait_round_issued(next, target);
    answer_high_slots();
    for (int t = 0; t < 8; t++) begin
      int c = 4 * t + next;
      target[t] = issued_by_core[c] + 3;
      for (int n = 0; n < 3; n++)
        cores.script[c].push_back(port_call(c, (n + t) % PORTS));
    end
    wait_round_issued(next, target);
    answer_high_slots();
    for (int t = 0; t < 8; t++)
      cores.wb_policy[4 * t + next] = 0;

    // Release the other late responses
    for (int p = 0; p < PORTS; p++)
      accelerators.hold[p] = 0;
    waited = 0;
    while (waited < 100 && live_tags > 0) begin
      @(posedge clk);
      waited++;
    end
    $display("[%0d] backpressure: core %0d of each tile timed out in %0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d slots, core %0d took slots 13 to 15",
             edge_count, k, used[0], used[1], used[2], used[3], used[4], used[5], used[6], used[7], next);
  endtask

  // Answer the calls in slots 13 to 15 of every tile and wait for the answers to arrive
  task automatic answer_high_slots();
    int waited = 0;
    bit done = 0;
    for (int s = 13; s < 16; s++)
      void'(accelerators.release_slot(s));
    while (!done && waited < 60) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int t = 0; t < 8; t++)
        if (live_in_tile(t) > 13)
          done = 0;
    end
    wait_cycles(4);
  endtask

  // Late responses reach every core's -ETIMEDOUT while they wait in their slots for the writeback
  task automatic late_while_held_round();
    int target [CORES];
    int waited = 0;
    bit done = 0;
    for (int c = 0; c < CORES; c++) begin
      target[c] = issued_by_core[c] + 1;
      cores.wb_policy[c] = 2;
      cores.wb_release[c] = 0;
      cores.script[c].push_back(port_call(c, c % PORTS));
    end
    while (!done && waited < 60) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int c = 0; c < CORES; c++)
        if (issued_by_core[c] < target[c])
          done = 0;
    end
    wait_cycles(6);

    // Three calls of each core time out behind its full writeback register
    for (int p = 0; p < PORTS; p++)
      accelerators.hold[p] = 1;
    for (int c = 0; c < CORES; c++) begin
      target[c] = completed_by_core[c] + 4;
      for (int n = 0; n < 3; n++)
        cores.script[c].push_back(port_call(c, n));
    end
    wait_settled(10, 100);
    wait_cycles(int'(timeout_value) + 8);

    // Release the late responses, then the writebacks
    for (int p = 0; p < PORTS; p++)
      accelerators.hold[p] = 0;
    waited = 0;
    while (waited < 100 && live_tags > 0) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    for (int c = 0; c < CORES; c++)
      cores.wb_policy[c] = 0;
    waited = 0;
    done = 0;
    while (!done && waited < 100) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int c = 0; c < CORES; c++)
        if (completed_by_core[c] < target[c])
          done = 0;
    end
    for (int c = 0; c < CORES; c++)
      if (completed_by_core[c] < target[c])
        fail($sformatf("core %0d still waited for %0d -ETIMEDOUT 100 cycles after its writeback was released, expected none",
                       c, target[c] - completed_by_core[c]));
    $display("[%0d] backpressure: every core had three -ETIMEDOUT wait in their slots while their late responses came, %0d late so far",
             edge_count, late_seen);
  endtask

  // Queues at stopped ports, slot caps and results waiting in slots, all cores in turn
  task automatic test_queues();
    int covered [8];
    for (int p = 0; p < PORTS; p++) begin
      accelerators_set(p, 100, 1, 3);
      accelerators.hold[p] = 0;
    end
    cores_gaps(0);
    for (int c = 0; c < CORES; c++)
      script_thread[c] = 0;
    $display("[%0d] backpressure: queues at stopped ports, three tiles at a time", edge_count);
    for (int first = 0; first < CORES; first += 3)
      same_port_round(first, first / 3, 0);
    for (int round = 0; round < 16; round++)
      next_port_round(round);
    shift_registers();
    for (int first = 0; first < CORES; first += 3)
      same_port_round(first, first / 3 + 1, 1);
    write_register(TIMEOUT, 32);
    timeouts_allowed = 1;
    for (int k = 0; k < 4; k++)
      timeout_round(k);
    late_while_held_round();
    write_register(TIMEOUT, 0);
    timeouts_allowed = 0;
    for (int k = 0; k < 4; k++)
      cap_round(k);
    held_results_round(0);
    held_results_round(1);
    for (int t = 0; t < 8; t++) begin
      covered[t] = 0;
      for (int s = 0; s < 16; s++)
        for (int k = 0; k < 4; k++)
          covered[t] += int'(slot_waited[t][s][k]);
    end
    $display("[%0d] backpressure: results waited in their slots for %0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d of the 64 slot and core pairs of tiles 0 to 7",
             edge_count, covered[0], covered[1], covered[2], covered[3], covered[4], covered[5], covered[6], covered[7]);
  endtask

  // Answer at once every call in the slots of one parity, in every tile
  function automatic void answer_parity(int parity);
    for (int s = parity; s < 16; s += 2)
      void'(accelerators.release_slot(s));
  endfunction

  // Half the slots keep their calls while the other half take new calls under a new TIMEOUT
  // The kept slots are those of one parity, so that two calls with kept_parity 1 and 0 test every slot both ways.
  // The clock gates must not change the outcome, so one of the two calls holds them open (gate_override).
  task automatic timeout_per_call(int kept_parity, bit gate_override);
    string name = {"timeout, ", kept_parity ? "odd" : "even", " slots kept", gate_override ? ", clock gates open" : ""};
    int freed_parity = 1 - kept_parity;
    int base;
    int timeouts;
    int waited;

    // Fill every slot with TIMEOUT 150
    enable(gate_override);
    write_register(TIMEOUT, 150);
    hold_accelerators(1);
    base = total_issued();
    timeouts = timeouts_seen;
    call_every_core(4, 8'h90);
    wait_issued(base + 128, name);
    check_tiles_full({name, ", after late responses freed every slot"});
    expect_held(0, "with every slot in flight");

    // Free the other parity and keep calling into it with timeouts off until the kept calls expire
    // The new calls issue in most cycles up to the expiry, so that any slot that takes the timeout setting of
    // a later call misses its own.
    answer_parity(freed_parity);
    wait_live(64, name);
    write_register(TIMEOUT, 0);
    if (timeouts_seen != timeouts)
      fail($sformatf("%s: %0d calls timed out before the new calls (bench error)", name, timeouts_seen - timeouts));
    base = total_issued();
    cores_call(0, CORES - 1, 3'b111);
    waited = 0;
    while (timeouts_seen < timeouts + 64 && waited < 300) begin
      @(posedge clk);
      answer_parity(freed_parity);
      waited++;
    end
    cores_stop();
    waited = 0;
    while (!(cores_idle() && open_calls == 0 && live_tags == 64) && waited < 100) begin
      @(posedge clk);
      answer_parity(freed_parity);
      waited++;
    end
    wait_cycles(10);
    expect_held(64, "with the kept calls timed out and the new ones answered");
    $display("[%0d] %s: %0d kept calls with TIMEOUT 150 timed out among %0d new calls with timeouts off", edge_count,
             name, timeouts_seen - timeouts, total_issued() - base);

    // Hold calls with timeouts off in the freed slots, and call into the timed-out slots with TIMEOUT 60
    base = total_issued();
    call_every_core(2, 8'hA0);
    wait_issued(base + 64, name);
    check_tiles_full(name);
    answer_parity(kept_parity);
    wait_live(64, name);
    write_register(TIMEOUT, 60);
    base = total_issued();
    timeouts = timeouts_seen;
    call_every_core(2, 8'hB0);
    wait_issued(base + 64, name);
    check_tiles_full(name);

    // The new calls time out, the calls with timeouts off stay in flight
    waited = 0;
    while (timeouts_seen < timeouts + 64 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    expect_held(64, "with the new calls timed out and the calls with timeouts off in flight");
    check_tiles_full(name);
    $display("[%0d] %s: %0d new calls with TIMEOUT 60 timed out, the calls with timeouts off are still in flight",
             edge_count, name, timeouts_seen - timeouts);
    drain();
    enable();
    check_counters();
  endtask

  // Every slot taken by a call that is issued as its timeout expires, then freed by its late response
  // With TIMEOUT 2 a call can issue only in the cycle of its expiry, when the grant wins over the timeout.
  task automatic late_after_expired_issue();
    string name = "timeout, calls issued as their timeout expires";
    int expired = issued_expired;
    write_register(TIMEOUT, 2);
    hold_accelerators(1);
    cores_call(0, CORES - 1, 3'b111);
    wait_cycles(150);
    cores_stop();
    wait_settled(20);
    check_tiles_full({name, ", after the late responses of the short timeouts"});
    expect_held(128, "with every slot held by a call issued as its timeout expired");
    hold_accelerators(0);
    wait_live(0, name);
    $display("[%0d] %s: %0d calls issued with an expired timeout, every slot freed by its late response", edge_count,
             name, issued_expired - expired);
  endtask

  // Late responses while the -ETIMEDOUT of every slot waits for the writeback register
  // The slots of late_parity get their late responses then, the others once their -ETIMEDOUT has been written back.
  task automatic late_while_pending(int late_parity);
    string name = $sformatf("timeout, %0s slots answered late with the writebacks held", late_parity ? "odd" : "even");
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] stray_before;
    logic [31:0] value;
    int base;
    int timeouts;
    write_register(TIMEOUT, 70);
    hold_writebacks(8'hC0);
    hold_accelerators(1);
    base = total_issued();
    call_every_core(4, 8'hC4);
    wait_issued(base + 128, name);
    check_tiles_full({name, ", after late responses freed every slot"});
    wait_cycles(80);
    expect_held(128, "with every slot timed out and its -ETIMEDOUT waiting for the writeback register");

    // Late responses to half the slots while their -ETIMEDOUT waits
    read_register(COUNT_LATE, late_before);
    read_register(COUNT_STRAY, stray_before);
    for (int s = late_parity; s < 16; s += 2)
      void'(accelerators.release_slot(s));
    wait_live(64, name);
    wait_cycles(8);
    read_register(COUNT_LATE, late_after);
    if (late_after - late_before != 32'd64)
      fail($sformatf("COUNT_LATE rose by %0d for 64 late responses to slots whose -ETIMEDOUT waited for the writeback register, expected 64",
                     late_after - late_before));
    read_register(COUNT_STRAY, value);
    if (value != stray_before)
      fail($sformatf("COUNT_STRAY rose by %0d for late responses to slots whose -ETIMEDOUT waited for the writeback register, expected 0",
                     value - stray_before));
    expect_held(64, "after late responses to half the slots, while every -ETIMEDOUT still waits for the writeback register");
    $display("[%0d] %s: COUNT_LATE rose by %0d", edge_count, name, late_after - late_before);

    // Deliver every -ETIMEDOUT, then the other half's late responses
    timeouts = timeouts_seen;
    release_writebacks();
    wait_settled(20);
    if (timeouts_seen != timeouts + 128)
      fail($sformatf("%s: %0d of 128 calls completed -ETIMEDOUT", name, timeouts_seen - timeouts));
    expect_held(64, "after every -ETIMEDOUT was written back, with half the slots waiting for their late responses");
    hold_accelerators(0);
    wait_live(0, name);
    wait_cycles(8);
    expect_held(0, "after every late response");
    $display("[%0d] %s: %0d -ETIMEDOUT written back, every slot freed", edge_count, name, timeouts_seen - timeouts);
  endtask

  // Single events around a clear of COUNT_TIMEOUT or COUNT_LATE
  localparam int EDGE_CORE = 9;
  localparam int EDGE_TIMEOUT = 12;
  int edge_thread = 200;
  int call_push_delay = 3;

  function automatic string edge_offset(int offset);
    if (offset == 0)
      return "W";
    return (offset < 0) ? $sformatf("W-%0d", -offset) : $sformatf("W+%0d", offset);
  endfunction

  // Send a call from core 9 to port 1, which holds its answer, at clk edge push_at
  task automatic held_call(input int push_at, output int last_beat, output logic [9:0] tag);
    logic [7:0] thread = 8'(edge_thread);
    int issued = issued_by_core[EDGE_CORE];
    int waited = 0;
    edge_thread++;
    while (edge_count < push_at)
      @(posedge clk);
    cores.script[EDGE_CORE].push_back(scripted_call(helpers[1], thread));
    while (issued_by_core[EDGE_CORE] == issued && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    last_beat = (open_call[EDGE_CORE][thread] != 0) ? calls[open_call[EDGE_CORE][thread]].accepted : -1;
    tag = last_tag[EDGE_CORE];
  endtask

  // Let the held answer in, and wait until it is taken
  task automatic answer_held(logic [9:0] tag);
    int waited = 0;
    accelerators.release_tag(tag, edge_count + 3);
    while (live_tag[tag] != 0 && waited < 50) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Read the counter beside its clear at W and after it, with one event counted at W + offset
  // The read at W returns the events counted from the clear before it to W-1, and the read at R those counted
  // at W to R-1. So the event is taken out when it is counted before W, and kept when it is counted at W or later.
  task automatic check_exact_clear(int counter, string name, int offset, bit phase, int since, int clear_at,
                                   logic [31:0] beside);
    logic [31:0] value;
    int expected;
    string where = edge_offset(offset);
    if (write_accepted_phase != phase || count_edges[counter].size() == 0 ||
        count_edges[counter][$] != clear_at + offset)
      fail($sformatf("%s placed at %s of a clear at clk edge %0d with axil_phase %b was counted at edge %0d, the clear had axil_phase %b (bench error)",
                     name, where, clear_at, phase, count_edges[counter].size() ? count_edges[counter][$] : -1,
                     write_accepted_phase));
    expected = counted_between(counter, since, clear_at - 1);
    if (beside != 32'(expected))
      fail($sformatf("%s read %0d beside its clear at clk edge %0d, axil_phase %b, with one %s counted at %s, expected %0d",
                     counter_name(counter), beside, clear_at, phase, name, where, expected));
    while (edge_count < clear_at + 3)
      @(posedge clk);
    read_register(COUNT_TIMEOUT + 12'(4 * counter), value);
    expected = counted_between(counter, clear_at, read_accepted_at - 1);
    if (value != 32'(expected))
      fail($sformatf("%s read %0d at clk edge %0d after its clear at %0d, axil_phase %b, with one %s counted at %s, expected %0d",
                     counter_name(counter), value, read_accepted_at, clear_at, phase, name, where, expected));
    $display("[%0d] timeout: %s cleared at clk edge %0d, axil_phase %b, one %s counted at %s, read %0d beside the clear and %0d at edge %0d",
             edge_count, counter_name(counter), clear_at, phase, name, where, beside, value, read_accepted_at);
  endtask

  // A -ETIMEDOUT with a free writeback, placed by its call's last beat
  task automatic timeout_at_clear(int offset, bit phase);
    int clear_at = axi_edge_with_phase(edge_count + EDGE_TIMEOUT + 16, phase);
    int last_beat = clear_at + offset - EDGE_TIMEOUT - TIMEOUT_LOAD_DELAY - TIMEOUT_COUNT_DELAY;
    int since = clear_edge[0];
    int accepted;
    logic [9:0] tag;
    logic [31:0] value;
    held_call(last_beat - call_push_delay, accepted, tag);
    if (accepted != last_beat)
      fail($sformatf("the call placed for a last beat at clk edge %0d had it at %0d (bench error)", last_beat, accepted));
    clear_with_read_at(0, clear_at, value);
    check_exact_clear(0, "-ETIMEDOUT", offset, phase, since, clear_at, value);
    answer_held(tag);
  endtask

  // A -ETIMEDOUT that waits for a held writeback, placed by the edge at which the core takes the result before it
  // The -ETIMEDOUT follows from its slot at that edge, as results do (Masbate-HDU specification, Return path).
  task automatic timeout_at_release(int offset, bit phase);
    logic [7:0] thread = 8'(edge_thread);
    int clear_at;
    int since;
    int accepted;
    int waited = 0;
    logic [9:0] tag;
    logic [31:0] value;
    edge_thread++;
    cores.wb_policy[EDGE_CORE] = 2;
    cores.script[EDGE_CORE].push_back(scripted_call(helpers[0], thread));
    while (!core_wb_valid[EDGE_CORE] && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    held_call(edge_count + 1, accepted, tag);
    wait_cycles(EDGE_TIMEOUT + 8);
    clear_at = axi_edge_with_phase(edge_count + 12, phase);
    since = clear_edge[0];
    cores.wb_ready_from[EDGE_CORE] = clear_at + offset - TIMEOUT_COUNT_DELAY;
    clear_with_read_at(0, clear_at, value);
    check_exact_clear(0, "-ETIMEDOUT", offset, phase, since, clear_at, value);
    cores.wb_policy[EDGE_CORE] = 0;
    cores.wb_ready_from[EDGE_CORE] = NEVER;
    answer_held(tag);
  endtask

  // A late response, placed by the edge at which the held answer is let in
  task automatic late_at_clear(int offset, bit phase);
    int clear_at;
    int since;
    int accepted;
    logic [9:0] tag;
    logic [31:0] value;
    held_call(edge_count + 1, accepted, tag);
    wait_cycles(EDGE_TIMEOUT + 8);
    clear_at = axi_edge_with_phase(edge_count + 12, phase);
    since = clear_edge[1];
    accelerators.release_tag(tag, clear_at + offset - RESPONSE_COUNT_DELAY);
    clear_with_read_at(1, clear_at, value);
    check_exact_clear(1, "late response", offset, phase, since, clear_at, value);
  endtask

  // COUNT_TIMEOUT and COUNT_LATE cleared around single events, counted at W-2 to W+2 of the clear
  task automatic exact_edge_clears();
    logic [31:0] value;
    logic [9:0] tag;
    int accepted;
    int push_at;
    write_register(TIMEOUT, EDGE_TIMEOUT);
    accelerators_set(0, 100, 1, 1);
    accelerators_set(1, 100, 1, 1);
    accelerators.hold[1] = 1;

    // Measure a clear from its offer to its acceptance, and a call from its push to its last beat
    clear_with_read(0, value);
    write_accept_delay = write_accepted_at - write_offered_at;
    push_at = edge_count + 2;
    held_call(push_at, accepted, tag);
    call_push_delay = accepted - push_at;
    answer_held(tag);
    $display("[%0d] timeout: a clear is accepted %0d clk edges after its offer, a call's last beat %0d after its push",
             edge_count, write_accept_delay, call_push_delay);

    for (int phase = 0; phase < 2; phase++)
      for (int offset = -2; offset <= 2; offset++)
        timeout_at_clear(offset, phase);
    timeout_at_release(0, 1);

    // Take out the late responses of the calls above
    clear_with_read(1, value);
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -2; offset <= 2; offset++)
        late_at_clear(offset, phase);
  endtask

  // Timeouts shorter than the accelerator, with late and stray responses
  task automatic test_timeout();
    logic [31:0] value;
    power_up();
    configure(40);
    timeouts_allowed = 1;
    exact_edge_clears();
    drain();
    check_counters();
    write_register(TIMEOUT, 40);
    strict_timeout = 1;
    for (int i = 0; i < 12; i++) begin
      bit late = (i % 2 == 0);
      int issued = issued_by_core[5];
      int completed = completed_by_core[5];
      int timeouts = timeouts_seen;
      logic [9:0] tag;
      int waited = 0;
      accelerators_set(1, 100, late ? 100 : 12, late ? 120 : 14);
      cores.script[5].push_back(scripted_call(helpers[1], 8'(i)));
      while (issued_by_core[5] == issued && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      tag = last_tag[5];

      // Strays on the live slot with other generations, and on an idle tile
      for (int g = 1; g < 4; g++)
        accelerators.inject(g - 1, {tag[9:2], tag[1:0] + 2'(g)}, 64'(g));
      accelerators.inject(2, {3'd6, 5'(i), 2'(i)}, 64'hFEED);

      // Clear each counter in turn while the strays arrive
      clear_with_read(i % COUNTERS, value);
      while (completed_by_core[5] == completed && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (late) begin
        if (timeouts_seen != timeouts + 1)
          fail($sformatf("call %0d with a 100-cycle accelerator did not time out", i));
        write_register(HELD, 32'hFFFF_FFFF);
        read_register(HELD, value);
        if (value != 32'd1)
          fail($sformatf("HELD %0d while one timed-out slot waits for its response", value));
      end
      while (live_tags != 0 && waited < 600) begin
        @(posedge clk);
        waited++;
      end
      $display("[%0d] timeout: call %0d tag %03h %s, %0d late, %0d stray so far", edge_count, i, tag,
               late ? "timed out" : "answered", late_seen, stray_seen);
    end
    check_counters();

    // Many calls near the timeout on two cores
    strict_timeout = 0;
    write_register(TIMEOUT, 50);
    accelerators_set(1, 100, 30, 70);
    cores_call(5, 6, 3'b010);
    progress("timeout mix", 400);
    clear_with_read(0, value);
    $display("[%0d] timeout: COUNT_TIMEOUT read %0d as it was cleared", edge_count, value);
    clear_with_read(1, value);
    $display("[%0d] timeout: COUNT_LATE read %0d as it was cleared", edge_count, value);
    progress("timeout mix", 400);
    drain();
    check_counters();

    // Every slot of every tile times out after issue and waits for its late response
    write_register(TIMEOUT, 60);
    strict_timeout = 1;
    for (int p = 0; p < PORTS; p++) begin
      accelerators_set(p, 100, 1, 10);
      accelerators.hold[p] = 1;
    end
    cores_call(0, CORES - 1, 3'b111);
    wait_cycles(150);
    check_tiles_full("timeout");
    read_register(HELD, value);
    if (value != 32'd128)
      fail($sformatf("HELD %0d with all 128 slots timed out", value));
    write_register(HELD, 32'h0000_0000);
    read_register(HELD, value);
    if (value != 32'd128)
      fail($sformatf("HELD %0d after a write to it with all 128 slots timed out", value));
    cores_stop();
    wait_cycles(80);
    check_tiles_full("timeout");
    $display("[%0d] timeout: all 128 slots timed out and held, %0d timeouts, HELD %0d", edge_count, timeouts_seen, value);

    // Clear COUNT_LATE while the 128 late responses arrive
    for (int p = 0; p < PORTS; p++)
      accelerators.hold[p] = 0;
    wait_cycles(12);
    clear_with_read(1, value);
    $display("[%0d] timeout: COUNT_LATE read %0d as it was cleared among the late responses", edge_count, value);
    drain();
    check_counters();

    // Every slot takes a call again, each call with the TIMEOUT of its last beat
    timeout_per_call(1, 1);
    timeout_per_call(0, 0);
    write_register(TIMEOUT, 60);

    // Reuse every slot with answers in time
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 20, 45);
    cores_call(0, CORES - 1, 3'b111);
    progress("timeout reuse", 400);
    drain();
    check_counters();

    // Late responses while every -ETIMEDOUT waits for its writeback
    strict_timeout = 0;
    write_register(TIMEOUT, 32);
    for (int c = 0; c < CORES; c++)
      cores.wb_policy[c] = 2;
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 60, 80);
    cores_call(0, CORES - 1, 3'b111);
    wait_cycles(150);
    cores_stop();
    $display("[%0d] timeout: writebacks held, %0d late responses so far", edge_count, late_seen);
    drain();
    check_counters();

    // Short timeouts, so that grants meet expiring calls in every tile
    for (int limit = 1; limit <= 8; limit++) begin
      int expired_before = issued_expired;
      write_register(TIMEOUT, limit);
      for (int p = 0; p < PORTS; p++)
        accelerators_set(p, 100, 30, 60);
      cores_call(0, CORES - 1, 3'b111);
      wait_cycles(70);
      clear_with_read(limit % 2, value);
      wait_cycles(70);
      cores_stop();
      drain();
      $display("[%0d] timeout: TIMEOUT %0d, %0d issued calls timed out, %s read %0d as it was cleared", edge_count, limit,
               issued_expired - expired_before, counter_name(limit % 2), value);
    end
    check_counters();

    // Slots freed by late responses on every path take calls again
    late_after_expired_issue();
    late_while_pending(0);
    late_while_pending(1);
    write_register(TIMEOUT, 0);
    hold_accelerators(1);
    call_every_core(4, 8'hC8);
    wait_issued(total_issued() + 128, "timeout");
    check_tiles_full("timeout, after late responses freed every slot");
    drain();
    check_counters();
  endtask

  // Timeouts off while every slot stays in flight past a 16-bit count of cycles
  task automatic test_timeout_wrap();
    logic [31:0] value;
    power_up();
    configure(0);
    for (int p = 0; p < PORTS; p++) begin
      accelerators_set(p, 100, 1, 10);
      accelerators.hold[p] = 1;
    end
    cores_call(0, CORES - 1, 3'b111);
    wait_cycles(150);
    cores_stop();
    check_tiles_full("timeoutwrap");
    watchdog_cycles += 65536 + 512;
    progress("timeoutwrap", 65536 + 512, 16384);
    read_register(HELD, value);
    if (value != 32'd0)
      fail($sformatf("HELD %0d with timeouts off", value));
    drain();
    check_counters();
  endtask

  // Weights of the four cores of a tile, core 0 in bits 3:0
  logic [15:0] weight_sets [8] = '{16'h0103, 16'h4020, 16'h0511, 16'h0000, 16'h1032, 16'h1006, 16'h0250, 16'h2301};

  // Every core of the given tiles calls port p alone, back to back, with the weights of set (tile + shift) mod 8
  // Tile t then issues only on port p, so the tags at the port give the tile's issue order.
  task automatic order_phase(string name, int p, logic [7:0] tiles, int shift, int cycles);
    logic [15:0] tile_weights [8];
    for (int t = 0; t < 8; t++)
      tile_weights[t] = weight_sets[(t + shift) % 8];
    for (int w = 0; w < 4; w++)
      write_register(WEIGHT0 + 12'(4 * w), {tile_weights[2 * w + 1], tile_weights[2 * w]});
    for (int q = 0; q < PORTS; q++)
      accelerators_set(q, 100, 1, 3);
    for (int t = 0; t < 8; t++)
      if (tiles[t])
        cores_call(4 * t, 4 * t + 3, 1 << p);
    $display("[%0d] %s: tiles %08b call port %0d alone, weights %04h %04h %04h %04h %04h %04h %04h %04h", edge_count,
             name, tiles, p, tile_weights[0], tile_weights[1], tile_weights[2], tile_weights[3], tile_weights[4],
             tile_weights[5], tile_weights[6], tile_weights[7]);
    wait_cycles(60);

    // Judge the issue order and the grants from here on
    for (int t = 0; t < 8; t++) begin
      run_core[t] = -1;
      run_length[t] = 0;
      run_longest[t] = 0;
    end
    for (int c = 0; c < CORES; c++)
      order_issues[c] = 0;
    judge_grants_from_here();
    order_port = p;
    progress(name, cycles, 200);
    order_port = -1;
    grants_judged = 0;
    $display("[%0d] %s: %0d grants of port %0d judged against its round-robin pointer", edge_count, name, grants_seen, p);

    // Shares against the weights
    // With three tiles or more on the port a tile issues at most once in three cycles, which is as often as one
    // core can offer a call, so every core always has a call waiting. A window that cuts two rounds short
    // moves a core's count by up to twice its weight + 1.
    for (int t = 0; t < 8; t++) begin
      int total = 0;
      int rounds = 0;
      if (!tiles[t] || $countones(tiles) < 3)
        continue;
      for (int k = 0; k < 4; k++) begin
        total += order_issues[4 * t + k];
        rounds += weight_of(4 * t + k) + 1;
      end
      $display("[%0d] %s: tile %0d weights %0d/%0d/%0d/%0d issued %0d, %0d, %0d, %0d, longest run %0d", edge_count, name, t,
               weight_of(4 * t), weight_of(4 * t + 1), weight_of(4 * t + 2), weight_of(4 * t + 3), order_issues[4 * t],
               order_issues[4 * t + 1], order_issues[4 * t + 2], order_issues[4 * t + 3], run_longest[t]);
      for (int k = 0; k < 4; k++) begin
        int expected = total * (weight_of(4 * t + k) + 1) / rounds;
        int margin = 2 * (weight_of(4 * t + k) + 1) + 1;
        if (order_issues[4 * t + k] < expected - margin || order_issues[4 * t + k] > expected + margin)
          fail($sformatf("%s: tile %0d core %0d got %0d of %0d issues on port %0d with weights %0d/%0d/%0d/%0d, expected %0d +- %0d",
                         name, t, k, order_issues[4 * t + k], total, p, weight_of(4 * t), weight_of(4 * t + 1),
                         weight_of(4 * t + 2), weight_of(4 * t + 3), expected, margin));
      end
    end
    drain();
  endtask

  // Start judging the grants, with every pointer still to be learned
  function automatic void judge_grants_from_here();
    for (int p = 0; p < PORTS; p++) begin
      pointer_tile[p] = -1;
      grant_tile[p] = -1;
    end
    for (int c = 0; c < CORES; c++)
      core_granted_cycle[c] = -100;
    grants_seen = 0;
    skips_seen = 0;
    grants_judged = 1;
  endfunction

  // Every core calls all three ports, with the allocator's grants judged
  // One call on each port alone first gives the bench that port's pointer.
  task automatic grants_phase(string name, int cycles);
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 3);
    judge_grants_from_here();
    for (int p = 0; p < PORTS; p++)
      call_once(4 * p + 1, helpers[p], 8'(200 + p));
    $display("[%0d] %s: pointers on tiles %0d, %0d, %0d, every core now calls all three ports", edge_count, name,
             pointer_tile[0], pointer_tile[1], pointer_tile[2]);
    cores_call(0, CORES - 1, 3'b111);
    progress(name, cycles, 200);
    drain();
    grants_judged = 0;
    $display("[%0d] %s: %0d grants judged, %0d tiles passed over for another port's grant", edge_count, name,
             grants_seen, skips_seen);
  endtask

  // Assembly timeouts while the port starts accepting again
  task automatic test_credit();
    power_up();
    configure(24);
    timeouts_allowed = 1;
    accelerators_set(0, 100, 1, 3);
    cores_call(0, CORES - 1, 3'b001);
    wait_cycles(100);
    for (int i = 0; i < 40; i++) begin
      accelerators.ready_pct[0] = 0;
      wait_cycles($urandom_range(60, 20));
      accelerators.ready_pct[0] = 100;
      wait_cycles($urandom_range(6, 1));
      if (i % 10 == 9)
        $display("[%0d] credit: %0d stalls, %0d timeouts", edge_count, i + 1, timeouts_seen);
    end
    drain();
    check_counters();

    // The port must still take one call a cycle
    write_register(TIMEOUT, 0);
    cores_call(0, CORES - 1, 3'b001);
    wait_cycles(200);
    window_requests = 0;
    count_window = 1;
    wait_cycles(500);
    count_window = 0;
    $display("[%0d] credit: port 0 takes %0d calls per 1000 cycles afterwards", edge_count, window_requests * 2);
    if (window_requests * 2 < 900)
      fail($sformatf("port 0 takes only %0d calls per 1000 cycles after the stalls", window_requests * 2));
    drain();

    // Issue order on port 0, every tile and then five
    order_phase("credit order", 0, 8'hFF, 0, 400);
    order_phase("credit order", 0, 8'h6D, 4, 250);
    check_counters();
  endtask

  // One accelerator stops accepting
  task automatic test_stall();
    int port_requests [PORTS];
    int completed [CORES];
    power_up();
    configure(200);
    timeouts_allowed = 1;
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 20);
    cores_call(0, CORES - 1, 3'b111);
    progress("stall", 300);
    accelerators.ready_pct[2] = 0;
    $display("[%0d] stall: port 2 stops accepting", edge_count);
    progress("stall", 600, 300);
    port_requests = requests_port;
    completed = completed_by_core;
    progress("stall", 600, 300);
    for (int p = 0; p < 2; p++)
      if (requests_port[p] - port_requests[p] < 30)
        fail($sformatf("port %0d took only %0d calls while port 2 was stopped", p, requests_port[p] - port_requests[p]));
    for (int c = 0; c < CORES; c++)
      if (completed_by_core[c] == completed[c])
        fail($sformatf("core %0d completed nothing while port 2 was stopped", c));
    $display("[%0d] stall: ports 0 and 1 took %0d and %0d calls, %0d timeouts", edge_count,
             requests_port[0] - port_requests[0], requests_port[1] - port_requests[1], timeouts_seen);
    accelerators.ready_pct[2] = 100;
    drain();

    // Issue order on port 2, every tile and then four
    order_phase("stall order", 2, 8'hFF, 2, 400);
    order_phase("stall order", 2, 8'h95, 6, 250);
    check_counters();
  endtask

  // Tile 0 competes on port 0 and port 1 at once
  task automatic test_starvation();
    int tile0_port0;
    int port0;
    power_up();
    configure(300);
    for (int p = 0; p < 2; p++)
      accelerators_set(p, 100, 1, 4);
    cores_call(0, 0, 3'b001);
    cores_call(2, 2, 3'b001);
    cores_call(1, 1, 3'b010);
    cores_call(3, 3, 3'b010);
    cores_call(4, 15, 3'b001);
    cores_call(16, 23, 3'b010);
    wait_cycles(200);
    tile0_port0 = issued_by_core[0] + issued_by_core[2];
    port0 = requests_port[0];
    progress("starvation", 2000);
    tile0_port0 = issued_by_core[0] + issued_by_core[2] - tile0_port0;
    port0 = requests_port[0] - port0;
    $display("[%0d] starvation: tile 0 got %0d of %0d port-0 calls", edge_count, tile0_port0, port0);
    if (tile0_port0 * 10 < port0)
      fail($sformatf("tile 0 got only %0d of %0d port-0 calls", tile0_port0, port0));
    report_latency();
    drain();

    // Issue order on port 1, every tile and then four
    order_phase("starvation order", 1, 8'hFF, 1, 400);
    order_phase("starvation order", 1, 8'h93, 5, 250);
    grants_phase("starvation grants", 400);
    check_counters();
  endtask

  // Helpers of the sixteen-entry tables
  function automatic logic [31:0] table_helper(int k);
    return (k < 15) ? helpers[k] : 32'h0000_0042;
  endfunction

  task automatic write_table_entries(int first, int step, int turn);
    for (int k = first; k < 16; k += step)
      write_register(ROUTE0 + 12'(4 * k), route_entry(table_helper(k), (turn < 0) ? k % 3 : (k + turn) % 4));
  endtask

  task automatic cores_call_table();
    for (int c = 0; c < CORES; c++) begin
      for (int k = 0; k < 16; k++)
        cores.helper_list[c][k] = table_helper(k);
      cores.helper_count[c] = 16;
      cores.malformed_pct[c] = 0;
      cores.unrouted_pct[c] = 0;
      cores.beat_gap_pct[c] = 20;
      cores.generate_calls[c] = 1;
    end
  endtask

  // Routing entry from its field bits {valid, port[1:0], helper_id[13:0]}
  function automatic logic [31:0] route_from_fields(logic [16:0] fields);
    return {fields[16], 13'd0, fields[15:14], 2'b00, fields[13:0]};
  endfunction

  // Walking ones and zeros over the field bits of ROUTE0 to ROUTE15, in four rounds
  // The entry written last in a round has every field bit set in a round of walking ones and every bit clear
  // in a round of walking zeros, so a write that reaches another entry as well changes a bit that the read
  // of that entry checks. Two rounds write upwards and two downwards.
  task automatic route_rounds(string name);
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 3);
    for (int round = 0; round < 4; round++) begin
      bit ones = (round % 2 == 0);
      bit upwards = (round == 0 || round == 3);
      string walk_name = ones ? "ones" : "zeros";
      string order_name = upwards ? "upwards" : "downwards";
      logic [16:0] fields [16];
      int completed = calls_completed;
      int waited = 0;

      // Write the entries
      for (int i = 0; i < 16; i++) begin
        int k = upwards ? i : 15 - i;
        logic [16:0] walk = 17'd1 << ((k + round) % 17);
        if (i == 15)
          fields[k] = ones ? '1 : '0;
        else
          fields[k] = ones ? walk : ~walk;
        write_register(ROUTE0 + 12'(4 * k), route_from_fields(fields[k]));
      end

      // Read every entry back against the shadow
      for (int k = 0; k < 16; k++) begin
        logic [31:0] value;
        read_register(ROUTE0 + 12'(4 * k), value);
      end

      // Call the helper of every entry from two tiles
      for (int c = 0; c < CORES; c++)
        cores.script[c].push_back(scripted_call({18'd0, fields[c % 16][13:0]}, 8'(240 + round)));
      while (calls_completed < completed + CORES && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      $display("[%0d] %s: route round %0d, walking %s written %s, 16 entries read back, %0d of 32 calls completed",
               edge_count, name, round, walk_name, order_name, calls_completed - completed);
    end
    drain();
  endtask

  // AXI4-Lite reset alone for 8 clk_axi cycles, with a read in the first cycle after it
  // With clear_at_release, a clear of COUNT_STRAY goes with that read. With clear_delay 0 or more, the reset
  // comes that many clk edges after a clear of COUNT_STRAY has been offered.
  task automatic axi_reset_alone(string name, bit clear_at_release = 0, int clear_delay = -1);
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] clear_response;
    int held = 0;
    int offered;
    if (clear_delay < 0) begin
      axi_wait();
      assert_axi_reset();
      $display("[%0d] %s: axil_aresetn low for 8 clk_axi cycles", edge_count, name);
    end else begin
      axi_wait();
      fork
        write_access(COUNT_STRAY, 32'h0, 4'hF, clear_response);
      join_none
      while (write_state != 2)
        @(posedge clk);
      offered = edge_count;
      wait_cycles(clear_delay);
      assert_axi_reset();
      $display("[%0d] %s: axil_aresetn low for 8 clk_axi cycles, %0d clk edges after a clear of COUNT_STRAY was offered",
               edge_count, name, edge_count - offered);
    end
    repeat (8) axi_wait();
    if (clear_delay >= 0)
      $display("[%0d] %s: the clear was %s and %s", edge_count, name,
               write_accepted_at >= offered ? $sformatf("accepted at clk edge %0d", write_accepted_at) : "not accepted",
               clear_response == ABANDONED ? "lost its response" : "answered");
    fork
      if (clear_at_release)
        write_access(COUNT_STRAY, 32'h0, 4'h1, clear_response, 1);
      read_access(CONTROL, value, response, 1);
    join
    if (response != OKAY)
      fail($sformatf("first read after the AXI4-Lite reset answered %0d", response));
    if (clear_at_release && write_accepted_at != read_accepted_at)
      fail($sformatf("the clear of COUNT_STRAY offered with the release was accepted at clk edge %0d, the read at %0d",
                     write_accepted_at, read_accepted_at));
    $display("[%0d] %s: first access after the reset returned CONTROL %08h%s", edge_count, name, value,
             clear_at_release ? ", with a clear of COUNT_STRAY" : "");
    read_register(TIMEOUT, value);
    read_register(ROUTE0, value);
    wait_cycles(200);
    for (int c = 0; c < CORES; c++)
      if (core_req_valid[c])
        held++;
    $display("[%0d] %s: %0d cores waiting for enable, %0d calls still open", edge_count, name, held, open_calls);
  endtask

  // Beat 0 placed around edge E of an AXI4-Lite reset alone
  // E is the first clk_axi edge after edge 2, where the domain's reset register falls, and the tiles
  // clear their copies of the routing table two edges later. ROUTE0 routes the helper to port 0 before
  // the reset and to port 1 after it, so the port that a call reaches shows which table its beat 0 saw.
  localparam logic [31:0] PLACED_HELPER = 32'd28;
  int placed_push_delay = 0;
  int placed_latest = -100;

  function automatic string table_edge_name(int offset);
    if (offset == 0)
      return "E";
    return (offset < 0) ? $sformatf("E-%0d", -offset) : $sformatf("E+%0d", offset);
  endfunction

  // Push a call to the placed helper so that the core first offers its beat 0 at offer_at
  task automatic placed_call(int core, logic [7:0] thread, int offer_at);
    while (edge_count < offer_at - placed_push_delay)
      @(posedge clk);
    cores.script[core].push_back(scripted_call(PLACED_HELPER, thread));
  endtask

  task automatic wait_core_completed(int core, int completed, int limit = 200);
    int waited = 0;
    while (completed_by_core[core] == completed && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Offer beat 0 at E + offset, with E at edge phase_edge (3 or 4) of the reset
  task automatic beat0_at_table_reset(int index, int offset, int phase_edge);
    int core = 4 * (index % 8) + 1 + index / 8;
    logic [7:0] thread = 8'(100 + index);
    int completed = completed_by_core[core];
    int issued = issued_by_core[core];
    int reset_at;
    int table_edge;
    int accepted;
    int enabled_at;
    string offered;
    string outcome;
    logic [1:0] response;

    // Place the reset so that E falls on a clk_axi edge of the wanted phase
    write_register(ROUTE0, route_entry(PLACED_HELPER, 0));
    reset_at = edge_count + 8;
    if ((reset_at + 1 + phase_edge) % 2 != axi_parity)
      reset_at++;
    table_edge = reset_at + 1 + phase_edge;
    axi_reset_at = reset_at;
    placed_call(core, thread, table_edge + offset);

    // Release with the new route to port 1, then enable calls
    while (edge_count < reset_at + 16)
      @(posedge clk);
    axi_wait();
    write_access(ROUTE0, route_entry(PLACED_HELPER, 1), 4'hF, response, 1);
    axi_reset_at = NEVER;
    enable();
    enabled_at = write_accepted_at;
    wait_core_completed(core, completed);

    offered = $sformatf("axireset: beat 0 offered at %s, E at edge %0d of axil_aresetn,", table_edge_name(offset),
                        phase_edge);
    if (completed_by_core[core] == completed) begin
      fail($sformatf("%s never completed", offered));
      return;
    end
    if (offer_edge[core] != table_edge + offset || axi_reset_fall + phase_edge != table_edge ||
        next_axi_edge(axi_reset_fall + 2, 1) != table_edge)
      fail($sformatf("%s came at clk edge %0d with edge 0 at %0d, placed at %0d and %0d (bench error)", offered,
                     offer_edge[core], axi_reset_fall, table_edge + offset, reset_at + 1));
    accepted = beat_started[core];
    if (issued_by_core[core] != issued)
      outcome = $sformatf("reached port %0d", last_port[core]);
    else if (last_retval[core] == RETVAL_ENOSYS)
      outcome = "completed -ENOSYS";
    else
      outcome = $sformatf("completed %016h", last_retval[core]);
    offered = $sformatf("%s was accepted at %s", offered, table_edge_name(accepted - table_edge));

    // Judge the outcome by the table that beat 0 saw
    if (accepted <= table_edge + 2) begin
      if (outcome != "reached port 0")
        fail($sformatf("%s, before the routing table copies were cleared, and the call %s, expected port 0", offered,
                       outcome));
      if (accepted - table_edge > placed_latest)
        placed_latest = accepted - table_edge;
    end else if (accepted <= enabled_at) begin
      fail($sformatf("%s, after the routing table copies were cleared and before calls were enabled again at clk edge %0d",
                     offered, enabled_at));
    end else if (outcome != "reached port 1") begin
      fail($sformatf("%s, after calls were enabled again, and the call %s, expected port 1", offered, outcome));
    end
    $display("[%0d] %s and %s", edge_count, offered, outcome);
  endtask

  // Every offset from E-2 to E+4, with E at edge 3 and at edge 4
  task automatic beat0_at_table_resets();
    int core = 1;
    int completed = completed_by_core[core];
    int push_at = edge_count + 4;

    // Measure a call from its push to its first offer
    placed_call(core, 8'd99, push_at);
    wait_core_completed(core, completed);
    placed_push_delay = offer_edge[core] - push_at;
    $display("[%0d] axireset: a call first offers beat 0 %0d clk edges after its push", edge_count, placed_push_delay);

    for (int phase_edge = 3; phase_edge <= 4; phase_edge++)
      for (int offset = -2; offset <= 4; offset++)
        beat0_at_table_reset(7 * (phase_edge - 3) + offset + 2, offset, phase_edge);
    $display("[%0d] axireset: beat 0 placed at E-2 to E+4 of 14 resets, accepted with the old table up to %s",
             edge_count, table_edge_name(placed_latest));
  endtask

  // Routing tables, AXI4-Lite resets alone, and a table write during rst_n
  task automatic test_axi_reset();
    logic [31:0] value;
    if (alone_power_up)
      power_up_alone();
    else
      power_up();
    configure();
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 30);

    // Every entry with every port value, called by every core
    for (int turn = 0; turn < 4; turn++) begin
      int waited = 0;
      write_table_entries(0, 1, turn);
      for (int c = 0; c < CORES; c++)
        for (int k = 0; k < 16; k++)
          cores.script[c].push_back(scripted_call(table_helper((k + c + turn) % 16), 8'(16 * turn + k)));
      while (!(cores_idle() && open_calls == 0) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      $display("[%0d] axireset: table turn %0d, entry k on port (k + %0d) mod 4, %0d calls completed", edge_count, turn,
               turn, calls_completed);
    end

    // Reset the table in mid-traffic and program half of it, twice
    write_table_entries(0, 1, -1);
    cores_call_table();
    progress("axireset", 300);
    for (int half = 0; half < 2; half++) begin
      // Strays across the first reset, which must leave the counters counting
      // The second clears COUNT_STRAY with its first access, when no stray is on its way.
      if (half == 0)
        fork
          for (int i = 0; i < 40; i++) begin
            inject_strays(1, i % PORTS);
            wait_cycles(4);
          end
        join_none
      axi_reset_alone("axireset", half == 1);
      write_table_entries(half, 2, -1);
      enable();
      $display("[%0d] axireset: only the %0s entries written again, calls enabled", edge_count, half ? "odd" : "even");
      progress("axireset", 300);
    end
    write_routes();
    cores_call(0, CORES - 1, 3'b111);
    progress("axireset", 200);

    // AXI4-Lite reset while a clear of COUNT_STRAY waits for acceptance or for its response
    // Strays come only well before the reset, so that the clear acting and not acting give exact counts.
    for (int delay = 0; delay < 8; delay += 2) begin
      inject_strays(6, delay % PORTS);
      wait_cycles(60);
      axi_reset_alone("axireset", 0, delay);
      write_routes();
      enable();
      check_counters();
    end

    // Write a new route and clear COUNT_STRAY while the core domain is in reset
    rst_n <= 1'b0;
    $display("[%0d] axireset: rst_n low, writing ROUTE15", edge_count);
    wait_cycles(2);
    write_register(ROUTE0 + 12'd60, route_entry(LATE_ROUTE_HELPER, 2));
    write_register(COUNT_STRAY, 32'h0);
    wait_cycles(8);
    rst_n <= 1'b1;
    read_register(ROUTE0 + 12'd60, value);
    cores.unrouted_helper = LATE_ROUTE_HELPER;
    cores_call(0, 7, 3'b111, 0, 50);
    progress("axireset", 400);
    if (!helper_requests.exists(int'(LATE_ROUTE_HELPER)) || helper_requests[int'(LATE_ROUTE_HELPER)] < 20)
      fail("calls to the helper routed during rst_n did not reach port 2");
    else
      $display("[%0d] axireset: %0d calls used the entry written during rst_n", edge_count,
               helper_requests[int'(LATE_ROUTE_HELPER)]);
    drain();
    route_rounds("axireset");
    beat0_at_table_resets();
    check_counters();
  endtask

  // Core-domain reset in mid-call
  task automatic test_core_reset();
    power_up();
    configure();
    core_resets_in_traffic();
    drain();
    check_counters();
  endtask

  task automatic core_resets_in_traffic();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 30);
    cores_call(0, CORES - 1, 3'b111, 3, 3);
    cores_gaps(20);
    accelerators.stray_on_release = 1;
    for (int i = 0; i < 6; i++) begin
      int mid_call = 0;
      wait_cycles($urandom_range(300, 150));
      for (int c = 0; c < CORES; c++)
        if (beat_index[c] != 0)
          mid_call++;
      accelerators.stray_tag = 10'(i * 97);
      accelerators.stray_port = i % 3;
      rst_n <= 1'b0;
      fork
        read_register(TIMEOUT, value);
      join_none
      wait_cycles(8);
      rst_n <= 1'b1;
      wait_cycles(20);
      $display("[%0d] corereset: reset %0d with %0d cores mid-call, first beat %0d and first response %0d cycles after release",
               edge_count, i, mid_call, first_ready_after_reset, first_rsp_after_reset);
      if (first_ready_after_reset < 0)
        fail("no core beat accepted within 20 cycles of the reset");
      if (first_rsp_after_reset < 0)
        fail("the response offered at the release was not accepted within 20 cycles");
    end
    progress("corereset", 300);
  endtask

  // Both resets from the first clk edge for their joint minimum, released together with a read
  task automatic power_up_together();
    logic [31:0] value;
    logic [1:0] response;
    rst_n <= 1'b0;
    axil_aresetn <= 1'b0;
    fork
      begin
        wait_cycles(17);
        rst_n <= 1'b1;
      end
      begin
        wait_cycles(17);
        read_access(CONTROL, value, response, 1);
      end
    join
    if (response != OKAY || value != 32'h0)
      fail($sformatf("first read after power-up returned CONTROL %08h/%0d, expected 0/OKAY", value, response));
    $display("[%0d] out of reset, clk_axi edges on %s clk edges, first read taken %0d clk edges after the release",
             edge_count, parity_word(), first_axi_after_reset);
  endtask

  // Route for the sweep helper, on a port that changes with each reset
  localparam logic [31:0] SWEEP_HELPER = 32'h0555;
  localparam logic [11:0] SWEEP_ROUTE = ROUTE0 + 12'd56;
  int sweep_port = 0;
  int sweep_axi_first [2] = '{NEVER, -1};
  int sweep_core_first [2] = '{NEVER, -1};

  task automatic sweep_configure();
    write_register(ROUTE0, route_entry(helpers[0], 0));
    write_register(ROUTE0 + 12'd4, route_entry(helpers[1], 1));
    write_register(ROUTE0 + 12'd8, route_entry(helpers[2], 2));
    write_register(SWEEP_ROUTE, route_entry(SWEEP_HELPER, sweep_port));
    enable();
  endtask

  // One reset of exactly its minimum length around a write and a read that start access_at edges after a
  // clk_axi edge. rst_n is asserted core_at edges after that edge and axil_aresetn axi_at edges after it.
  task automatic reset_around_access(string name, int core_at, int core_length, int axi_at, int axi_length, int access_at);
    logic [31:0] value;
    logic [1:0] write_response_value;
    logic [1:0] read_response_value;
    logic [31:0] entry;
    sweep_port = (sweep_port + 1) % 3;
    entry = route_entry(SWEEP_HELPER, sweep_port);
    accelerators.stray_tag = 10'($urandom_range(1023));
    accelerators.stray_port = sweep_port;
    write_response_value = OKAY;
    read_response_value = OKAY;
    axi_wait();
    fork
      if (core_length > 0) begin
        wait_cycles(core_at);
        rst_n <= 1'b0;
        wait_cycles(core_length);
        rst_n <= 1'b1;
      end
      if (axi_length > 0) begin
        // Release through the host, which starts an access with the release
        wait_cycles(axi_at);
        assert_axi_reset();
        wait_cycles(axi_length);
        if (read_state == 0) begin
          logic [31:0] control_read;
          logic [1:0] control_response;
          read_access(CONTROL, control_read, control_response, 1);
          if (control_response != OKAY || control_read != 32'h0)
            fail($sformatf("%s: first read after the reset returned CONTROL %08h/%0d, expected 0/OKAY", name,
                           control_read, control_response));
        end else begin
          release_axi_now();
        end
      end
      begin
        wait_cycles(access_at);
        fork
          write_access(SWEEP_ROUTE, entry, 4'hF, write_response_value);
          read_access(TIMEOUT, value, read_response_value);
        join
      end
    join

    // Access the register file in the first clk_axi cycle after an rst_n alone
    if (axi_length == 0) begin
      read_access(SWEEP_ROUTE, value, read_response_value);
      if (write_response_value != OKAY || read_response_value != OKAY || value != entry)
        fail($sformatf("%s: write across rst_n answered %0d, ROUTE14 read back %08h/%0d, expected %08h", name,
                       write_response_value, value, read_response_value, entry));
    end else begin
      sweep_configure();
    end
    wait_cycles(40);
    if (core_length > 0 && axi_length == 0) begin
      if (first_ready_after_reset < 0)
        fail($sformatf("%s: no core beat accepted within 40 cycles of the rst_n release", name));
      if (first_ready_after_reset >= 0 && first_ready_after_reset < sweep_core_first[0])
        sweep_core_first[0] = first_ready_after_reset;
      if (first_ready_after_reset > sweep_core_first[1])
        sweep_core_first[1] = first_ready_after_reset;
    end
    if (axi_length > 0) begin
      if (first_axi_after_reset < sweep_axi_first[0])
        sweep_axi_first[0] = first_axi_after_reset;
      if (first_axi_after_reset > sweep_axi_first[1])
        sweep_axi_first[1] = first_axi_after_reset;
    end
    $display("[%0d] resets: %s, first core beat %0d and first AXI4-Lite access %0d clk edges after release, %0d calls completed",
             edge_count, name, core_length > 0 ? first_ready_after_reset : -1, axi_length > 0 ? first_axi_after_reset : -1,
             calls_completed);
  endtask

  // Minimum-length resets at each clk edge of an AXI4-Lite write and read, alone and together
  task automatic test_resets();
    if (alone_power_up)
      power_up_alone();
    else
      power_up_together();
    configure();
    core_resets_in_traffic();
    drain();
    check_counters();

    // Light traffic that includes the sweep helper, whose route each reset rewrites
    sweep_configure();
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 10);
    for (int c = 0; c < 4; c++) begin
      cores.helper_list[c][0] = helpers[0];
      cores.helper_list[c][1] = helpers[1];
      cores.helper_list[c][2] = helpers[2];
      cores.helper_list[c][3] = SWEEP_HELPER;
      cores.helper_count[c] = 4;
      cores.generate_calls[c] = 1;
    end
    accelerators.stray_on_release = 1;

    // rst_n alone, asserted at each edge of the accesses, then released at each edge of them
    for (int offset = 0; offset < 12; offset++)
      reset_around_access($sformatf("rst_n asserted at edge %0d of an access", offset), offset, 8, 0, 0, 0);
    for (int offset = 0; offset < 12; offset++) begin
      int access_at = (offset < 8) ? 8 - offset + (offset % 2) : 0;
      reset_around_access($sformatf("rst_n released at edge %0d of an access", offset),
                          access_at + offset - 8, 8, 0, 0, access_at);
    end

    // axil_aresetn alone for 8 clk_axi cycles, asserted at each edge of the accesses
    for (int offset = 0; offset < 12; offset++)
      reset_around_access($sformatf("axil_aresetn asserted at edge %0d of an access", offset), 0, 0, offset, 16, 0);

    // Both for 16 clk cycles together, asserted and released at the same edge
    for (int offset = 0; offset < 12; offset++)
      reset_around_access($sformatf("both asserted at edge %0d of an access", offset), offset, 16, offset, 16, 0);

    // Both, one after the other, with 16 clk cycles together
    for (int lead = 1; lead <= 2; lead++) begin
      reset_around_access($sformatf("rst_n first by %0d, both released together", lead), 0, 16 + lead, lead, 16, 0);
      reset_around_access($sformatf("axil_aresetn first by %0d, both released together", lead), lead, 16, 0, 16 + lead, 0);
      reset_around_access($sformatf("both together, rst_n released %0d first", lead), 0, 16, 0, 16 + lead, 0);
      reset_around_access($sformatf("both together, axil_aresetn released %0d first", lead), 0, 16 + lead, 0, 16, 0);
    end
    $display("[%0d] resets: first core beat %0d..%0d clk edges after rst_n alone, first AXI4-Lite access %0d..%0d after axil_aresetn",
             edge_count, sweep_core_first[0], sweep_core_first[1], sweep_axi_first[0], sweep_axi_first[1]);
    drain();
    check_counters();
    reset_counter_clears();
    drain();
    check_counters();
  endtask

  // Counter clears around each kind of reset, on an idle block with stray responses
  task automatic reset_counter_clears();
    logic [31:0] value;
    logic [1:0] write_response_value;
    logic [1:0] read_response_value;
    int clear_at;

    // rst_n alone with a clear accepted while it is asserted, which answers OKAY and changes nothing after it
    inject_strays(20, 1);
    wait_cycles(40);
    rst_n <= 1'b0;
    fork
      begin
        wait_cycles(12);
        rst_n <= 1'b1;
        wait_cycles(1);
        inject_strays(30, 0);
      end
      begin
        wait_cycles(2);
        clear_with_read(2, value);
      end
    join
    if (write_accepted_at < reset_fall + 3 || write_accepted_at >= rst_release)
      fail($sformatf("resets: the clear meant for the middle of rst_n was accepted at clk edge %0d, rst_n low at edges %0d to %0d (bench error)",
                     write_accepted_at, reset_fall, rst_release - 1));
    else if (value != 32'h0)
      fail($sformatf("resets: COUNT_STRAY read %0d at clk edge %0d of rst_n, expected 0", value, write_accepted_at - reset_fall));
    $display("[%0d] resets: clear of COUNT_STRAY accepted at clk edge %0d of rst_n, read %0d", edge_count,
             write_accepted_at - reset_fall, value);
    wait_cycles(60);
    check_counters();

    // rst_n alone released about the edge of a clear with a read, in the first clk_axi cycles after it
    // Strays start with the release. The counters stay in reset through edge 1 of the release, and the
    // first stray is taken at edge 3, so a read accepted up to edge 3 returns 0.
    for (int delay = 0; delay < 10; delay++) begin
      int counter = (delay + 2) % COUNTERS;
      inject_strays(10, 2);
      wait_cycles(30);
      rst_n <= 1'b0;
      wait_cycles(10);
      axi_wait();
      fork
        begin
          wait_cycles(delay);
          rst_n <= 1'b1;
          wait_cycles(1);
          inject_strays(40, delay % PORTS);
        end
        clear_with_read(counter, value, 4'(1 << (delay % 4)));
      join
      clear_at = write_accepted_at - rst_release;
      if (clear_at <= 3 && value != 32'h0)
        fail($sformatf("resets: %s read %0d at clk edge %0d of the rst_n release, expected 0", counter_name(counter),
                       value, clear_at));
      $display("[%0d] resets: clear of %s with a read at clk edge %0d of the rst_n release, read %0d", edge_count,
               counter_name(counter), clear_at, value);
      wait_cycles(60);
      check_counters();
    end

    // axil_aresetn alone inside a stray stream, released with a clear and a read
    // The read at the release returns every stray since the clear before the reset, so the reset neither
    // cleared nor stopped the counter. A later read returns the strays since the release clear.
    inject_strays(160, 0);
    wait_cycles(8);
    clear_with_read(2, value);
    clear_at = write_accepted_at;
    assert_axi_reset();
    wait_cycles(16);
    fork
      write_access(COUNT_STRAY, 32'h0, 4'h2, write_response_value, 1);
      read_access(COUNT_STRAY, value, read_response_value, 1);
    join
    if (write_accepted_at != read_accepted_at || write_response_value != OKAY || read_response_value != OKAY)
      fail($sformatf("resets: clear and read of COUNT_STRAY with the axil_aresetn release accepted at clk edges %0d and %0d, answered %0d and %0d",
                     write_accepted_at, read_accepted_at, write_response_value, read_response_value));
    check_stream_read("axil_aresetn release", value, clear_at, write_accepted_at);
    $display("[%0d] resets: clear of COUNT_STRAY with the axil_aresetn release at clk edge %0d, %0d edges after the one before, read %0d",
             edge_count, write_accepted_at, write_accepted_at - clear_at, value);
    clear_at = write_accepted_at;
    read_register(COUNT_STRAY, value);
    check_stream_read("after the axil_aresetn release", value, clear_at, read_accepted_at);
    $display("[%0d] resets: COUNT_STRAY read %0d at clk edge %0d", edge_count, value, read_accepted_at);
    drain();
    check_counters();

    // Both resets, released together with a clear and a read in the first clk_axi cycle after them
    rst_n <= 1'b0;
    assert_axi_reset();
    wait_cycles(17);
    fork
      begin
        rst_n <= 1'b1;
        wait_cycles(1);
        inject_strays(40, 1);
      end
      write_access(COUNT_STRAY, 32'h0, 4'h8, write_response_value, 1);
      read_access(COUNT_STRAY, value, read_response_value, 1);
    join
    if (write_accepted_at != read_accepted_at || write_response_value != OKAY || read_response_value != OKAY)
      fail($sformatf("resets: clear and read of COUNT_STRAY with the joint release accepted at clk edges %0d and %0d, answered %0d and %0d",
                     write_accepted_at, read_accepted_at, write_response_value, read_response_value));
    $display("[%0d] resets: clear of COUNT_STRAY with the joint release at clk edge %0d after it, read %0d", edge_count,
             write_accepted_at - rst_release, value);
    sweep_configure();
  endtask

  // One reset alone at exactly its minimum length
  // Drive it on falling clk edges, so that every simulator samples it low on exactly that many rising
  // edges. The first reset starts at time 0, which counts as the falling edge before clk edge 1.
  task automatic reset_alone(string name);
    int cycles = (name == "rst_n") ? 8 : 16;
    if ($time > 0)
      @(negedge clk);
    if (name == "rst_n")
      rst_n <= 1'b0;
    else
      axil_aresetn <= 1'b0;
    repeat (cycles) @(negedge clk);
    if (name == "rst_n")
      rst_n <= 1'b1;
    else
      axil_aresetn <= 1'b1;
  endtask

  // Power-up with each reset alone from the start state
  string first = "rst_n";
  int alone_gap;
  string learned_parity;

  task automatic power_up_alone();
    string second;
    logic [31:0] value;
    logic [1:0] response;
    void'($value$plusargs("first=%s", first));
    if (first != "rst_n" && first != "axil_aresetn") begin
      fail($sformatf("alone: +first=%s, expected rst_n or axil_aresetn", first));
      return;
    end
    second = (first == "rst_n") ? "axil_aresetn" : "rst_n";

    // Keep the second reset high from the first clk edge, so that the two are never low together
    if (first == "rst_n")
      axil_aresetn <= 1'b1;
    else
      rst_n <= 1'b1;
    $display("[%0d] alone: %s low for its minimum from the start state, %s high", edge_count, first, second);
    fork
      reset_alone(first);

      // Offer a stray response at the rst_n release
      // Set it after the first edge, because the model's initial block clears it at time 0.
      begin
        @(posedge clk);
        accelerators.stray_on_release = 1;
        accelerators.stray_tag = 10'($urandom_range(1023));
        accelerators.stray_port = $urandom_range(PORTS - 1);
      end
    join

    // Learn the phase before the second reset, which must not move it
    while (!phase_known && edge_count < 64)
      @(posedge clk);
    if (!phase_known && $isunknown(axil_phase)) begin
      fail($sformatf("alone: axil_phase still unknown %0d clk edges after power-up, and only a joint reset clears an unknown divider",
                     edge_count));
      return;
    end else if (!phase_known) begin
      fail($sformatf("alone: axil_phase showed no change in %0d clk edges after power-up, so clk_axi is not running",
                     edge_count));
      return;
    end
    learned_parity = parity_word();

    // Apply the second reset 0 to 12 clk edges later
    alone_gap = $urandom_range(12);
    wait_cycles(alone_gap);
    $display("[%0d] alone: %s low for its minimum, %0d clk edges after the %s release", edge_count, second, alone_gap, first);
    reset_alone(second);

    // Read the register reset values
    read_access(CONTROL, value, response);
    if (response != OKAY || value != 32'h0)
      fail($sformatf("alone: first read after the resets returned CONTROL %08h/%0d, expected 0/OKAY", value, response));
    $display("[%0d] alone: rst_n low at clk edges %0d to %0d, axil_aresetn at %0d to %0d", edge_count, reset_fall,
             rst_release - 1, axi_reset_fall, axi_release - 1);
    $display("[%0d] alone: first read taken %0d clk edges after the axil_aresetn release returned CONTROL %08h",
             edge_count, first_axi_after_reset, value);
    read_register(12'h000, value);
    read_register(TIMEOUT, value);
    for (int w = 0; w < 4; w++)
      read_register(WEIGHT0 + 12'(4 * w), value);
    for (int k = 0; k < 16; k++)
      read_register(ROUTE0 + 12'(4 * k), value);
    check_counters();
    $display("[%0d] alone: register reset values read back", edge_count);
  endtask

  // Power-up with each reset alone, then traffic
  task automatic test_alone();
    power_up_alone();

    // Call every port, with malformed and unrouted calls and gaps between beats
    configure();
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 30);
    cores_call(0, CORES - 1, 3'b111, 3, 3);
    cores_gaps(20);
    progress("alone", 1500);
    drain();
    check_counters();
    $display("[%0d] alone: %s first, %s %0d clk edges after its release, phase learned at edge %0d on %s clk edges and %s at the end, %0d stray, %0d calls completed",
             edge_count, first, first == "rst_n" ? "axil_aresetn" : "rst_n", alone_gap, phase_learned_at, learned_parity,
             parity_word(), stray_seen, calls_completed);
  endtask

  // Check a read of COUNT_STRAY at edge R after a clear at W, in a stray stream
  // The read returns the strays accepted at edges W-5 to R-6. The stream must also cover edge W-6, whose
  // stray a clear one edge early would keep.
  function automatic void check_stream_read(string name, logic [31:0] value, int clear_at, int read_at);
    int first = clear_at - RESPONSE_COUNT_DELAY - 1;
    int last = read_at - RESPONSE_COUNT_DELAY - 1;
    int expected = counted_between(2, clear_at, read_at - 1);
    if (read_at < clear_at || !stream_ran(first, last))
      fail($sformatf("%s: no stray at every clk edge from %0d to %0d, for the clear at %0d and the read at %0d (bench error)",
                     name, first, last, clear_at, read_at));
    else if (value != 32'(expected))
      fail($sformatf("%s: COUNT_STRAY read %0d at clk edge %0d after its clear at edge %0d, with one stray every clk edge, expected %0d",
                     name, value, read_at, clear_at, expected));
  endfunction

  // Counter clears on an idle block
  task automatic directed_counter_clears();
    logic [31:0] value;
    logic [1:0] response;
    int clear_at = -1;
    int read_at;
    bit [1:0] phases = '0;

    // Write with no strobes, and write the read-only ID and HELD, none of which clears
    inject_strays(6, 1);
    wait_cycles(60);
    write_access(COUNT_STRAY, 32'hFFFF_FFFF, 4'h0, response);
    check_counters(0, "after a write to COUNT_STRAY with no strobes");
    write_register(HELD, 32'hFFFF_FFFF);
    write_register(12'h000, 32'hFFFF_FFFF);
    read_register(12'h000, value);
    read_register(HELD, value);
    if (value != 32'h0)
      fail($sformatf("HELD %0d after a write to it on an idle block", value));
    check_counters(0, "after writes to HELD and ID");

    // Clear with each strobe alone and any data, and clear the other counters beside it
    for (int b = 0; b < 4; b++) begin
      write_register(COUNT_TIMEOUT, 32'hFFFF_FFFF, 4'(1 << b));
      write_register(COUNT_LATE, 32'h0, 4'(1 << (3 - b)));
      check_counters(0, "after clears of COUNT_TIMEOUT and COUNT_LATE");
      write_register(COUNT_STRAY, b[0] ? 32'h0 : 32'hFFFF_FFFF, 4'(1 << b));
      check_counters(0, $sformatf("after a clear of COUNT_STRAY with strobes %04b", 4'(1 << b)));
      inject_strays(3 + b, b % PORTS);
      wait_cycles(60);
    end
    $display("[%0d] directed: writes with no strobes, to ID and to HELD cleared nothing, each strobe alone cleared",
             edge_count);

    // One stray at every clk edge, cleared at clk_axi edges of both axil_phase values
    // Even steps read the counter at the clear's own edge and get the strays since the clear before.
    // Odd steps read it at a later clk_axi edge and get the strays since the clear.
    inject_strays(400, 0);
    wait_cycles(8);
    for (int step = 0; step < 8; step++) begin
      repeat (step % 3) axi_wait();
      if (step % 2 == 0) begin
        clear_with_read(2, value, 4'(1 << (step / 2)), step % 4 == 0 ? 32'h0 : 32'hFFFF_FFFF);
        if (clear_at >= 0)
          check_stream_read($sformatf("stream step %0d", step), value, clear_at, write_accepted_at);
        $display("[%0d] directed: COUNT_STRAY cleared with a read at clk edge %0d, axil_phase %b, read %0d", edge_count,
                 write_accepted_at, write_accepted_phase, value);
      end else begin
        fork
          write_access(COUNT_STRAY, 32'h0, 4'hF, response);
          begin
            repeat (step / 2 + 1) axi_wait();
            read_access(COUNT_STRAY, value, response);
          end
        join
        read_at = read_accepted_at;
        check_stream_read($sformatf("stream step %0d", step), value, write_accepted_at, read_at);
        $display("[%0d] directed: COUNT_STRAY cleared at clk edge %0d, axil_phase %b, read %0d at edge %0d", edge_count,
                 write_accepted_at, write_accepted_phase, value, read_at);
      end
      clear_at = write_accepted_at;
      phases[write_accepted_phase] = 1'b1;
    end
    if (phases != 2'b11)
      fail($sformatf("stream clears came only at clk_axi edges with axil_phase %b (bench error)", phases[1]));
    drain();
    check_counters();
  endtask

  // Registers, routing rules, latencies and the review cases
  task automatic test_directed();
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] read_response_value;
    int issued;
    int baseline [CORES];
    logic [11:0] unmapped [4] = '{12'h00C, 12'h030, 12'h140, 12'hFFC};
    power_up();

    // Reset values and the register map
    read_register(12'h000, value);
    read_register(CONTROL, value);
    read_register(TIMEOUT, value);
    for (int w = 0; w < 4; w++)
      read_register(WEIGHT0 + 12'(4 * w), value);
    for (int k = 0; k < 16; k++)
      read_register(ROUTE0 + 12'(4 * k), value);
    check_counters();
    foreach (unmapped[i]) begin
      write_access(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      read_access(unmapped[i], value, read_response_value);
    end
    write_register(12'h000, 32'h0);
    write_register(COUNT_STRAY, 32'h5);
    read_register(12'h000, value);
    write_register(WEIGHT0 + 12'd4, 32'hFFFF_FFFF);
    write_register(WEIGHT0 + 12'd4, 32'h1234_5678, 4'b0101);
    read_register(WEIGHT0 + 12'd4, value);
    write_register(ROUTE0 + 12'd12, 32'hFFFF_FFFF, 4'b0011);
    read_register(ROUTE0 + 12'd12, value);
    axi_wait();
    fork
      write_access(TIMEOUT, 32'h0000_0123, 4'hF, response);
      read_access(TIMEOUT, value, read_response_value);
    join
    $display("[%0d] directed: TIMEOUT read %08h while written together", edge_count, value);
    write_register(WEIGHT0 + 12'd4, 32'h0);
    write_register(TIMEOUT, 32'h1000);
    check_counters();
    $display("[%0d] directed: register map checked", edge_count);
    directed_counter_clears();

    // Routing rules and uncontended latency
    configure();
    write_register(ROUTE0 + 12'd56, route_entry(helpers[0], 2));
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 5, 5);
    strict_latency = 1;
    for (int p = 0; p < PORTS; p++)
      call_once(6, helpers[p], 8'(p));
    call_once(6, helpers[0], 8'd10);
    call_once(6, helpers[3], 8'd11, 24'h000100);
    call_once(6, 32'h0000_4000, 8'd12);
    call_once(6, 32'h8000_001C, 8'd13);
    call_once(6, LATE_ROUTE_HELPER, 8'd14);
    call_once(6, NO_ROUTE_HELPER, 8'd15);
    report_latency();

    // Uncontended results on every port for every core
    uncontended = 1;
    for (int c = 0; c < CORES; c++)
      for (int p = 0; p < PORTS; p++)
        call_once(c, helpers[p], 8'(40 + p));
    uncontended = 0;
    $display("[%0d] directed: one call on each port from each core, return latency %0d..%0d", edge_count,
             return_latency_min, return_latency_max);

    // Three results for one core in one cycle
    for (int p = 0; p < PORTS; p++)
      accelerators.hold[p] = 1;
    issued = issued_by_core[13];
    for (int p = 0; p < PORTS; p++)
      cores.script[13].push_back(scripted_call(helpers[p], 8'(20 + p)));
    for (int waited = 0; waited < 200 && issued_by_core[13] < issued + 3; waited++)
      @(posedge clk);
    wait_cycles(10);
    issued = completed_by_core[13];
    for (int p = 0; p < PORTS; p++)
      accelerators.hold[p] = 0;
    wait_cycles(10);
    if (completed_by_core[13] != issued + 3)
      fail($sformatf("core 13 got %0d of three results answered together", completed_by_core[13] - issued));
    $display("[%0d] directed: three results for core 13 together, return latency up to %0d", edge_count, return_latency_max);
    strict_latency = 0;

    // One core holds its writeback for 500 cycles
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 10);
    cores.wb_policy[16] = 2;
    cores_call(16, 19, 3'b111);
    wait_cycles(100);
    baseline = completed_by_core;
    wait_cycles(500);
    for (int c = 17; c < 20; c++)
      if (completed_by_core[c] - baseline[c] < 20)
        fail($sformatf("core %0d completed only %0d calls while core 16 held its writeback", c, completed_by_core[c] - baseline[c]));
    $display("[%0d] directed: core 16 held 500 cycles, cores 17..19 completed %0d, %0d, %0d", edge_count,
             completed_by_core[17] - baseline[17], completed_by_core[18] - baseline[18], completed_by_core[19] - baseline[19]);
    cores_stop(16, 19);
    cores.wb_policy[16] = 0;
    wait_cycles(100);

    // One core of every tile at its slot cap, its writebacks taken one at a time
    for (int t = 0; t < 8; t++) begin
      cores.wb_policy[4 * t + 2] = 2;
      cores_call(4 * t + 2, 4 * t + 2, 3'b111);
    end
    wait_cycles(150);
    for (int i = 0; i < 6; i++) begin
      for (int t = 0; t < 8; t++)
        cores.wb_release[4 * t + 2] = 1;
      wait_cycles(30);
    end
    for (int t = 0; t < 8; t++) begin
      cores_stop(4 * t + 2, 4 * t + 2);
      cores.wb_policy[4 * t + 2] = 0;
    end
    wait_cycles(100);
    $display("[%0d] directed: cores 2, 6, .. 30 held their writebacks, at most %0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d slots",
             edge_count, slots_counted_max[2], slots_counted_max[6], slots_counted_max[10], slots_counted_max[14],
             slots_counted_max[18], slots_counted_max[22], slots_counted_max[26], slots_counted_max[30]);

    // Every tile filled to its 16 slots, then one freed slot at a time
    accelerators.hold[0] = 1;
    cores_call(0, CORES - 1, 3'b001);
    wait_settled(60);
    check_tiles_full("directed");
    for (int i = 0; i < 8; i++) begin
      issued = total_issued();
      accelerators.release_count[0] = 1;
      wait_cycles(40);
      if (total_issued() != issued + 1)
        fail($sformatf("one freed slot let %0d calls issue", total_issued() - issued));
      check_tiles_full("directed");
    end
    $display("[%0d] directed: every tile holds 16 calls, each freed slot issued exactly one call", edge_count);

    // Results wait in their slots while every writeback is held
    for (int c = 0; c < CORES; c++)
      cores.wb_policy[c] = 2;
    accelerators_set(0, 100, 1, 8);
    accelerators.hold[0] = 0;
    wait_settled(60);
    for (int t = 0; t < 8; t++) begin
      int waiting = 0;
      int shown = 0;
      foreach (calls[id])
        if (calls[id].core / 4 == t && calls[id].issued)
          waiting++;
      for (int c = 4 * t; c < 4 * t + 4; c++)
        shown += int'(core_wb_valid[c]);
      if (live_in_tile(t) != 0 || waiting != 16 + shown)
        fail($sformatf("tile %0d holds %0d results and %0d live calls with %0d writebacks full, expected 16 results",
                       t, waiting - shown, live_in_tile(t), shown));
    end
    $display("[%0d] directed: every tile holds 16 results while the writebacks are held", edge_count);
    for (int c = 0; c < CORES; c++)
      cores.wb_policy[c] = 0;
    cores_stop();
    drain();

    // Two calls of one tile issued together with two free slots, 0 and 15
    accelerators_set(0, 100, 1, 3);
    accelerators_set(1, 100, 5, 5);
    accelerators.hold[0] = 1;
    for (int c = 0; c < CORES; c++)
      for (int k = 0; k < 4; k++)
        cores.script[c].push_back(scripted_call(helpers[3], 8'(60 + k)));
    wait_settled(40);
    check_tiles_full("directed");
    issued = accelerators.release_slot(0) + accelerators.release_slot(15);
    wait_settled(40);
    for (int t = 0; t < 8; t++)
      if (live_in_tile(t) != 14)
        fail($sformatf("tile %0d has %0d calls in flight after slots 0 and 15 were answered (bench error)", t, live_in_tile(t)));
    strict_latency = 1;
    request_latency_max = 0;
    for (int t = 0; t < 8; t++) begin
      int completed = completed_by_core[4 * t + 1] + completed_by_core[4 * t + 3];
      int waited = 0;
      cores.script[4 * t + 1].push_back(scripted_call(helpers[1], 8'd70));
      cores.script[4 * t + 3].push_back(scripted_call(helpers[1], 8'd70));
      while (completed_by_core[4 * t + 1] + completed_by_core[4 * t + 3] < completed + 2 && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 100)
        fail($sformatf("tile %0d: two calls with two free slots did not complete", t));
    end
    strict_latency = 0;
    $display("[%0d] directed: %0d slots answered, two calls issued together in every tile, request latency up to %0d",
             edge_count, issued, request_latency_max);
    drain();

    // One tile asks for all three ports in one cycle
    // The first port of that cycle's order grants the tile. The other two
    // are skipped and marked in the same cycle, so they go first in the next
    // cycles in the order in which they were evaluated (Masbate-HDU
    // specification, Allocator): the three calls reach their ports on
    // consecutive cycles, in the rotating port order. Sent on each residue of
    // the cycle count modulo 3, they must give each port the first grant once.
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 3);
    for (int t = 0; t < 8; t++) begin
      bit [PORTS-1:0] first_ports = '0;
      for (int r = 0; r < 3; r++) begin
        int issued_before [PORTS];
        int waited = 0;
        int first = 0;
        wait_settled(20);
        while (edge_count % 3 != r)
          @(posedge clk);
        for (int p = 0; p < PORTS; p++) begin
          issued_before[p] = issued_by_core[4 * t + p];
          cores.script[4 * t + p].push_back(scripted_call(helpers[p], 8'(80 + 4 * r + p)));
        end
        while (waited < 100 && (issued_by_core[4 * t] == issued_before[0] ||
                                issued_by_core[4 * t + 1] == issued_before[1] ||
                                issued_by_core[4 * t + 2] == issued_before[2])) begin
          @(posedge clk);
          waited++;
        end
        if (waited == 100) begin
          fail($sformatf("tile %0d: calls to the three ports sent together did not all issue", t));
          continue;
        end
        for (int p = 1; p < PORTS; p++)
          if (last_shown[4 * t + p] < last_shown[4 * t + first])
            first = p;
        first_ports[last_port[4 * t + first]] = 1'b1;
        $display("[%0d] directed: tile %0d asked for ports 0, 1 and 2 together, reached them at cycles %0d, %0d, %0d",
                 edge_count, t, last_shown[4 * t], last_shown[4 * t + 1], last_shown[4 * t + 2]);
        for (int k = 1; k < PORTS; k++) begin
          int c = 4 * t + (first + k) % PORTS;
          if (last_shown[c] != last_shown[4 * t + first] + k)
            fail($sformatf("tile %0d: the port %0d call came %0d cycles after the port %0d call, expected %0d", t,
                           last_port[c], last_shown[c] - last_shown[4 * t + first], last_port[4 * t + first], k));
        end
      end
      if (first_ports != '1)
        fail($sformatf("tile %0d: over three starting cycles the first grant went to ports %03b, expected each port once",
                       t, first_ports));
    end
    drain();

    // Weighted shares under contention for port 0, weights 3/0/1/0 in every tile
    for (int w = 0; w < 4; w++)
      write_register(WEIGHT0 + 12'(4 * w), 32'h0103_0103);
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 1, 3);
    cores_call(0, CORES - 1, 3'b001);
    wait_cycles(100);
    baseline = issued_by_core;
    progress("weights", 800, 400);
    for (int t = 0; t < 8; t++) begin
      int share [4];
      for (int k = 0; k < 4; k++)
        share[k] = issued_by_core[4 * t + k] - baseline[4 * t + k];
      $display("[%0d] directed: tile %0d issues with weights 3/0/1/0: %0d, %0d, %0d, %0d", edge_count, t,
               share[0], share[1], share[2], share[3]);
      if (share[0] < 2 * share[1] || share[0] < 2 * share[3] || 10 * share[2] < 13 * share[1] || share[0] <= share[2])
        fail($sformatf("tile %0d issue shares do not follow the weights", t));

      // Check that the turn passes on
      // With weights 3/0/1/0 a round has at most eight issues, so every core
      // gets at least an eighth. Half of that allows for the window edges.
      for (int k = 0; k < 4; k++)
        if (16 * share[k] < share[0] + share[1] + share[2] + share[3])
          fail($sformatf("tile %0d core %0d got %0d of %0d issues, below a sixteenth with weights 3/0/1/0", t, k,
                         share[k], share[0] + share[1] + share[2] + share[3]));
    end
    drain();
    check_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "virus": test_virus();
      "vectors": test_vectors();
      "backpressure": test_backpressure();
      "timeout": test_timeout();
      "timeoutwrap": test_timeout_wrap();
      "credit": test_credit();
      "stall": test_stall();
      "starvation": test_starvation();
      "axireset": test_axi_reset();
      "corereset": test_core_reset();
      "resets": test_resets();
      "alone": test_alone();
      "directed": test_directed();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // Watchdog
  int watchdog_cycles = 20000;

  initial begin
    int waited = 0;
    while (waited < watchdog_cycles) begin
      @(posedge clk);
      waited++;
    end
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
    finish_run();
  end

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    response_stalls = (test == "resets" || test == "axireset" || test == "alone");
    alone_power_up = $test$plusargs("first=");
    stall_lfsr = stall_lfsr ^ 16'(seed);
    $display("hdu_tb: run %s, seed %0d, clk period %0.4f ns", test, seed, period_ns);
    run_test(test);
    finish_run();
  end

endmodule
