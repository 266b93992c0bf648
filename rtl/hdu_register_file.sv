// AXI4-Lite register file
module hdu_register_file
  import hdu_pkg::*;
(
  input  logic clk_axi,
  input  logic reset_n,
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
  input  logic [31:0] count_timeout,
  input  logic [31:0] count_late,
  input  logic [31:0] count_stray,
  input  logic [31:0] held,
  output logic config_enable,
  output logic config_gate_override,
  output logic [TIMEOUT_BITS-1:0] config_timeout,
  output logic [CORES*WEIGHT_BITS-1:0] config_weights,
  output logic table_write,
  output logic [3:0] table_index,
  output logic [ROUTE_ENTRY_BITS-1:0] table_entry,
  output logic [2:0] count_clear
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int WEIGHT_REGISTERS = 4;

  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [11:0] read_address;
  logic write_ready;
  logic write_response_valid;
  logic read_response_valid;
  logic write_fire;
  logic write_done;
  logic [1:0] write_resp;
  logic read_ready;
  logic read_fire;
  logic [31:0] write_mask;
  logic [31:0] read_value;
  logic read_mapped;
  logic write_mapped;
  logic [ROUTES-1:0][ROUTE_ENTRY_BITS-1:0] route;
  logic [WEIGHT_REGISTERS-1:0][31:0] weight;
  logic [3:0] write_route_index;
  logic write_is_route;
  logic [ROUTE_ENTRY_BITS-1:0] route_merged;

  // Hold the handshake outputs low in reset, since the domain's registers see no edge while the divider is stopped
  assign axil_awready = write_ready && reset_n;
  assign axil_wready = write_ready && reset_n;
  assign axil_arready = read_ready && reset_n;
  assign axil_bvalid = write_response_valid && reset_n;
  assign axil_rvalid = read_response_valid && reset_n;

  // Ready rises only a cycle after valid, and valid is never withdrawn, so ready alone marks the transfer.
  // This keeps the AXI4-Lite inputs off the register enables.
  assign write_fire = write_ready;
  assign read_fire = read_ready;

  // Capture address and data while ready is low, since the master holds them until the transfer
  always_ff @(posedge clk_axi) begin
    if (!write_ready) begin
      write_address <= axil_awaddr;
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
    if (!read_ready) begin
      read_address <= axil_araddr;
    end
  end

  // Expand the byte strobes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{write_strobe[b]}};
    end
  end

  // Decode the write address
  assign write_is_route = write_address[11:6] == ADDRESS_ROUTE0[11:6] && write_address[1:0] == 2'b00;
  assign write_route_index = write_address[5:2];
  assign write_mapped = write_is_route
    || write_address == ADDRESS_ID
    || write_address == ADDRESS_CONTROL
    || write_address == ADDRESS_TIMEOUT
    || (write_address[11:4] == ADDRESS_WEIGHT0[11:4] && write_address[1:0] == 2'b00)
    || (write_address[11:4] == ADDRESS_COUNT_TIMEOUT[11:4] && write_address[1:0] == 2'b00);

  // Merge the strobed bytes into the addressed route
  always_comb begin
    route_merged = route[write_route_index];
    if (write_strobe[3]) begin
      route_merged[16] = write_data[31];
    end
    if (write_strobe[2]) begin
      route_merged[15:14] = write_data[17:16];
    end
    if (write_strobe[1]) begin
      route_merged[13:8] = write_data[13:8];
    end
    if (write_strobe[0]) begin
      route_merged[7:0] = write_data[7:0];
    end
  end

  // Accept a write once address and data are both offered
  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      write_done <= 1'b0;
      write_resp <= RESP_OKAY;
      write_response_valid <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else begin
      write_ready <= axil_awvalid && axil_wvalid && !write_ready && !write_done && !write_response_valid;
      write_done <= write_fire;
      if (write_fire) begin
        write_resp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
      if (write_done) begin
        write_response_valid <= 1'b1;
        axil_bresp <= write_resp;
      end else if (axil_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  // Update the writable registers
  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      config_enable <= 1'b0;
      config_gate_override <= 1'b0;
      config_timeout <= TIMEOUT_RESET;
      weight <= '0;
      route <= '0;
    end else if (write_fire) begin
      if (write_address == ADDRESS_CONTROL && write_strobe[0]) begin
        config_enable <= write_data[0];
        config_gate_override <= write_data[1];
      end
      if (write_address == ADDRESS_TIMEOUT) begin
        config_timeout <= (config_timeout & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
      for (int n = 0; n < WEIGHT_REGISTERS; n++) begin
        if (write_address == ADDRESS_WEIGHT0 + 12'(4 * n)) begin
          weight[n] <= (weight[n] & ~write_mask) | (write_data & write_mask);
        end
      end
      if (write_is_route) begin
        route[write_route_index] <= route_merged;
      end
    end
  end

  // Broadcast route writes to the tile copies
  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= write_fire && write_is_route;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (write_fire) begin
      table_index <= write_route_index;
      table_entry <= route_merged;
    end
  end

  assign config_weights = weight;

  // Clear an event counter on a write to it with any strobe, from the write's own handshake registers. The
  // counters take it at the clk edge at which the write is accepted, which the top picks out with the
  // divider's phase.
  assign count_clear[0] = write_fire && reset_n && |write_strobe && write_address == ADDRESS_COUNT_TIMEOUT;
  assign count_clear[1] = write_fire && reset_n && |write_strobe && write_address == ADDRESS_COUNT_LATE;
  assign count_clear[2] = write_fire && reset_n && |write_strobe && write_address == ADDRESS_COUNT_STRAY;

  // Select the read value
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_address[11:6] == ADDRESS_ROUTE0[11:6] && read_address[1:0] == 2'b00) begin
      read_value = {route[read_address[5:2]][16], 13'b0, route[read_address[5:2]][15:14], 2'b0, route[read_address[5:2]][13:0]};
    end else begin
      case (read_address)
        ADDRESS_ID: read_value = ID_VALUE;
        ADDRESS_CONTROL: read_value = {30'b0, config_gate_override, config_enable};
        ADDRESS_TIMEOUT: read_value = 32'(config_timeout);
        ADDRESS_WEIGHT0: read_value = weight[0];
        ADDRESS_WEIGHT0 + 12'h4: read_value = weight[1];
        ADDRESS_WEIGHT0 + 12'h8: read_value = weight[2];
        ADDRESS_WEIGHT0 + 12'hC: read_value = weight[3];
        ADDRESS_COUNT_TIMEOUT: read_value = count_timeout;
        ADDRESS_COUNT_LATE: read_value = count_late;
        ADDRESS_COUNT_STRAY: read_value = count_stray;
        ADDRESS_HELD: read_value = held;
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // Answer one read at a time
  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
      read_response_valid <= 1'b0;
      axil_rresp <= RESP_OKAY;
    end else begin
      read_ready <= axil_arvalid && !read_ready && !read_response_valid;
      if (read_fire) begin
        read_response_valid <= 1'b1;
        axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axil_rready) begin
        read_response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      axil_rdata <= '0;
    end else if (read_fire) begin
      axil_rdata <= read_value;
    end
  end

endmodule
