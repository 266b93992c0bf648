// Reset registers
module hdu_reset_control (
  input  logic clk,
  input  logic clk_axi,
  input  logic rst_n,
  input  logic axil_aresetn,
  input  logic axil_release,
  output logic core_reset_n,
  output logic axil_reset_seen_n,
  output logic axil_reset_n
);

  logic core_reset_first_n;

  // Register rst_n twice in clk
  always_ff @(posedge clk) begin
    core_reset_first_n <= rst_n;
    core_reset_n <= core_reset_first_n;
  end

  // Bring axil_aresetn into clk for the divider, which must see it while clk_axi is stopped
  hdu_synchronizer u_axil_reset_synchronizer (
    .clk(clk),
    .data_in(axil_aresetn),
    .data_out(axil_reset_seen_n)
  );

  // Reset the AXI4-Lite domain when the divider allows it
  always_ff @(posedge clk_axi) begin
    axil_reset_n <= axil_release;
  end

endmodule
