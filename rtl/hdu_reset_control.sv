// Reset registers
module hdu_reset_control (
  input  logic clk,
  input  logic clk_axi,
  input  logic rst_n,
  input  logic axil_aresetn,
  output logic core_reset_n,
  output logic axil_reset_first_n,
  output logic axil_reset_n
);

  logic core_reset_first_n;

  // Register rst_n twice in clk
  always_ff @(posedge clk) begin
    core_reset_first_n <= rst_n;
    core_reset_n <= core_reset_first_n;
  end

  // Register axil_aresetn twice in clk_axi
  always_ff @(posedge clk_axi) begin
    axil_reset_first_n <= axil_aresetn;
    axil_reset_n <= axil_reset_first_n;
  end

endmodule
