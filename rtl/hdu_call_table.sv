// Call table
module hdu_call_table
  import hdu_pkg::*;
#(
  parameter int CALLS_IN_FLIGHT = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic config_gate_override,
  input  logic [TIMEOUT_BITS-1:0] now,

  input  logic alloc,
  input  logic [1:0] alloc_core,
  input  logic [THREAD_BITS-1:0] alloc_thread,
  input  logic [TIMEOUT_BITS-1:0] alloc_deadline,
  input  logic alloc_timeout_enable,
  input  logic alloc_expired,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic [GENERATION_BITS-1:0] alloc_generation,
  output logic free_one_next,
  output logic free_two_next,
  output logic [CORES_PER_TILE-1:0] under_cap,
  output logic [CORES_PER_TILE-1:0] under_cap_two,

  input  logic [PORTS-1:0] return_valid,
  input  logic [PORTS*TILE_TAG_BITS-1:0] return_tag,
  input  logic [PORTS*RESULT_BITS-1:0] return_result,

  output logic [CORES_PER_TILE-1:0] held_valid,
  output logic [CORES_PER_TILE-1:0] held_timeout,
  output logic [CORES_PER_TILE-1:0][THREAD_BITS-1:0] held_thread,
  output logic [CORES_PER_TILE-1:0][RESULT_BITS-1:0] held_retval,
  input  logic [CORES_PER_TILE-1:0] held_take,

  output logic [CORES_PER_TILE-1:0] direct_valid,
  output logic [CORES_PER_TILE-1:0][THREAD_BITS-1:0] direct_thread,
  output logic [CORES_PER_TILE-1:0][RESULT_BITS-1:0] direct_result,
  input  logic [CORES_PER_TILE-1:0] direct_take,

  output logic [1:0] late_count,
  output logic [1:0] stray_count,
  output logic [SLOT_BITS-1:0] held_count
);

  localparam int SLOTS = CALLS_IN_FLIGHT;
  localparam int CORE_LIMIT = CALLS_IN_FLIGHT - 3;

  typedef enum logic [2:0] {
    FREE,
    IN_FLIGHT,
    RESULT_HELD,
    TIMEOUT_PENDING,
    TIMEOUT_ANSWERED,
    TIMEOUT_HELD
  } state_t;

  state_t [SLOTS-1:0] state_q;
  logic [SLOTS-1:0][GENERATION_BITS-1:0] generation_q;
  logic [SLOTS-1:0] expired_q;
  logic [SLOTS-1:0][1:0] core_q;
  logic [SLOTS-1:0][THREAD_BITS-1:0] thread_q;
  logic [SLOTS-1:0][TIMEOUT_BITS-1:0] deadline_q;
  logic [SLOTS-1:0] timeout_enable_q;
  logic [SLOTS-1:0][RESULT_BITS-1:0] result_q;

  logic [PORTS-1:0] lane_valid_q;
  logic [PORTS-1:0][TILE_TAG_BITS-1:0] lane_tag_q;
  logic [PORTS-1:0][RESULT_BITS-1:0] lane_result_q;

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] in_flight;
  logic [SLOTS-1:0] awaiting_late;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] pending_timeout;
  logic [SLOTS-1:0] lowest_free;
  logic [SLOTS-1:0] alloc_select;
  logic [SLOTS-1:0] remaining;
  logic [SLOTS-1:0] free_after;
  logic [PORTS-1:0] lane_live;
  logic [PORTS-1:0][SLOTS-1:0] hit;
  logic [PORTS-1:0] lane_on_time;
  logic [PORTS-1:0] lane_late;
  logic [PORTS-1:0] lane_stray;
  logic [PORTS-1:0][1:0] lane_core;
  logic [PORTS-1:0][THREAD_BITS-1:0] lane_thread;
  logic [CORES_PER_TILE-1:0][PORTS-1:0] direct_lane;
  logic [PORTS-1:0] lane_taken;
  logic [CORES_PER_TILE-1:0][SLOTS-1:0] held_pick;
  logic [SLOTS-1:0] on_time;
  logic [SLOTS-1:0] late;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0][RESULT_BITS-1:0] write_result;
  logic [CORES_PER_TILE-1:0][SLOT_BITS-1:0] count_q;
  logic [CORES_PER_TILE-1:0] release_q;
  logic [CORES_PER_TILE-1:0][2:0] below_limit_q;

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] vector);
    logic seen;
    lowest = '0;
    seen = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lowest[slot] = vector[slot] & ~seen;
      seen = seen | vector[slot];
    end
  endfunction

  // Register return lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_tag_q <= return_tag;
    lane_result_q <= return_result;
  end

  // Decode slot states
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free[slot] = (state_q[slot] == FREE);
      in_flight[slot] = (state_q[slot] == IN_FLIGHT);
      awaiting_late[slot] = (state_q[slot] == TIMEOUT_PENDING) | (state_q[slot] == TIMEOUT_HELD);
      pending_timeout[slot] = (state_q[slot] == TIMEOUT_PENDING) | (state_q[slot] == TIMEOUT_ANSWERED);
      pending[slot] = pending_timeout[slot] | (state_q[slot] == RESULT_HELD);
    end
  end

  // Allocate the lowest free slot
  assign lowest_free = lowest(free);
  assign alloc_select = lowest_free & {SLOTS{alloc}};

  always_comb begin
    alloc_slot = '0;
    alloc_generation = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      alloc_slot = alloc_slot | ({SLOT_BITS{lowest_free[slot]}} & SLOT_BITS'(slot));
      alloc_generation = alloc_generation | ({GENERATION_BITS{lowest_free[slot]}} & (generation_q[slot] + 1'b1));
    end
  end

  // Count free slots for the next request
  // Slots released in this cycle count already, and the slot taken by this cycle's issue does not.
  assign remaining = free_after;
  assign free_one_next = |remaining;
  assign free_two_next = |(remaining & ~lowest(remaining));

  // Match return lanes
  // A tag repeated on a higher lane in the same cycle is counted as stray.
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      logic repeated;
      repeated = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        repeated = repeated | (lane_valid_q[lower] & (lane_tag_q[lower] == lane_tag_q[lane]));
      end
      lane_live[lane] = lane_valid_q[lane] & ~repeated;

      for (int slot = 0; slot < SLOTS; slot++) begin
        hit[lane][slot] = lane_live[lane] & (lane_tag_q[lane] == {SLOT_BITS'(slot), generation_q[slot]});
      end

      lane_on_time[lane] = |(hit[lane] & in_flight);
      lane_late[lane] = |(hit[lane] & awaiting_late);
      lane_stray[lane] = lane_valid_q[lane] & ~lane_on_time[lane] & ~lane_late[lane];

      lane_core[lane] = '0;
      lane_thread[lane] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        lane_core[lane] = lane_core[lane] | ({2{hit[lane][slot]}} & core_q[slot]);
        lane_thread[lane] = lane_thread[lane] | ({THREAD_BITS{hit[lane][slot]}} & thread_q[slot]);
      end
    end
  end

  // Offer on-time results straight to writeback
  always_comb begin
    for (int core = 0; core < CORES_PER_TILE; core++) begin
      logic seen;
      seen = 1'b0;
      direct_thread[core] = '0;
      direct_result[core] = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        direct_lane[core][lane] = lane_on_time[lane] & (lane_core[lane] == 2'(core)) & ~seen;
        seen = seen | direct_lane[core][lane];
        direct_thread[core] = direct_thread[core] | ({THREAD_BITS{direct_lane[core][lane]}} & lane_thread[lane]);
        direct_result[core] = direct_result[core] | ({RESULT_BITS{direct_lane[core][lane]}} & lane_result_q[lane]);
      end
      direct_valid[core] = seen;
    end
  end

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      lane_taken[lane] = 1'b0;
      for (int core = 0; core < CORES_PER_TILE; core++) begin
        lane_taken[lane] = lane_taken[lane] | (direct_lane[core][lane] & direct_take[core]);
      end
    end
  end

  // Offer held entries to writeback, lowest slot first
  always_comb begin
    for (int core = 0; core < CORES_PER_TILE; core++) begin
      logic [SLOTS-1:0] owned;
      logic [RESULT_BITS-1:0] result;

      for (int slot = 0; slot < SLOTS; slot++) begin
        owned[slot] = pending[slot] & (core_q[slot] == 2'(core));
      end
      held_pick[core] = lowest(owned);
      held_valid[core] = |owned;
      held_timeout[core] = |(held_pick[core] & pending_timeout);

      held_thread[core] = '0;
      result = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        held_thread[core] = held_thread[core] | ({THREAD_BITS{held_pick[core][slot]}} & thread_q[slot]);
        result = result | ({RESULT_BITS{held_pick[core][slot]}} & result_q[slot]);
      end
      held_retval[core] = held_timeout[core] ? RETVAL_ETIMEDOUT : result;
    end
  end

  // Collect slot events
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic any_hit;
      logic direct;
      logic held;

      any_hit = 1'b0;
      direct = 1'b0;
      write_result[slot] = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        any_hit = any_hit | hit[lane][slot];
        direct = direct | (hit[lane][slot] & lane_taken[lane]);
        write_result[slot] = write_result[slot] | ({RESULT_BITS{hit[lane][slot]}} & lane_result_q[lane]);
      end

      held = 1'b0;
      for (int core = 0; core < CORES_PER_TILE; core++) begin
        held = held | (held_pick[core][slot] & held_take[core]);
      end

      on_time[slot] = any_hit & in_flight[slot];
      late[slot] = any_hit & awaiting_late[slot];
      taken[slot] = held | (direct & in_flight[slot]);
    end
  end

  // Slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic payload_clk;
    logic result_clk;
    state_t state_next;
    logic [1:0] slot_core_q;
    logic [THREAD_BITS-1:0] slot_thread_q;
    logic [TIMEOUT_BITS-1:0] slot_deadline_q;
    logic slot_timeout_enable_q;
    logic [RESULT_BITS-1:0] slot_result_q;

    always_comb begin
      state_next = state_q[slot];
      case (state_q[slot])
        FREE: begin
          if (alloc_select[slot]) begin
            state_next = IN_FLIGHT;
          end
        end
        IN_FLIGHT: begin
          if (on_time[slot]) begin
            state_next = taken[slot] ? FREE : RESULT_HELD;
          end else if (expired_q[slot]) begin
            state_next = TIMEOUT_PENDING;
          end
        end
        RESULT_HELD: begin
          if (taken[slot]) begin
            state_next = FREE;
          end
        end
        TIMEOUT_PENDING: begin
          if (late[slot]) begin
            state_next = taken[slot] ? FREE : TIMEOUT_ANSWERED;
          end else if (taken[slot]) begin
            state_next = TIMEOUT_HELD;
          end
        end
        TIMEOUT_ANSWERED: begin
          if (taken[slot]) begin
            state_next = FREE;
          end
        end
        default: begin
          if (late[slot]) begin
            state_next = FREE;
          end
        end
      endcase
    end

    assign free_after[slot] = (state_next == FREE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[slot] <= FREE;
        generation_q[slot] <= '0;
        expired_q[slot] <= 1'b0;
      end else begin
        state_q[slot] <= state_next;
        if (alloc_select[slot]) begin
          generation_q[slot] <= generation_q[slot] + 1'b1;
          expired_q[slot] <= alloc_expired;
        end else begin
          expired_q[slot] <= in_flight[slot] & (expired_q[slot] | (timeout_enable_q[slot] & (now == deadline_q[slot])));
        end
      end
    end

    // Payload
    hdu_clock_gate u_payload_gate (
      .clk(clk),
      .enable(alloc_select[slot] | config_gate_override),
      .test_enable(scan_en),
      .clk_gated(payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      if (alloc_select[slot]) begin
        slot_core_q <= alloc_core;
        slot_thread_q <= alloc_thread;
        slot_deadline_q <= alloc_deadline;
        slot_timeout_enable_q <= alloc_timeout_enable;
      end
    end

    assign core_q[slot] = slot_core_q;
    assign thread_q[slot] = slot_thread_q;
    assign deadline_q[slot] = slot_deadline_q;
    assign timeout_enable_q[slot] = slot_timeout_enable_q;

    // Result
    hdu_clock_gate u_result_gate (
      .clk(clk),
      .enable(on_time[slot] | config_gate_override),
      .test_enable(scan_en),
      .clk_gated(result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (on_time[slot]) begin
        slot_result_q <= write_result[slot];
      end
    end

    assign result_q[slot] = slot_result_q;
  end

  // Count slots per core
  // Releases reach the count a cycle late, which only errs on the safe side.
  // below_limit_q bit k tells that the count is below the cap by more than k.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      release_q <= '0;
      below_limit_q <= '0;
    end else begin
      release_q <= held_take | direct_take;
      for (int core = 0; core < CORES_PER_TILE; core++) begin
        logic [SLOT_BITS-1:0] count_next;
        count_next = count_q[core] + SLOT_BITS'(alloc & (alloc_core == 2'(core))) - SLOT_BITS'(release_q[core]);
        count_q[core] <= count_next;
        for (int margin = 0; margin < 3; margin++) begin
          below_limit_q[core][margin] <= (count_next < SLOT_BITS'(CORE_LIMIT - margin));
        end
      end
    end
  end

  // Leave room for this cycle's issue
  // A core may issue in two cycles running, so the cap seen by the next
  // pick counts the issue being made now. under_cap_two leaves room for
  // one more issue after that.
  always_comb begin
    for (int core = 0; core < CORES_PER_TILE; core++) begin
      if (alloc & (alloc_core == 2'(core))) begin
        under_cap[core] = below_limit_q[core][1];
        under_cap_two[core] = below_limit_q[core][2];
      end else begin
        under_cap[core] = below_limit_q[core][0];
        under_cap_two[core] = below_limit_q[core][1];
      end
    end
  end

  // Count events
  always_comb begin
    late_count = '0;
    stray_count = '0;
    for (int lane = 0; lane < PORTS; lane++) begin
      late_count = late_count + 2'(lane_late[lane]);
      stray_count = stray_count + 2'(lane_stray[lane]);
    end
  end

  always_comb begin
    held_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      held_count = held_count + SLOT_BITS'(awaiting_late[slot]);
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
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) alloc |-> (free != '0));

endmodule
