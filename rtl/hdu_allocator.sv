// Accelerator port allocator
module hdu_allocator
  import hdu_pkg::*;
#(
  parameter int CREDITS = 5
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [TILES-1:0][PORTS-1:0] alloc_request,
  input  logic [PORTS-1:0] port_pop,
  output logic [TILES-1:0][PORTS-1:0] alloc_grant
);

  localparam int CREDIT_BITS = 3;
  localparam int PAIRS = 3;

  logic [PORTS-1:0][TILES-1:0] port_asking;
  logic [PORTS-1:0][TILES-1:0] port_request;
  logic [PORTS-1:0][TILES-1:0] port_grant;
  logic [PORTS-1:0] port_skip;
  logic [PORTS-1:0][TILES-1:0] pointer_mask;
  logic [PORTS-1:0][TILES-1:0] pointer_tile;
  logic [PORTS-1:0][CREDIT_BITS-1:0] credit;
  logic [PORTS-1:0] credit_ok;
  logic [PORTS-1:0][PORTS-1:0] order;
  logic [PORTS-1:0][TILES-1:0] position_request;
  logic [PORTS-1:0][TILES-1:0] position_from;
  logic [PORTS-1:0][TILES-1:0] position_taken;
  logic [PORTS-1:0][TILES-1:0] position_grant;
  logic [PORTS-1:0][TILES-1:0] position_first;
  logic [PORTS-1:0][TILES-1:0] port_preferred;
  logic [PORTS-1:0] position_skip;
  logic [PORTS-1:0] skipped;
  logic [PORTS-1:0] skipped_next;
  logic [PAIRS-1:0] older;
  logic [PAIRS-1:0] older_next;
  logic [1:0] rotation;
  logic [1:0] rotation_next;
  logic [PORTS-1:0][PORTS-1:0] order_next;

  function automatic logic [TILES-1:0] lowest_set(input logic [TILES-1:0] bits);
    logic [TILES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < TILES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [TILES-1:0] round_robin(input logic [TILES-1:0] bits, input logic [TILES-1:0] from);
    logic [TILES-1:0] upper;
    upper = bits & from;
    if (|upper) begin
      return lowest_set(upper);
    end
    return lowest_set(bits);
  endfunction

  function automatic logic [TILES-1:0] mask_after(input logic [TILES-1:0] grant);
    logic [TILES-1:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < TILES; i++) begin
      above[i] = above[i-1] | grant[i-1];
    end
    if (above == '0) begin
      return '1;
    end
    return above;
  endfunction

  function automatic logic [TILES-1:0] mask_from(input logic [TILES-1:0] tile);
    logic [TILES-1:0] from;
    from[0] = tile[0];
    for (int i = 1; i < TILES; i++) begin
      from[i] = from[i-1] | tile[i];
    end
    return from;
  endfunction

  function automatic int pair_index(input int first, input int second);
    return first + second - 1;
  endfunction

  // Regroup requests by port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < TILES; t++) begin
        port_asking[p][t] = alloc_request[t][p];
        port_request[p][t] = alloc_request[t][p] & credit_ok[p];
      end
    end
  end

  // Find each pointer tile
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pointer_tile[p] = pointer_mask[p] & ~{pointer_mask[p][TILES-2:0], 1'b0};
    end
  end

  // Select each position's port
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      position_request[k] = '0;
      position_from[k] = '0;
      for (int p = 0; p < PORTS; p++) begin
        position_request[k] = position_request[k] | (port_request[p] & {TILES{order[k][p]}});
        position_from[k] = position_from[k] | (pointer_mask[p] & {TILES{order[k][p]}});
      end
    end
  end

  // Arbitrate in order, masking tiles that earlier positions took
  always_comb begin
    position_taken[0] = '0;
    position_grant[0] = round_robin(position_request[0], position_from[0]);
    position_taken[1] = position_grant[0];
    position_grant[1] = round_robin(position_request[1] & ~position_taken[1], position_from[1]);
    position_taken[2] = position_taken[1] | position_grant[1];
    position_grant[2] = round_robin(position_request[2] & ~position_taken[2], position_from[2]);
  end

  // Note where an earlier position took the tile that a port would have chosen
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      position_first[k] = round_robin(position_request[k], position_from[k]);
      position_skip[k] = |(position_first[k] & position_taken[k]);
    end
  end

  // Return grants to their ports
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_grant[p] = '0;
      port_preferred[p] = '0;
      port_skip[p] = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        port_grant[p] = port_grant[p] | (position_grant[k] & {TILES{order[k][p]}});
        port_preferred[p] = port_preferred[p] | (position_first[k] & {TILES{order[k][p]}});
        port_skip[p] = port_skip[p] | (position_skip[k] & order[k][p]);
      end
    end
  end

  // Regroup grants by tile
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < PORTS; p++) begin
        alloc_grant[t][p] = port_grant[p][t];
      end
    end
  end

  // Count free output FIFO entries
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      credit_ok[p] = credit[p] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!reset_n) begin
        credit[p] <= CREDIT_BITS'(CREDITS);
      end else begin
        credit[p] <= credit[p] - CREDIT_BITS'(|port_grant[p]) + CREDIT_BITS'(port_pop[p]);
      end
    end
  end

  // Park the pointer on a tile that an earlier port took, else move it past the grant
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!reset_n) begin
        pointer_mask[p] <= '1;
      end else if (port_skip[p]) begin
        pointer_mask[p] <= mask_from(port_preferred[p]);
      end else if (|port_grant[p]) begin
        pointer_mask[p] <= mask_after(port_grant[p]);
      end
    end
  end

  // Keep a port skipped until its pointer tile is granted or stops asking
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      skipped_next[p] = port_skip[p] | (skipped[p] & |(port_asking[p] & pointer_tile[p]) & ~|(port_grant[p] & pointer_tile[p]));
    end
  end

  // Age the skips, breaking ties by this cycle's order
  always_comb begin
    for (int a = 0; a < PORTS; a++) begin
      for (int b = a + 1; b < PORTS; b++) begin
        if (skipped[a] && !skipped[b]) begin
          older_next[pair_index(a, b)] = 1'b1;
        end else if (!skipped[a] && skipped[b]) begin
          older_next[pair_index(a, b)] = 1'b0;
        end else if (skipped[a] && skipped[b]) begin
          older_next[pair_index(a, b)] = older[pair_index(a, b)];
        end else begin
          older_next[pair_index(a, b)] = |(order[0] & (PORTS'(1) << a)) | (|(order[1] & (PORTS'(1) << a)) & |(order[2] & (PORTS'(1) << b)));
        end
      end
    end
  end

  // Rotate the base order
  assign rotation_next = (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;

  // Put skipped ports first, oldest first, then the rotated order
  always_comb begin
    int rank;
    logic ahead;
    for (int p = 0; p < PORTS; p++) begin
      rank = 0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          if (skipped_next[q] && !skipped_next[p]) begin
            ahead = 1'b1;
          end else if (!skipped_next[q] && skipped_next[p]) begin
            ahead = 1'b0;
          end else if (skipped_next[q] && skipped_next[p]) begin
            ahead = (q < p) ? older_next[pair_index(q, p)] : !older_next[pair_index(p, q)];
          end else begin
            ahead = ((q + PORTS - int'(rotation_next)) % PORTS) < ((p + PORTS - int'(rotation_next)) % PORTS);
          end
          rank = rank + int'(ahead);
        end
      end
      for (int k = 0; k < PORTS; k++) begin
        order_next[k][p] = rank == k;
      end
    end
  end

  // Start in port order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skipped <= '0;
      older <= '0;
      rotation <= 2'd0;
      order <= {3'b100, 3'b010, 3'b001};
    end else begin
      skipped <= skipped_next;
      older <= older_next;
      rotation <= rotation_next;
      order <= order_next;
    end
  end

endmodule
