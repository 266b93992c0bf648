// axil_phase change proof
module hdu_axil_phase_proof (
  input logic clk,
  input logic scan_en,
  input logic core_reset_n,
  input logic axil_reset_first_n
);

  logic clk_axi;
  logic axil_phase;
  logic past_valid = 1'b0;
  logic phase_before;
  logic enable_before;
  logic hold_before;

  hdu_clock_divider u_divider (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset_n(core_reset_n),
    .axil_reset_first_n(axil_reset_first_n),
    .clk_axi(clk_axi),
    .axil_phase(axil_phase)
  );

  // Remember the previous cycle
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    phase_before <= axil_phase;
    enable_before <= u_divider.gate_enable;
    hold_before <= u_divider.hold_open;
  end

  // Allow a change only where the gate passed a clk_axi edge
  always_comb begin
    if (past_valid && axil_phase != phase_before) begin
      assert (enable_before || hold_before);
    end
  end

endmodule
