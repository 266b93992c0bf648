// Event counters
module hdu_event_counters
  import hdu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [TILES-1:0][2:0] event_timeouts,
  input  logic [TILES-1:0][1:0] event_late,
  input  logic [TILES-1:0][1:0] event_stray,
  input  logic [TILES-1:0][4:0] held_slots,
  input  logic [2:0] clear,
  output logic [31:0] count_timeout,
  output logic [31:0] count_late,
  output logic [31:0] count_stray,
  output logic [31:0] held
);

  localparam int ROWS = 2;
  localparam int ROW_TILES = TILES / ROWS;

  logic [ROWS-1:0][4:0] row_timeouts;
  logic [ROWS-1:0][3:0] row_late;
  logic [ROWS-1:0][3:0] row_stray;
  logic [ROWS-1:0][6:0] row_held;
  logic [5:0] total_timeouts;
  logic [4:0] total_late;
  logic [4:0] total_stray;
  logic [7:0] total_held;

  // Sum each tile row
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (!reset_n) begin
        row_timeouts[r] <= '0;
        row_late[r] <= '0;
        row_stray[r] <= '0;
        row_held[r] <= '0;
      end else begin
        row_timeouts[r] <= 5'(event_timeouts[ROW_TILES*r]) + 5'(event_timeouts[ROW_TILES*r+1]) + 5'(event_timeouts[ROW_TILES*r+2]) + 5'(event_timeouts[ROW_TILES*r+3]);
        row_late[r] <= 4'(event_late[ROW_TILES*r]) + 4'(event_late[ROW_TILES*r+1]) + 4'(event_late[ROW_TILES*r+2]) + 4'(event_late[ROW_TILES*r+3]);
        row_stray[r] <= 4'(event_stray[ROW_TILES*r]) + 4'(event_stray[ROW_TILES*r+1]) + 4'(event_stray[ROW_TILES*r+2]) + 4'(event_stray[ROW_TILES*r+3]);
        row_held[r] <= 7'(held_slots[ROW_TILES*r]) + 7'(held_slots[ROW_TILES*r+1]) + 7'(held_slots[ROW_TILES*r+2]) + 7'(held_slots[ROW_TILES*r+3]);
      end
    end
  end

  // Add the two rows
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_timeouts <= '0;
      total_late <= '0;
      total_stray <= '0;
      total_held <= '0;
    end else begin
      total_timeouts <= 6'(row_timeouts[0]) + 6'(row_timeouts[1]);
      total_late <= 5'(row_late[0]) + 5'(row_late[1]);
      total_stray <= 5'(row_stray[0]) + 5'(row_stray[1]);
      total_held <= 8'(row_held[0]) + 8'(row_held[1]);
    end
  end

  // Accumulate; a clear restarts a counter from the events added at its edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_timeout <= '0;
      count_late <= '0;
      count_stray <= '0;
    end else begin
      count_timeout <= clear[0] ? 32'(total_timeouts) : count_timeout + 32'(total_timeouts);
      count_late <= clear[1] ? 32'(total_late) : count_late + 32'(total_late);
      count_stray <= clear[2] ? 32'(total_stray) : count_stray + 32'(total_stray);
    end
  end

  assign held = 32'(total_held);

endmodule
