// Request column register
module hdu_column_register
  import hdu_pkg::*;
#(
  parameter logic [2:0] TILE = 3'd0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic gate_override,
  input  logic issue_valid,
  input  logic [1:0] issue_port,
  input  logic [TILE_TAG_BITS-1:0] issue_tag,
  input  logic [HELPER_BITS-1:0] issue_helper,
  input  logic [ARGS_BITS-1:0] issue_args,
  output logic column_valid,
  output logic [1:0] column_port,
  output logic [REQUEST_BITS-1:0] column_data
);

  logic payload_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= issue_valid;
    end
  end

  hdu_clock_gate u_gate (
    .clk(clk),
    .enable(issue_valid || gate_override),
    .test_enable(scan_en),
    .clk_gated(payload_clock)
  );

  // Load the payload with the tile number added to the tag
  always_ff @(posedge payload_clock) begin
    column_port <= issue_port;
    column_data <= {TILE, issue_tag, issue_helper, issue_args};
  end

endmodule
