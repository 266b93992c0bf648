// Clock divider
module hdu_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset_n,
  input  logic axil_reset_first_n,
  output logic clk_axi,
  output logic axil_phase
);

  logic hold_open;
  logic toggle;
  logic gate_enable;

  // Hold the gate open while both domains are in reset
  always_ff @(posedge clk) begin
    hold_open <= !core_reset_n && !axil_reset_first_n;
  end

  // Toggle freely otherwise
  always_ff @(posedge clk) begin
    if (hold_open) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  assign gate_enable = toggle || hold_open;

  // Pass every second clk edge
  hdu_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .clk_gated(clk_axi)
  );

  // Flip the phase on each clk_axi edge
  always_ff @(posedge clk) begin
    if (hold_open) begin
      axil_phase <= 1'b0;
    end else begin
      axil_phase <= axil_phase ^ gate_enable;
    end
  end

endmodule
