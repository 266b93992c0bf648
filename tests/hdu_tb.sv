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
  localparam logic [31:0] ID_VALUE = 32'h4844_5501;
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
  } call_t;

  call_t calls [int];
  int open_call [CORES][256];
  int unissued [CORES][$];
  int abandoned [int];
  int live_tag [1024];
  int next_id = 1;
  int open_calls = 0;
  int live_tags = 0;

  // Shadow of the register file
  logic [31:0] control_value = '0;
  logic [31:0] timeout_value = 32'h1000;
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
  int shadow_reset_at = NEVER;
  int axi_quiet_until = -1;
  int last_phase_change = -100;
  int joint_resets = 0;
  int restarts_checked = 0;
  int joint_double_changes = 0;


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
      for (int t = 0; t < 256; t++)
        open_call[c][t] = 0;
    end
    for (int t = 0; t < 1024; t++)
      live_tag[t] = 0;
    for (int k = 0; k < 16; k++) begin
      route_old[k] = '0;
      route_new[k] = '0;
    end
    for (int w = 0; w < 4; w++)
      weight_value[w] = '0;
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
    for (int w = 0; w < 4; w++)
      weight_value[w] = '0;
    for (int k = 0; k < 16; k++)
      route_new[k] = '0;
    route_window = 1;
    enable_changed = edge_count;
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
    if (open_call[c][call.thread] != 0)
      fail($sformatf("core %0d sent thread %0d while it was still open (bench error)", c, call.thread));
    calls[next_id] = call;
    open_call[c][call.thread] = next_id;
    open_calls++;
    calls_accepted++;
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

  // Accelerator request
  function automatic void check_request(int p, logic [343:0] request);
    logic [9:0] tag = request[343:334];
    logic [13:0] helper = request[333:320];
    logic [319:0] args = request[319:0];
    int core;
    int position;
    int id = find_unissued(int'(tag[9:7]), helper, args, core, position);
    requests_total++;
    requests_port[p]++;
    if (count_window)
      window_requests++;
    if (id == 0) begin
      foreach (abandoned[old])
        if (edge_count <= abandoned[old] + 3)
          return;
      if (found_elsewhere(helper, args))
        fail($sformatf("port %0d request tag %03h carries tile %0d, which did not send the call", p, tag, tag[9:7]));
      else
        fail($sformatf("port %0d request tag %03h helper %04h matches no call waiting to issue (lost field, or sent twice)", p, tag, helper));
      return;
    end
    unissued[core].delete(position);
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
  endfunction

  // Accelerator response as the design must classify it
  function automatic void check_response(logic [73:0] response);
    logic [9:0] tag = response[73:64];
    int id = live_tag[tag];
    if (id == 0) begin
      stray_seen++;
      return;
    end
    live_tag[tag] = 0;
    live_tags--;
    if (!calls.exists(id))
      return;
    if (calls[id].timed_out) begin
      late_seen++;
      calls.delete(id);
      return;
    end
    calls[id].answered = 1;
    calls[id].answered_at = edge_count;
    calls[id].result = response[63:0];
  endfunction

  // Writeback of core c
  function automatic void check_writeback(int c, logic [71:0] data);
    logic [7:0] thread = data[71:64];
    logic [63:0] retval = data[63:0];
    int id = open_call[c][thread];
    int deadline;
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
    deadline = calls[id].accepted + int'(timeout_value);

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
      else if (timeout_value == 0)
        fail($sformatf("core %0d thread %0d completed -ETIMEDOUT with timeouts off", c, thread));
      else if (wb_shown[c] < deadline)
        fail($sformatf("core %0d thread %0d completed -ETIMEDOUT %0d cycles after its last beat, TIMEOUT is %0d",
                       c, thread, wb_shown[c] - calls[id].accepted, timeout_value));
      else if (calls[id].answered && calls[id].answered_at + 3 < deadline)
        fail($sformatf("core %0d thread %0d completed -ETIMEDOUT although its response came %0d cycles before the timeout",
                       c, thread, deadline - calls[id].answered_at));
      if (strict_timeout && wb_shown[c] > deadline + 8)
        fail($sformatf("core %0d thread %0d timed out %0d cycles after its last beat, limit TIMEOUT + 8",
                       c, thread, wb_shown[c] - calls[id].accepted));
      timeouts_seen++;
      if (calls[id].issued) begin
        issued_expired++;
        slots_counted[c]--;
      end
      if (calls[id].answered) begin
        late_seen++;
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
      if (retval != calls[id].result)
        fail($sformatf("core %0d thread %0d retval %016h, accelerator returned %016h", c, thread, retval, calls[id].result));
      if (timeout_value != 0 && timeouts_allowed && calls[id].answered_at > deadline + 3)
        fail($sformatf("core %0d thread %0d got its result although the response came after the timeout", c, thread));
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

  // Register-file shadow at an accepted read or write
  function automatic void take_read();
    read_pending = 1;
    read_address = axil_araddr;
    read_mask = mapped(axil_araddr) ? field_mask(axil_araddr) : 32'hFFFF_FFFF;
    read_checked = !(axil_araddr >= COUNT_TIMEOUT && axil_araddr <= HELD);
    read_expect = shadow_of(axil_araddr);
    read_response = mapped(axil_araddr) ? OKAY : SLVERR;
  endfunction

  function automatic void take_write();
    write_pending = 1;
    write_response = mapped(axil_awaddr) ? OKAY : SLVERR;
    apply_write(axil_awaddr, axil_wdata, axil_wstrb);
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
      if (phase_known)
        axi_quiet_from = next_axi_edge(edge_count + 2, 2) + 1;
      else
        axi_quiet_from = NEVER;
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

        // The AXI4-Lite domain has taken its reset by the time the divider stops, whatever the start state
        if (axi_quiet_from > edge_count + 9)
          axi_quiet_from = edge_count + 9;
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
    end

    core_in_reset = (rst_low_run >= 5) || (rst_high_run >= 1 && rst_high_run <= 4 && rst_release > 1);
    rsp_in_reset = (rst_low_run >= 5) || (rst_high_run >= 1 && rst_high_run <= 2 && rst_release > 1);
    axi_in_reset = (edge_count >= axi_quiet_from && edge_count <= axi_quiet_until);
    if (core_in_reset)
      reset_seen = 1;

    // Divider phase from axil_phase
    if (joint_reset) begin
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
    end
    if (phase_changed)
      last_phase_change = edge_count;
    is_axi = phase_known && !joint_reset && edge_count >= restart + 4 && (edge_count % 2 == axi_parity);

    // AXI4-Lite outputs move only after clk_axi edges
    if (axi_outputs() != axi_outputs_before) begin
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

    // AXI4-Lite domain reset, which takes effect at the second clk_axi edge after edge 2
    if (!axil_aresetn && axi_low_run == 1)
      shadow_reset_at = phase_known ? axi_quiet_from - 1 : edge_count;
    if (edge_count == shadow_reset_at) begin
      reset_register_shadow();
      axi_resets++;
    end

    // AXI4-Lite transfers, which the register file still takes until its reset
    if (is_axi && (axil_aresetn || edge_count < shadow_reset_at)) begin
      if (axil_rvalid && axil_rready) begin
        if (!read_pending)
          fail("read data with no read outstanding");
        else if (read_checked && ((axil_rdata & read_mask) != (read_expect & read_mask) || axil_rresp != read_response))
          fail($sformatf("read of %03h returned %08h/%0d, expected %08h/%0d", read_address, axil_rdata, axil_rresp,
                         read_expect & read_mask, read_response));
        else if (!read_checked && axil_rresp != OKAY)
          fail($sformatf("read of %03h answered %0d", read_address, axil_rresp));
        read_pending = 0;
      end
      if (axil_bvalid && axil_bready) begin
        if (!write_pending)
          fail("write response with no write outstanding");
        else if (axil_bresp != write_response)
          fail($sformatf("write response %0d, expected %0d", axil_bresp, write_response));
        write_pending = 0;
        if (route_window)
          close_route_window();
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
        take_write();
    end

    // Core call ports, judged once reset has acted
    for (int c = 0; c < CORES; c++) begin
      if (core_req_valid[c] && core_req_ready[c] && reset_seen) begin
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
      if (req_valid_before[p] && !req_ready_before[p] && rst_low_run == 0 &&
          (!acc_req_valid[p] || request != req_data_before[344*p +: 344]))
        fail($sformatf("port %0d request withdrawn or changed before it was accepted", p));
      if (core_in_reset && acc_req_valid[p])
        fail($sformatf("acc_req_valid[%0d] high while the core domain is in reset", p));
      if (acc_req_valid[p] && acc_req_ready[p] && !core_in_reset && reset_seen)
        check_request(p, request);
    end

    // Accelerator response ports
    for (int q = 0; q < PORTS; q++) begin
      if (rsp_in_reset && acc_rsp_ready[q])
        fail($sformatf("acc_rsp_ready[%0d] high while the core domain is in reset", q));
      if (rst_high_run >= 5 && !acc_rsp_ready[q])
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
      if (wb_valid_before[c] && !wb_ready_before[c] && rst_low_run == 0 &&
          (!core_wb_valid[c] || data != wb_data_before[72*c +: 72]))
        fail($sformatf("core %0d writeback withdrawn or changed before it was accepted", c));
      if (core_in_reset && (core_wb_valid[c] || core_req_ready[c]))
        fail($sformatf("core %0d port active while the core domain is in reset", c));
      if (core_wb_valid[c] && core_wb_ready[c] && !core_in_reset && reset_seen)
        check_writeback(c, data);
    end

    // Calls left without a writeback after TIMEOUT + 8
    if (strict_timeout && timeout_value != 0 && !core_in_reset && rst_n)
      foreach (calls[id])
        if (!calls[id].timed_out && !calls[id].answered && !calls[id].overdue &&
            edge_count > calls[id].accepted + int'(timeout_value) + 8) begin
          calls[id].overdue = 1;
          fail($sformatf("core %0d thread %0d helper %08h has no writeback %0d cycles after its last beat, TIMEOUT is %0d",
                         calls[id].core, calls[id].thread, calls[id].helper, edge_count - calls[id].accepted, timeout_value));
        end

    // Core-domain reset
    if (rst_low_run == 1)
      abandon_calls();
    if (rsp_in_reset) begin
      timeouts_seen = 0;
      late_seen = 0;
      stray_seen = 0;
    end
    if (rst_high_run == 1 && edge_count > 1) begin
      first_ready_after_reset = -1;
      first_rsp_after_reset = -1;
    end
    if (rst_high_run > 8 && abandoned.size() > 0)
      abandoned.delete();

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
      start = is_axi && axil_aresetn;
      if (write_state == 1 && start) begin
        axil_awaddr <= write_address;
        axil_wdata <= write_data;
        axil_wstrb <= write_strobe;
        axil_awvalid <= 1'b1;
        axil_wvalid <= 1'b1;
        write_state = 2;
        write_waited = 0;
      end else if (write_state == 2 && is_axi) begin
        if (axil_awvalid && axil_awready) begin
          axil_awvalid <= 1'b0;
          axil_wvalid <= 1'b0;
          write_state = 3;
          write_waited = 0;
        end
      end else if (write_state == 3 && is_axi) begin
        if (axil_bvalid) begin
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
        if (axil_rvalid) begin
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

  // Event counters against what the ports showed
  task automatic check_counters(int held_expected = 0);
    logic [31:0] value;
    read_register(COUNT_TIMEOUT, value);
    if (value != 32'(timeouts_seen))
      fail($sformatf("COUNT_TIMEOUT %0d, %0d calls completed -ETIMEDOUT", value, timeouts_seen));
    read_register(COUNT_LATE, value);
    if (value != 32'(late_seen))
      fail($sformatf("COUNT_LATE %0d, %0d late responses sent", value, late_seen));
    read_register(COUNT_STRAY, value);
    if (value != 32'(stray_seen))
      fail($sformatf("COUNT_STRAY %0d, %0d stray responses sent", value, stray_seen));
    read_register(HELD, value);
    if (value != 32'(held_expected))
      fail($sformatf("HELD %0d, expected %0d", value, held_expected));
    $display("[%0d] counters: %0d timeouts, %0d late, %0d stray", edge_count, timeouts_seen, late_seen, stray_seen);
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
    progress("virus", 300);
    window_requests = 0;
    count_window = 1;
    progress("virus", 1500);
    count_window = 0;
    $display("[%0d] virus: %0d calls per 1000 cycles", edge_count, window_requests * 1000 / 1500);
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
  endtask

  // Timeouts shorter than the accelerator, with late and stray responses
  task automatic test_timeout();
    logic [31:0] value;
    power_up();
    configure(40);
    timeouts_allowed = 1;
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
      while (completed_by_core[5] == completed && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (late) begin
        if (timeouts_seen != timeouts + 1)
          fail($sformatf("call %0d with a 100-cycle accelerator did not time out", i));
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
    progress("timeout mix", 800, 400);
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
    cores_stop();
    wait_cycles(80);
    check_tiles_full("timeout");
    $display("[%0d] timeout: all 128 slots timed out and held, %0d timeouts, HELD %0d", edge_count, timeouts_seen, value);
    for (int p = 0; p < PORTS; p++)
      accelerators.hold[p] = 0;
    drain();
    check_counters();

    // Reuse every slot with answers in time
    for (int p = 0; p < PORTS; p++)
      accelerators_set(p, 100, 20, 45);
    cores_call(0, CORES - 1, 3'b111);
    progress("timeout reuse", 400);
    drain();
    check_counters();

    // Late responses while every -ETIMEDOUT waits for its writeback
    strict_timeout = 0;
    write_register(TIMEOUT, 40);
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
      wait_cycles(150);
      cores_stop();
      drain();
      $display("[%0d] timeout: TIMEOUT %0d, %0d issued calls timed out", edge_count, limit, issued_expired - expired_before);
    end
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

  // AXI4-Lite reset alone for 8 clk_axi cycles, with a read in the first cycle after it
  task automatic axi_reset_alone(string name);
    logic [31:0] value;
    logic [1:0] response;
    int held = 0;
    axi_wait();
    assert_axi_reset();
    $display("[%0d] %s: axil_aresetn low for 8 clk_axi cycles", edge_count, name);
    repeat (8) axi_wait();
    read_access(CONTROL, value, response, 1);
    if (response != OKAY)
      fail($sformatf("first read after the AXI4-Lite reset answered %0d", response));
    $display("[%0d] %s: first access after the reset returned CONTROL %08h", edge_count, name, value);
    read_register(TIMEOUT, value);
    read_register(ROUTE0, value);
    wait_cycles(200);
    for (int c = 0; c < CORES; c++)
      if (core_req_valid[c])
        held++;
    $display("[%0d] %s: %0d cores waiting for enable, %0d calls still open", edge_count, name, held, open_calls);
  endtask

  // Routing tables, AXI4-Lite resets alone, and a table write during rst_n
  task automatic test_axi_reset();
    logic [31:0] value;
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
      axi_reset_alone("axireset");
      write_table_entries(half, 2, -1);
      enable();
      $display("[%0d] axireset: only the %0s entries written again, calls enabled", edge_count, half ? "odd" : "even");
      progress("axireset", 300);
    end
    write_routes();
    cores_call(0, CORES - 1, 3'b111);
    progress("axireset", 200);

    // Write a new route while the core domain is in reset
    rst_n <= 1'b0;
    $display("[%0d] axireset: rst_n low, writing ROUTE15", edge_count);
    wait_cycles(2);
    write_register(ROUTE0 + 12'd60, route_entry(LATE_ROUTE_HELPER, 2));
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
    $display("hdu_tb: run %s, seed %0d, clk period %0.4f ns", test, seed, period_ns);
    run_test(test);
    finish_run();
  end

endmodule
