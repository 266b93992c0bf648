// Response return lane
module hdu_return_lane
  import hdu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic rsp_valid,
  input  logic rsp_ready,
  input  logic [RESPONSE_BITS-1:0] rsp_data,
  output logic [TILES-1:0] return_valid,
  output logic [TILE_TAG_BITS-1:0] return_tag,
  output logic [RESULT_BITS-1:0] return_result
);

  logic [2:0] tile;

  assign tile = rsp_data[RESULT_BITS+TAG_BITS-1 -: 3];

  // Decode the tile field before the east-edge register
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (!reset_n) begin
        return_valid[t] <= 1'b0;
      end else begin
        return_valid[t] <= rsp_valid && rsp_ready && (tile == 3'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= rsp_data[RESULT_BITS +: TILE_TAG_BITS];
    return_result <= rsp_data[RESULT_BITS-1:0];
  end

endmodule
