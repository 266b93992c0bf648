// Divider edge proof
module hdu_axil_phase_proof (
  input logic clk,
  input logic scan_en,
  input logic core_reset_n,
  input logic axil_reset_seen_n
);

  logic clk_axi;
  logic axil_phase;
  logic axil_reset_n;
  logic past_valid = 1'b0;
  logic phase_before;
  logic reset_before;
  logic enable_before;

  hdu_clock_divider u_divider (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset_n(core_reset_n),
    .axil_reset_seen_n(axil_reset_seen_n),
    .clk_axi(clk_axi),
    .axil_phase(axil_phase),
    .axil_reset_n(axil_reset_n)
  );

  // Judge the functional mode, in which scan_en is held low
  always_comb begin
    assume (!scan_en);
  end

  // Remember the previous cycle
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    phase_before <= axil_phase;
    reset_before <= axil_reset_n;
    enable_before <= u_divider.gate_enable;
  end

  // A change of axil_phase is never followed by a clk_axi edge at the next clk edge
  always_comb begin
    if (past_valid && axil_phase != phase_before) begin
      assert (!u_divider.gate_enable);
    end
  end

  // The same holds for the AXI4-Lite domain's reset, which the divider keeps in clk
  always_comb begin
    if (past_valid && axil_reset_n != reset_before) begin
      assert (!u_divider.gate_enable);
    end
  end

  // The gate never passes two clk edges in a row, so clk_axi never runs at the core rate
  always_comb begin
    if (past_valid) begin
      assert (!(enable_before && u_divider.gate_enable));
    end
  end

endmodule
