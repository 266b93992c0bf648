// Masbate-HDU top level
module hdu_top
  import hdu_pkg::*;
#(
  parameter bit SPARE_LANE_STAGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [CORES-1:0] core_req_valid,
  output logic [CORES-1:0] core_req_ready,
  input  logic [CORES*BEAT_BITS-1:0] core_req_data,

  output logic [CORES-1:0] core_wb_valid,
  input  logic [CORES-1:0] core_wb_ready,
  output logic [CORES*WRITEBACK_BITS-1:0] core_wb_data,

  output logic [PORTS-1:0] acc_req_valid,
  input  logic [PORTS-1:0] acc_req_ready,
  output logic [PORTS*REQUEST_BITS-1:0] acc_req_data,

  input  logic [PORTS-1:0] acc_rsp_valid,
  output logic [PORTS-1:0] acc_rsp_ready,
  input  logic [PORTS*RESPONSE_BITS-1:0] acc_rsp_data,

  input  logic axil_aresetn,
  input  logic [11:0] axil_awaddr,
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  input  logic axil_wvalid,
  output logic axil_wready,
  output logic [1:0] axil_bresp,
  output logic axil_bvalid,
  input  logic axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic axil_arvalid,
  output logic axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic axil_phase,

  input  logic scan_en,
  // The top's own chains are stitched after placement, so scan_in[39:32] has no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0] scan_out
);

  localparam int FIFO_DEPTH = 5 + int'(SPARE_LANE_STAGE);

  logic clk_axi;
  logic core_reset_n;
  logic axil_reset_seen_n;
  logic axil_reset_n;
  logic table_reset;
  logic gate_override;

  logic config_enable;
  logic tile_enable;
  logic config_gate_override;
  logic [TIMEOUT_BITS-1:0] config_timeout;
  logic [CORES*WEIGHT_BITS-1:0] config_weights;
  logic table_write;
  logic [3:0] table_index;
  logic [ROUTE_ENTRY_BITS-1:0] table_entry;

  logic [TILES-1:0][PORTS-1:0] alloc_request;
  logic [TILES-1:0][PORTS-1:0] alloc_grant;
  logic [TILES-1:0] issue_valid;
  logic [TILES-1:0][1:0] issue_port;
  logic [TILES-1:0][TILE_TAG_BITS-1:0] issue_tag;
  logic [TILES-1:0][HELPER_BITS-1:0] issue_helper;
  logic [TILES-1:0][ARGS_BITS-1:0] issue_args;
  logic [TILES-1:0][PORTS-1:0] return_valid;
  logic [PORTS*TILE_TAG_BITS-1:0] return_tag;
  logic [PORTS*RESULT_BITS-1:0] return_result;
  logic [TILES-1:0][2:0] event_timeouts;
  logic [TILES-1:0][1:0] event_late;
  logic [TILES-1:0][1:0] event_stray;
  logic [TILES-1:0][4:0] held_slots;

  logic [TILES-1:0] column_valid;
  logic [TILES-1:0][1:0] column_port;
  logic [TILES-1:0][REQUEST_BITS-1:0] column_data;
  logic [PORTS-1:0] lane_valid;
  logic [PORTS-1:0][REQUEST_BITS-1:0] lane_data;
  logic [PORTS-1:0] port_pop;
  logic [PORTS-1:0][TILES-1:0] lane_return_valid;

  logic [31:0] count_timeout;
  logic [31:0] count_late;
  logic [31:0] count_stray;
  logic [31:0] held;
  logic axil_edge;
  logic axil_release;
  logic [2:0] count_clear;
  logic [2:0] counter_clear;

  // Resets and divided clock
  hdu_reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .axil_aresetn(axil_aresetn),
    .core_reset_n(core_reset_n),
    .axil_reset_seen_n(axil_reset_seen_n)
  );

  hdu_clock_divider u_clock_divider (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset_n(core_reset_n),
    .axil_reset_seen_n(axil_reset_seen_n),
    .clk_axi(clk_axi),
    .axil_phase(axil_phase),
    .axil_reset_n(axil_reset_n),
    .axil_edge(axil_edge),
    .axil_release(axil_release)
  );

  assign table_reset = !axil_reset_n;

  // Hold the tiles' enable low while the AXI4-Lite domain is in reset, whose registers see no edge
  // while the divider is stopped, and from the clk edge at which the divider decides to reset it,
  // one or two clk edges before axil_reset_n falls. A tile then accepts no beat 0 after the edge
  // that follows that fall, so every accepted call looks up its tile's copy of the routing table
  // before the copy is cleared, two clk edges after the fall.
  assign tile_enable = config_enable && axil_reset_n && axil_release;

  // Bring the gate override into clk
  always_ff @(posedge clk) begin
    gate_override <= config_gate_override;
  end

  // Register file
  hdu_register_file u_register_file (
    .clk_axi(clk_axi),
    .reset_n(axil_reset_n),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .count_timeout(count_timeout),
    .count_late(count_late),
    .count_stray(count_stray),
    .held(held),
    .config_enable(config_enable),
    .config_gate_override(config_gate_override),
    .config_timeout(config_timeout),
    .config_weights(config_weights),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .count_clear(count_clear)
  );

  // A counter clears at the clk edge at which its clearing write is accepted, the clk_axi edge
  assign counter_clear = count_clear & {3{axil_edge}};

  // Event counters
  hdu_event_counters u_event_counters (
    .clk(clk),
    .reset_n(core_reset_n),
    .event_timeouts(event_timeouts),
    .event_late(event_late),
    .event_stray(event_stray),
    .held_slots(held_slots),
    .clear(counter_clear),
    .count_timeout(count_timeout),
    .count_late(count_late),
    .count_stray(count_stray),
    .held(held)
  );

  // Tiles
  hdu_tile u_tile0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_req_valid(core_req_valid[3:0]),
    .core_req_ready(core_req_ready[3:0]),
    .core_req_data(core_req_data[511:0]),
    .core_wb_valid(core_wb_valid[3:0]),
    .core_wb_ready(core_wb_ready[3:0]),
    .core_wb_data(core_wb_data[287:0]),
    .alloc_request(alloc_request[0]),
    .alloc_grant(alloc_grant[0]),
    .issue_valid(issue_valid[0]),
    .issue_port(issue_port[0]),
    .issue_tag(issue_tag[0]),
    .issue_helper(issue_helper[0]),
    .issue_args(issue_args[0]),
    .return_valid(return_valid[0]),
    .return_tag(return_tag),
    .return_result(return_result),
    .config_enable(tile_enable),
    .config_gate_override(config_gate_override),
    .config_timeout(config_timeout),
    .config_weights(config_weights[15:0]),
    .table_reset(table_reset),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .event_timeouts(event_timeouts[0]),
    .event_late(event_late[0]),
    .event_stray(event_stray[0]),
    .held_slots(held_slots[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  hdu_tile u_tile1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_req_valid(core_req_valid[7:4]),
    .core_req_ready(core_req_ready[7:4]),
    .core_req_data(core_req_data[1023:512]),
    .core_wb_valid(core_wb_valid[7:4]),
    .core_wb_ready(core_wb_ready[7:4]),
    .core_wb_data(core_wb_data[575:288]),
    .alloc_request(alloc_request[1]),
    .alloc_grant(alloc_grant[1]),
    .issue_valid(issue_valid[1]),
    .issue_port(issue_port[1]),
    .issue_tag(issue_tag[1]),
    .issue_helper(issue_helper[1]),
    .issue_args(issue_args[1]),
    .return_valid(return_valid[1]),
    .return_tag(return_tag),
    .return_result(return_result),
    .config_enable(tile_enable),
    .config_gate_override(config_gate_override),
    .config_timeout(config_timeout),
    .config_weights(config_weights[31:16]),
    .table_reset(table_reset),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .event_timeouts(event_timeouts[1]),
    .event_late(event_late[1]),
    .event_stray(event_stray[1]),
    .held_slots(held_slots[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  hdu_tile u_tile2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_req_valid(core_req_valid[11:8]),
    .core_req_ready(core_req_ready[11:8]),
    .core_req_data(core_req_data[1535:1024]),
    .core_wb_valid(core_wb_valid[11:8]),
    .core_wb_ready(core_wb_ready[11:8]),
    .core_wb_data(core_wb_data[863:576]),
    .alloc_request(alloc_request[2]),
    .alloc_grant(alloc_grant[2]),
    .issue_valid(issue_valid[2]),
    .issue_port(issue_port[2]),
    .issue_tag(issue_tag[2]),
    .issue_helper(issue_helper[2]),
    .issue_args(issue_args[2]),
    .return_valid(return_valid[2]),
    .return_tag(return_tag),
    .return_result(return_result),
    .config_enable(tile_enable),
    .config_gate_override(config_gate_override),
    .config_timeout(config_timeout),
    .config_weights(config_weights[47:32]),
    .table_reset(table_reset),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .event_timeouts(event_timeouts[2]),
    .event_late(event_late[2]),
    .event_stray(event_stray[2]),
    .held_slots(held_slots[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  hdu_tile u_tile3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_req_valid(core_req_valid[15:12]),
    .core_req_ready(core_req_ready[15:12]),
    .core_req_data(core_req_data[2047:1536]),
    .core_wb_valid(core_wb_valid[15:12]),
    .core_wb_ready(core_wb_ready[15:12]),
    .core_wb_data(core_wb_data[1151:864]),
    .alloc_request(alloc_request[3]),
    .alloc_grant(alloc_grant[3]),
    .issue_valid(issue_valid[3]),
    .issue_port(issue_port[3]),
    .issue_tag(issue_tag[3]),
    .issue_helper(issue_helper[3]),
    .issue_args(issue_args[3]),
    .return_valid(return_valid[3]),
    .return_tag(return_tag),
    .return_result(return_result),
    .config_enable(tile_enable),
    .config_gate_override(config_gate_override),
    .config_timeout(config_timeout),
    .config_weights(config_weights[63:48]),
    .table_reset(table_reset),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .event_timeouts(event_timeouts[3]),
    .event_late(event_late[3]),
    .event_stray(event_stray[3]),
    .held_slots(held_slots[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  hdu_tile u_tile4 (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_req_valid(core_req_valid[19:16]),
    .core_req_ready(core_req_ready[19:16]),
    .core_req_data(core_req_data[2559:2048]),
    .core_wb_valid(core_wb_valid[19:16]),
    .core_wb_ready(core_wb_ready[19:16]),
    .core_wb_data(core_wb_data[1439:1152]),
    .alloc_request(alloc_request[4]),
    .alloc_grant(alloc_grant[4]),
    .issue_valid(issue_valid[4]),
    .issue_port(issue_port[4]),
    .issue_tag(issue_tag[4]),
    .issue_helper(issue_helper[4]),
    .issue_args(issue_args[4]),
    .return_valid(return_valid[4]),
    .return_tag(return_tag),
    .return_result(return_result),
    .config_enable(tile_enable),
    .config_gate_override(config_gate_override),
    .config_timeout(config_timeout),
    .config_weights(config_weights[79:64]),
    .table_reset(table_reset),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .event_timeouts(event_timeouts[4]),
    .event_late(event_late[4]),
    .event_stray(event_stray[4]),
    .held_slots(held_slots[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  hdu_tile u_tile5 (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_req_valid(core_req_valid[23:20]),
    .core_req_ready(core_req_ready[23:20]),
    .core_req_data(core_req_data[3071:2560]),
    .core_wb_valid(core_wb_valid[23:20]),
    .core_wb_ready(core_wb_ready[23:20]),
    .core_wb_data(core_wb_data[1727:1440]),
    .alloc_request(alloc_request[5]),
    .alloc_grant(alloc_grant[5]),
    .issue_valid(issue_valid[5]),
    .issue_port(issue_port[5]),
    .issue_tag(issue_tag[5]),
    .issue_helper(issue_helper[5]),
    .issue_args(issue_args[5]),
    .return_valid(return_valid[5]),
    .return_tag(return_tag),
    .return_result(return_result),
    .config_enable(tile_enable),
    .config_gate_override(config_gate_override),
    .config_timeout(config_timeout),
    .config_weights(config_weights[95:80]),
    .table_reset(table_reset),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .event_timeouts(event_timeouts[5]),
    .event_late(event_late[5]),
    .event_stray(event_stray[5]),
    .held_slots(held_slots[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  hdu_tile u_tile6 (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_req_valid(core_req_valid[27:24]),
    .core_req_ready(core_req_ready[27:24]),
    .core_req_data(core_req_data[3583:3072]),
    .core_wb_valid(core_wb_valid[27:24]),
    .core_wb_ready(core_wb_ready[27:24]),
    .core_wb_data(core_wb_data[2015:1728]),
    .alloc_request(alloc_request[6]),
    .alloc_grant(alloc_grant[6]),
    .issue_valid(issue_valid[6]),
    .issue_port(issue_port[6]),
    .issue_tag(issue_tag[6]),
    .issue_helper(issue_helper[6]),
    .issue_args(issue_args[6]),
    .return_valid(return_valid[6]),
    .return_tag(return_tag),
    .return_result(return_result),
    .config_enable(tile_enable),
    .config_gate_override(config_gate_override),
    .config_timeout(config_timeout),
    .config_weights(config_weights[111:96]),
    .table_reset(table_reset),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .event_timeouts(event_timeouts[6]),
    .event_late(event_late[6]),
    .event_stray(event_stray[6]),
    .held_slots(held_slots[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  hdu_tile u_tile7 (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_req_valid(core_req_valid[31:28]),
    .core_req_ready(core_req_ready[31:28]),
    .core_req_data(core_req_data[4095:3584]),
    .core_wb_valid(core_wb_valid[31:28]),
    .core_wb_ready(core_wb_ready[31:28]),
    .core_wb_data(core_wb_data[2303:2016]),
    .alloc_request(alloc_request[7]),
    .alloc_grant(alloc_grant[7]),
    .issue_valid(issue_valid[7]),
    .issue_port(issue_port[7]),
    .issue_tag(issue_tag[7]),
    .issue_helper(issue_helper[7]),
    .issue_args(issue_args[7]),
    .return_valid(return_valid[7]),
    .return_tag(return_tag),
    .return_result(return_result),
    .config_enable(tile_enable),
    .config_gate_override(config_gate_override),
    .config_timeout(config_timeout),
    .config_weights(config_weights[127:112]),
    .table_reset(table_reset),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .event_timeouts(event_timeouts[7]),
    .event_late(event_late[7]),
    .event_stray(event_stray[7]),
    .held_slots(held_slots[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  assign scan_out[CHAINS-1:TILES*TILE_CHAINS] = '0;

  // Allocator
  hdu_allocator #(
    .CREDITS(FIFO_DEPTH)
  ) u_allocator (
    .clk(clk),
    .reset_n(core_reset_n),
    .alloc_request(alloc_request),
    .port_pop(port_pop),
    .alloc_grant(alloc_grant)
  );

  // Column registers
  for (genvar t = 0; t < TILES; t++) begin : g_column
    hdu_column_register #(
      .TILE(3'(t))
    ) u_column (
      .clk(clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .gate_override(gate_override),
      .issue_valid(issue_valid[t]),
      .issue_port(issue_port[t]),
      .issue_tag(issue_tag[t]),
      .issue_helper(issue_helper[t]),
      .issue_args(issue_args[t]),
      .column_valid(column_valid[t]),
      .column_port(column_port[t]),
      .column_data(column_data[t])
    );
  end

  // Request lanes and output FIFOs
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    hdu_request_lane #(
      .PORT(2'(p))
    ) u_request_lane (
      .column_valid(column_valid),
      .column_port(column_port),
      .column_data(column_data),
      .lane_valid(lane_valid[p]),
      .lane_data(lane_data[p])
    );

    hdu_output_fifo #(
      .DEPTH(FIFO_DEPTH),
      .INPUT_STAGE(SPARE_LANE_STAGE)
    ) u_output_fifo (
      .clk(clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .gate_override(gate_override),
      .write_valid(lane_valid[p]),
      .write_data(lane_data[p]),
      .read_valid(acc_req_valid[p]),
      .read_ready(acc_req_ready[p]),
      .read_data(acc_req_data[REQUEST_BITS*p +: REQUEST_BITS]),
      .read_pop(port_pop[p])
    );
  end

  // Accept responses whenever the core domain is out of reset
  always_ff @(posedge clk) begin
    acc_rsp_ready <= {PORTS{core_reset_n}};
  end

  // Return lanes
  for (genvar l = 0; l < PORTS; l++) begin : g_return
    hdu_return_lane u_return_lane (
      .clk(clk),
      .reset_n(core_reset_n),
      .rsp_valid(acc_rsp_valid[l]),
      .rsp_ready(acc_rsp_ready[l]),
      .rsp_data(acc_rsp_data[RESPONSE_BITS*l +: RESPONSE_BITS]),
      .return_valid(lane_return_valid[l]),
      .return_tag(return_tag[TILE_TAG_BITS*l +: TILE_TAG_BITS]),
      .return_result(return_result[RESULT_BITS*l +: RESULT_BITS])
    );
  end

  // Regroup return valids by tile
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int l = 0; l < PORTS; l++) begin
        return_valid[t][l] = lane_return_valid[l][t];
      end
    end
  end

endmodule
