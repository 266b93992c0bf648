// Clock divider
module hdu_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset_n,
  input  logic axil_reset_seen_n,
  output logic clk_axi,
  output logic axil_phase,
  output logic axil_reset_n,
  output logic axil_edge,
  output logic axil_release
);

  logic hold;
  logic [3:0] held_recently;
  logic [3:0] axil_quiet;
  logic toggle;
  logic gate_enable;

  // Hold the AXI4-Lite domain in reset for four clk cycles after a hold
  always_ff @(posedge clk) begin
    held_recently <= {held_recently[2:0], hold};
  end

  always_ff @(posedge clk) begin
    axil_release <= axil_reset_seen_n && !hold && !(|held_recently);
  end

  // Count clk cycles since the AXI4-Lite domain's reset was requested
  always_ff @(posedge clk) begin
    axil_quiet <= {axil_quiet[2:0], !axil_release};
  end

  // Stop the gate while both domains are in reset, once the AXI4-Lite domain has seen two edges of its reset
  always_ff @(posedge clk) begin
    hold <= !core_reset_n && !axil_reset_seen_n && (&axil_quiet);
  end

  // Toggle freely otherwise
  always_ff @(posedge clk) begin
    if (hold) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  assign gate_enable = toggle && !hold;

  // The next clk edge is a clk_axi edge
  assign axil_edge = gate_enable;

  // Pass every second clk edge
  hdu_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .clk_gated(clk_axi)
  );

  // Flip the phase on each clk_axi edge
  always_ff @(posedge clk) begin
    if (hold) begin
      axil_phase <= 1'b0;
    end else begin
      axil_phase <= axil_phase ^ gate_enable;
    end
  end

  // Pass the AXI4-Lite domain's reset on at clk_axi edges, and assert it at once when the gate stops
  always_ff @(posedge clk) begin
    if (hold) begin
      axil_reset_n <= 1'b0;
    end else if (gate_enable) begin
      axil_reset_n <= axil_release;
    end
  end

endmodule
