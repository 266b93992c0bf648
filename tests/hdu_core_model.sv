// Packet core model
module hdu_core_model (
  input  logic          clk,
  input  logic          rst_n,
  output logic [31:0]   req_valid,
  input  logic [31:0]   req_ready,
  output logic [4095:0] req_data,
  input  logic [31:0]   wb_valid,
  output logic [31:0]   wb_ready,
  input  logic [2303:0] wb_data
);

  localparam int CORES = 32;

  // Writeback ready policies
  localparam int WB_ALWAYS = 0;
  localparam int WB_RANDOM = 1;
  localparam int WB_HOLD = 2;

  // Call generation settings
  bit          generate_calls [CORES];
  int          helper_count [CORES];
  logic [31:0] helper_list [CORES][16];
  int          malformed_pct [CORES];
  int          unrouted_pct [CORES];
  logic [31:0] unrouted_helper;
  int          call_gap [CORES];
  int          beat_gap_pct [CORES];
  int          wb_policy [CORES];
  int          wb_release [CORES];
  int          wb_ready_from [CORES];

  // Scripted calls as {beat2, beat1, beat0}, sent before generated ones
  logic [383:0] script [CORES][$];

  // Core state
  logic [383:0] current [CORES];
  bit           active [CORES];
  int           beat [CORES];
  int           pause [CORES];
  int           idle [CORES];
  bit           thread_busy [CORES][256];
  logic [7:0]   next_thread [CORES];
  int unsigned  calls_started [CORES];
  int unsigned  calls_returned [CORES];
  int           now;

  initial begin
    for (int c = 0; c < CORES; c++) begin
      generate_calls[c] = 0;
      helper_count[c] = 0;
      malformed_pct[c] = 0;
      unrouted_pct[c] = 0;
      call_gap[c] = 0;
      beat_gap_pct[c] = 0;
      wb_policy[c] = WB_ALWAYS;
      wb_release[c] = 0;
      wb_ready_from[c] = 1 << 30;
      active[c] = 0;
      beat[c] = 0;
      pause[c] = 0;
      idle[c] = 0;
      next_thread[c] = 8'(c * 8);
      calls_started[c] = 0;
      calls_returned[c] = 0;
      for (int t = 0; t < 256; t++)
        thread_busy[c][t] = 0;
    end
    unrouted_helper = 32'h0777;
    now = 0;
    req_valid = '0;
    req_data = '0;
    wb_ready = '1;
  end

  function automatic logic [319:0] random_args();
    logic [319:0] args;
    for (int w = 0; w < 10; w++)
      args[32*w +: 32] = $urandom;
    return args;
  endfunction

  // Pick a free thread number, or report none
  function automatic bit free_thread(int c, output logic [7:0] thread);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] candidate = next_thread[c] + 8'(step);
      if (!thread_busy[c][candidate]) begin
        thread = candidate;
        next_thread[c] = candidate + 8'd1;
        return 1;
      end
    end
    thread = 8'd0;
    return 0;
  endfunction

  function automatic logic [383:0] generated_call(int c, logic [7:0] thread);
    logic [31:0] helper;
    logic [23:0] reserved;
    logic [319:0] args;
    int draw;
    helper = helper_list[c][$urandom_range(helper_count[c] - 1)];
    reserved = '0;
    draw = $urandom_range(99);
    if (draw < malformed_pct[c]) begin
      if ($urandom_range(1) == 1)
        reserved = 24'(1 << $urandom_range(23));
      else
        helper = 32'h4000 + $urandom_range(32'hFFFF);
    end else if (draw < malformed_pct[c] + unrouted_pct[c]) begin
      helper = unrouted_helper;
    end
    args = random_args();
    return {args[319:192], args[191:64], args[63:0], helper, reserved, thread};
  endfunction

  // Load the next call, scripted first
  function automatic bit next_call(int c);
    logic [7:0] thread;
    if (script[c].size() > 0) begin
      thread = script[c][0][7:0];
      if (thread_busy[c][thread])
        return 0;
      current[c] = script[c].pop_front();
    end else if (generate_calls[c] && helper_count[c] > 0) begin
      if (!free_thread(c, thread))
        return 0;
      current[c] = generated_call(c, thread);
    end else begin
      return 0;
    end
    thread_busy[c][thread] = 1;
    calls_started[c]++;
    return 1;
  endfunction


  always @(posedge clk) begin
    now++;
    for (int c = 0; c < CORES; c++) begin
      // Return threads
      if (wb_valid[c] && wb_ready[c]) begin
        thread_busy[c][wb_data[72*c + 64 +: 8]] = 0;
        calls_returned[c]++;
      end

      if (!rst_n) begin
        // Abandon every call and restart at beat 0
        active[c] = 0;
        beat[c] = 0;
        pause[c] = 0;
        idle[c] = 0;
        for (int t = 0; t < 256; t++)
          thread_busy[c][t] = 0;
        req_valid[c] <= 1'b0;
      end else begin
        if (req_valid[c] && req_ready[c]) begin
          if (beat[c] == 2) begin
            active[c] = 0;
            beat[c] = 0;
            idle[c] = 0;
          end else begin
            beat[c]++;
            // Leave a gap inside the call now and then, as valid/ready allows
            if (beat_gap_pct[c] > 0 && int'($urandom_range(99)) < beat_gap_pct[c])
              pause[c] = $urandom_range(3, 1);
          end
        end

        if (!active[c]) begin
          if (idle[c] >= call_gap[c])
            active[c] = next_call(c);
          else
            idle[c]++;
        end

        if (pause[c] > 0) begin
          pause[c]--;
          req_valid[c] <= 1'b0;
        end else begin
          req_valid[c] <= active[c];
        end
        if (active[c])
          req_data[128*c +: 128] <= current[c][128*beat[c] +: 128];
      end

      case (wb_policy[c])
        WB_RANDOM: wb_ready[c] <= ($urandom_range(1) == 1);
        // Held, but high for wb_release cycles, and from clk edge wb_ready_from on
        WB_HOLD: begin
          wb_ready[c] <= (wb_release[c] > 0) || now + 1 >= wb_ready_from[c];
          if (wb_release[c] > 0)
            wb_release[c]--;
        end
        default: wb_ready[c] <= 1'b1;
      endcase
    end
  end

endmodule
