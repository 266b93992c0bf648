// Writeback register for one core port
module hdu_writeback
  import hdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic config_gate_override,

  output logic core_wb_valid,
  input  logic core_wb_ready,
  output logic [WRITEBACK_BITS-1:0] core_wb_data,

  input  logic local_valid,
  input  logic local_timeout,
  input  logic [THREAD_BITS-1:0] local_thread,
  input  logic [RESULT_BITS-1:0] local_retval,
  output logic local_take,

  input  logic held_valid,
  input  logic held_timeout,
  input  logic [THREAD_BITS-1:0] held_thread,
  input  logic [RESULT_BITS-1:0] held_retval,
  output logic held_take,

  input  logic direct_valid,
  input  logic [THREAD_BITS-1:0] direct_thread,
  input  logic [RESULT_BITS-1:0] direct_result,
  output logic direct_take,

  output logic timeout_event
);

  logic valid_q;
  logic [WRITEBACK_BITS-1:0] data_q;
  logic [WRITEBACK_BITS-1:0] data_next;
  logic can_load;
  logic load;
  logic data_clk;

  // Choose the source
  // Local completions go first because they hold the core port, then held
  // slots, then a result arriving this cycle.
  assign can_load = ~valid_q | core_wb_ready;
  assign local_take = can_load & local_valid;
  assign held_take = can_load & ~local_valid & held_valid;
  assign direct_take = can_load & ~local_valid & ~held_valid & direct_valid;
  assign load = local_take | held_take | direct_take;
  assign timeout_event = (local_take & local_timeout) | (held_take & held_timeout);

  always_comb begin
    if (local_valid) begin
      data_next = {local_thread, local_retval};
    end else if (held_valid) begin
      data_next = {held_thread, held_retval};
    end else begin
      data_next = {direct_thread, direct_result};
    end
  end

  // Writeback register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load | (valid_q & ~core_wb_ready);
    end
  end

  hdu_clock_gate u_data_gate (
    .clk(clk),
    .enable(load | config_gate_override),
    .test_enable(scan_en),
    .clk_gated(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load) begin
      data_q <= data_next;
    end
  end

  assign core_wb_valid = valid_q;
  assign core_wb_data = data_q;

endmodule
