// Final netlist reset and scan bench

`timescale 1ns/1ps

module netlist_tb;

  localparam int CHAINS = 40;
  localparam int MAX_CHAINS = 64;

  logic clk = 1'b0;
  logic rst_n;
  logic axil_aresetn;
  logic scan_en;
  logic [31:0] core_req_valid;
  logic [4095:0] core_req_data;
  logic [31:0] core_wb_ready;
  logic [2:0] acc_req_ready;
  logic [2:0] acc_rsp_valid;
  logic [221:0] acc_rsp_data;
  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  logic axil_rready;
  logic [CHAINS-1:0] scan_in;

  wire [31:0] core_req_ready;
  wire [31:0] core_wb_valid;
  wire [2303:0] core_wb_data;
  wire [2:0] acc_req_valid;
  wire [1031:0] acc_req_data;
  wire [2:0] acc_rsp_ready;
  wire axil_awready;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  wire axil_phase;
  wire [CHAINS-1:0] scan_out;

  hdu_top dut (
    .clk(clk), .rst_n(rst_n),
    .core_req_valid(core_req_valid), .core_req_ready(core_req_ready), .core_req_data(core_req_data),
    .core_wb_valid(core_wb_valid), .core_wb_ready(core_wb_ready), .core_wb_data(core_wb_data),
    .acc_req_valid(acc_req_valid), .acc_req_ready(acc_req_ready), .acc_req_data(acc_req_data),
    .acc_rsp_valid(acc_rsp_valid), .acc_rsp_ready(acc_rsp_ready), .acc_rsp_data(acc_rsp_data),
    .axil_aresetn(axil_aresetn),
    .axil_awaddr(axil_awaddr), .axil_awvalid(axil_awvalid), .axil_awready(axil_awready),
    .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb), .axil_wvalid(axil_wvalid), .axil_wready(axil_wready),
    .axil_bresp(axil_bresp), .axil_bvalid(axil_bvalid), .axil_bready(axil_bready),
    .axil_araddr(axil_araddr), .axil_arvalid(axil_arvalid), .axil_arready(axil_arready),
    .axil_rdata(axil_rdata), .axil_rresp(axil_rresp), .axil_rvalid(axil_rvalid), .axil_rready(axil_rready),
    .axil_phase(axil_phase),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.56 clk = !clk;

  // Control outputs by name
  function automatic string unknown_controls();
    string names = "";
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if ($isunknown(core_req_ready[bit_index])) names = {names, $sformatf(" core_req_ready[%0d]", bit_index)};
      if ($isunknown(core_wb_valid[bit_index])) names = {names, $sformatf(" core_wb_valid[%0d]", bit_index)};
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if ($isunknown(acc_req_valid[bit_index])) names = {names, $sformatf(" acc_req_valid[%0d]", bit_index)};
      if ($isunknown(acc_rsp_ready[bit_index])) names = {names, $sformatf(" acc_rsp_ready[%0d]", bit_index)};
    end
    if ($isunknown(axil_awready)) names = {names, " axil_awready"};
    if ($isunknown(axil_wready)) names = {names, " axil_wready"};
    if ($isunknown(axil_bvalid)) names = {names, " axil_bvalid"};
    if ($isunknown(axil_arready)) names = {names, " axil_arready"};
    if ($isunknown(axil_rvalid)) names = {names, " axil_rvalid"};
    if ($isunknown(axil_phase)) names = {names, " axil_phase"};
    return names;
  endfunction

  // Clock divider and reset registers, by their names in the netlist
  `include "reset_probes.svh"

  // Reset check: both resets low together from unknown values, then released together
  task automatic run_reset(int joint_cycles, int after_cycles);
    string unknown;
    int failures = 0;
    int known_from = 1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    $display("reset: both low together for %0d clk cycles from unknown values, then released together", joint_cycles);
    repeat (joint_cycles) @(posedge clk);
    #0.5;
    unknown = unknown_controls();
    if (unknown != "") begin
      $display("unknown at the end of reset:%s", unknown);
      show_probes();
      failures++;
    end else begin
      $display("every control output known at the end of reset");
    end

    // Release both at a falling edge, so that the next rising edge is edge 0 of the restart
    @(negedge clk);
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    for (int cycle = 1; cycle <= after_cycles; cycle++) begin
      @(posedge clk);
      #0.5;
      unknown = unknown_controls();
      if (unknown != "") begin
        failures++;
        known_from = cycle + 1;
        $display("unknown %0d cycles after release:%s", cycle, unknown);
        if (failures == 1 || cycle == after_cycles)
          show_probes();
      end
    end
    if (known_from <= after_cycles)
      $display("every control output known from cycle %0d after release", known_from);
    if (failures == 0) begin
      $display("PASS reset: no control output unknown at the end of reset or in %0d cycles after it", after_cycles);
    end else begin
      $display("FAIL reset: control outputs unknown at %0d of %0d checks", failures, after_cycles + 1);
    end
  endtask

  // Scan check: shift a random pattern through every chain
  task automatic run_scan(string table_file);
    logic [31:0] table_entries [MAX_CHAINS];
    int lengths [CHAINS];
    bit inverted [CHAINS];
    bit pattern [CHAINS][$];
    int errors [CHAINS];
    int longest = 0;
    int failures = 0;
    for (int chain = 0; chain < MAX_CHAINS; chain++) table_entries[chain] = 'x;
    $readmemh(table_file, table_entries);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_entries[chain]) || table_entries[chain] < 2) begin
        $display("FAIL scan: no length for chain %0d in %s", chain, table_file);
        $finish;
      end
      lengths[chain] = table_entries[chain] >> 1;
      inverted[chain] = table_entries[chain][0];
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan: shifting %0d cycles through %0d chains", longest + 256, CHAINS);
    for (int cycle = 0; cycle < longest + 256; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - lengths[chain]] ^ inverted[chain])) errors[chain]++;
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0) $display("scan: cycle %0d", cycle);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d of %0d bits wrong", chain, lengths[chain],
        inverted[chain] ? "inverting" : "not inverting", errors[chain], longest + 256 - lengths[chain]);
      if (errors[chain] != 0) failures++;
    end
    if (failures == 0) $display("PASS scan: every chain shifted its pattern intact");
    else $display("FAIL scan: %0d of %0d chains corrupted the pattern", failures, CHAINS);
  endtask

  initial begin
    string test;
    string table_file;
    int joint_cycles;
    core_req_valid = '0;
    core_req_data = '0;
    core_wb_ready = '0;
    acc_req_ready = '0;
    acc_rsp_valid = '0;
    acc_rsp_data = '0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test)) test = "";

    // Take the joint minimum of 16 clk cycles unless a case shortens it
    if (!$value$plusargs("joint_cycles=%d", joint_cycles)) joint_cycles = 16;
    if (test == "reset") begin
      run_reset(joint_cycles, 32);
    end else if (test == "scan" && $value$plusargs("table=%s", table_file)) begin
      run_scan(table_file);
    end else begin
      $display("FAIL bench: give +test=reset, or +test=scan with +table=FILE");
    end
    $finish;
  end

endmodule
