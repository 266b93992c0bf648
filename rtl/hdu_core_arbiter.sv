// Weighted round-robin issue arbiter
module hdu_core_arbiter
  import hdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [PORTS-1:0] alloc_grant,
  output logic [PORTS-1:0] alloc_request,

  input  logic [CORES_PER_TILE-1:0][PORTS-1:0] request_next,
  input  logic [CORES_PER_TILE-1:0][PORTS-1:0] follow_next,
  input  logic [CORES_PER_TILE-1:0][PORTS-1:0] issuable_next,
  input  logic [CORES_PER_TILE-1:0][WEIGHT_BITS-1:0] weights,
  input  logic free_one_next,
  input  logic free_two_next,

  output logic [CORES_PER_TILE-1:0] issue_core,
  output logic issue_valid,
  output logic [1:0] issue_port
);

  logic [PORTS-1:0] grant_q;
  logic [PORTS-1:0][CORES_PER_TILE-1:0] pick_q;
  logic [PORTS-1:0][CORES_PER_TILE-1:0] pick_next;
  logic [PORTS-1:0][1:0] pointer_q;
  logic [PORTS-1:0][1:0] pointer_next;
  logic [PORTS-1:0][WEIGHT_BITS-1:0] run_q;
  logic [PORTS-1:0][WEIGHT_BITS-1:0] run_next;
  logic [PORTS-1:0] any_request;
  logic [PORTS-1:0][PORTS-1:0] request_after;
  logic [PORTS-1:0] request_next_cycle;
  logic [PORTS-1:0] request_q;

  // Grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= alloc_grant;
    end
  end

  // Issue for the registered grant
  always_comb begin
    issue_core = '0;
    for (int port = 0; port < PORTS; port++) begin
      issue_core = issue_core | ({CORES_PER_TILE{grant_q[port]}} & pick_q[port]);
    end
  end

  assign issue_valid = |issue_core;
  assign issue_port = {grant_q[2], grant_q[1]};

  // Request vector
  // Build next cycle's request for every grant that can arrive now, so that
  // alloc_request leaves straight from a register. A grant for port g issues
  // the head call of the core picked for g, whose second call then becomes
  // its head, and takes one slot, so a second free slot is needed.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      any_request[port] = 1'b0;
      for (int core = 0; core < CORES_PER_TILE; core++) begin
        any_request[port] = any_request[port] | request_next[core][port];
      end

      for (int granted = 0; granted < PORTS; granted++) begin
        request_after[granted][port] = 1'b0;
        for (int core = 0; core < CORES_PER_TILE; core++) begin
          request_after[granted][port] = request_after[granted][port]
              | (pick_next[granted][core] ? follow_next[core][port] : request_next[core][port]);
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic granted_request;
      granted_request = 1'b0;
      for (int granted = 0; granted < PORTS; granted++) begin
        granted_request = granted_request | (alloc_grant[granted] & request_after[granted][port]);
      end

      if (alloc_grant == '0) begin
        request_next_cycle[port] = free_one_next & any_request[port];
      end else begin
        request_next_cycle[port] = free_two_next & granted_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= request_next_cycle;
    end
  end

  assign alloc_request = request_q;

  // Advance the turn
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [1:0] picked;
      logic [WEIGHT_BITS-1:0] run;

      picked = 2'd0;
      for (int core = 0; core < CORES_PER_TILE; core++) begin
        if (pick_q[port][core]) begin
          picked = 2'(core);
        end
      end

      run = (picked == pointer_q[port]) ? run_q[port] : '0;
      pointer_next[port] = pointer_q[port];
      run_next[port] = run_q[port];
      if (grant_q[port]) begin
        if (run >= weights[picked]) begin
          pointer_next[port] = picked + 2'd1;
          run_next[port] = '0;
        end else begin
          pointer_next[port] = picked;
          run_next[port] = run + 1'b1;
        end
      end
    end
  end

  // Pick the next candidate from the turn
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic found;
      logic [1:0] core;

      found = 1'b0;
      pick_next[port] = '0;
      for (int offset = 0; offset < CORES_PER_TILE; offset++) begin
        core = pointer_next[port] + 2'(offset);
        if (!found && issuable_next[core][port]) begin
          pick_next[port][core] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
      pointer_q <= '0;
      run_q <= '0;
    end else begin
      pick_q <= pick_next;
      pointer_q <= pointer_next;
      run_q <= run_next;
    end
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
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (alloc_grant & (alloc_grant - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (grant_q != '0) |-> issue_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (issue_core & (issue_core - 1'b1)) == '0);

endmodule
