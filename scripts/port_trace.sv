// Port trace for mutant comparisons

module port_trace (
  input logic clk,
  input logic [31:0] core_req_ready,
  input logic [31:0] core_wb_valid,
  input logic [2303:0] core_wb_data,
  input logic [2:0] acc_req_valid,
  input logic [1031:0] acc_req_data,
  input logic [2:0] acc_rsp_ready,
  input logic axil_awready,
  input logic axil_wready,
  input logic [1:0] axil_bresp,
  input logic axil_bvalid,
  input logic axil_arready,
  input logic [31:0] axil_rdata,
  input logic [1:0] axil_rresp,
  input logic axil_rvalid,
  input logic axil_phase,
  input logic [39:0] scan_out
);

  int edge_number = 0;

  // Print every output at each clk edge
  always @(posedge clk) begin
    $display("PORTS %0d %h %h %h %h %h %h %b%b%h%b%b%h%h%b%b %h", edge_number, core_req_ready, core_wb_valid,
             core_wb_data, acc_req_valid, acc_req_data, acc_rsp_ready, axil_awready, axil_wready, axil_bresp,
             axil_bvalid, axil_arready, axil_rdata, axil_rresp, axil_rvalid, axil_phase, scan_out);
    edge_number <= edge_number + 1;
  end

endmodule

bind hdu_top port_trace u_port_trace (.*);
