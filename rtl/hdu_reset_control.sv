// Reset registers
module hdu_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_aresetn,
  output logic core_reset_n,
  output logic axil_reset_seen_n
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

endmodule
