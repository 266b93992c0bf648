// Routing table copy
module hdu_route_table
  import hdu_pkg::*;
#(
  parameter int LOOKUPS = CORES_PER_TILE
) (
  input  logic clk,
  input  logic table_reset,
  input  logic table_write,
  input  logic [3:0] table_index,
  input  logic [ROUTE_ENTRY_BITS-1:0] table_entry,
  input  logic [LOOKUPS-1:0][HELPER_BITS-1:0] lookup_helper,
  output logic [LOOKUPS-1:0][1:0] lookup_port,
  output logic [LOOKUPS-1:0] lookup_missing
);

  logic table_reset_q;
  logic table_write_q;
  logic [3:0] table_index_q;
  logic [ROUTE_ENTRY_BITS-1:0] table_entry_q;
  logic [ROUTES-1:0] entry_valid_q;
  logic [ROUTES-1:0][1:0] entry_port_q;
  logic [ROUTES-1:0][HELPER_BITS-1:0] entry_helper_q;

  // Register the write port
  // These registers and the table follow table_reset only, so a write
  // during rst_n still lands in the copy.
  always_ff @(posedge clk) begin
    table_reset_q <= table_reset;
    if (table_reset) begin
      table_write_q <= 1'b0;
    end else begin
      table_write_q <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    table_index_q <= table_index;
    table_entry_q <= table_entry;
  end

  // Update entries
  always_ff @(posedge clk) begin
    if (table_reset_q) begin
      entry_valid_q <= '0;
    end else if (table_write_q) begin
      entry_valid_q[table_index_q] <= table_entry_q[ROUTE_ENTRY_BITS-1];
    end
  end

  // Write entry fields
  always_ff @(posedge clk) begin
    if (table_write_q) begin
      entry_port_q[table_index_q] <= table_entry_q[HELPER_BITS +: 2];
      entry_helper_q[table_index_q] <= table_entry_q[HELPER_BITS-1:0];
    end
  end

  // Look up, lowest matching entry first
  always_comb begin
    logic [ROUTES-1:0] hit;
    logic seen;
    logic [1:0] port;

    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      for (int entry = 0; entry < ROUTES; entry++) begin
        hit[entry] = entry_valid_q[entry] & (entry_helper_q[entry] == lookup_helper[lookup]);
      end

      seen = 1'b0;
      port = 2'd0;
      for (int entry = 0; entry < ROUTES; entry++) begin
        port = port | ({2{hit[entry] & ~seen}} & entry_port_q[entry]);
        seen = seen | hit[entry];
      end

      lookup_port[lookup] = port;
      lookup_missing[lookup] = ~seen | (port == 2'd3);
    end
  end

endmodule
