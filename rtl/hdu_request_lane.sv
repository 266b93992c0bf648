// Request lane
module hdu_request_lane
  import hdu_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic [TILES-1:0] column_valid,
  input  logic [TILES-1:0][1:0] column_port,
  input  logic [TILES-1:0][REQUEST_BITS-1:0] column_data,
  output logic lane_valid,
  output logic [REQUEST_BITS-1:0] lane_data
);

  logic [TILES-1:0] selected;

  // Merge the columns that hold a call for this port
  always_comb begin
    lane_data = '0;
    for (int t = 0; t < TILES; t++) begin
      selected[t] = column_valid[t] && (column_port[t] == PORT);
      lane_data = lane_data | (column_data[t] & {REQUEST_BITS{selected[t]}});
    end
    lane_valid = |selected;
  end

endmodule
