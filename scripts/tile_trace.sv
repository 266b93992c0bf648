// Tile port trace for mutant comparisons

module tile_trace (
  input logic clk,
  input logic [3:0] core_req_ready,
  input logic [3:0] core_wb_valid,
  input logic [287:0] core_wb_data,
  input logic [2:0] alloc_request,
  input logic issue_valid,
  input logic [1:0] issue_port,
  input logic [6:0] issue_tag,
  input logic [13:0] issue_helper,
  input logic [319:0] issue_args,
  input logic [2:0] event_timeouts,
  input logic [1:0] event_late,
  input logic [1:0] event_stray,
  input logic [4:0] held_slots,
  input logic [3:0] scan_out
);

  int edge_number = 0;

  // Print the outputs of u_tile0 at each clk edge, the issue fields apart
  always @(posedge clk) begin
    if ($sformatf("%m") == "hdu_tb.dut.u_tile0.u_tile_trace") begin
      $display("TILE %0d %h %h %h %h %h %h %h %h %h %h | %b %h %h %h %h", edge_number, core_req_ready, core_wb_valid,
               core_wb_data, alloc_request, event_timeouts, event_late, event_stray, held_slots, scan_out, 1'b0,
               issue_valid, issue_port, issue_tag, issue_helper, issue_args);
    end
    edge_number <= edge_number + 1;
  end

endmodule

bind hdu_tile tile_trace u_tile_trace (.*);
