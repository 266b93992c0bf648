// Accelerator output FIFO
module hdu_output_fifo
  import hdu_pkg::*;
#(
  parameter int DEPTH = 5,
  parameter bit INPUT_STAGE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic gate_override,
  input  logic write_valid,
  input  logic [REQUEST_BITS-1:0] write_data,
  output logic read_valid,
  input  logic read_ready,
  output logic [REQUEST_BITS-1:0] read_data,
  output logic read_pop
);

  localparam int STORED = DEPTH - 1;

  logic push;
  logic [REQUEST_BITS-1:0] push_data;
  logic [STORED-1:0] write_slot;
  logic [STORED-1:0] read_slot;
  logic [STORED-1:0] entry_write;
  logic [STORED-1:0][REQUEST_BITS-1:0] entry_selected;
  logic [2:0] stored_count;
  logic [REQUEST_BITS-1:0] stored_head;
  logic head_free;
  logic load_stored;
  logic load_push;
  logic store_push;
  logic head_load;
  logic head_clock;

  // Take the spare lane stage here when it is configured
  if (INPUT_STAGE) begin : g_input_stage
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        push <= 1'b0;
      end else begin
        push <= write_valid;
      end
    end

    always_ff @(posedge clk) begin
      push_data <= write_data;
    end
  end else begin : g_input_direct
    assign push = write_valid;
    assign push_data = write_data;
  end

  // Refill the head register from the entries, or straight from the lane when they are empty
  assign read_pop = read_valid && read_ready;
  assign head_free = !read_valid || read_pop;
  assign load_stored = head_free && stored_count != '0;
  assign load_push = head_free && stored_count == '0 && push;
  assign store_push = push && !load_push;
  assign head_load = load_stored || load_push;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= STORED'(1);
      read_slot <= STORED'(1);
      stored_count <= '0;
      read_valid <= 1'b0;
    end else begin
      if (store_push) begin
        write_slot <= {write_slot[STORED-2:0], write_slot[STORED-1]};
      end
      if (load_stored) begin
        read_slot <= {read_slot[STORED-2:0], read_slot[STORED-1]};
      end
      stored_count <= stored_count + 3'(store_push) - 3'(load_stored);
      read_valid <= head_load || !head_free;
    end
  end

  // Write every push into the free entry, even one that bypasses to the head, so that acc_req_ready only moves the pointers
  assign entry_write = write_slot & {STORED{push}};

  // Store entries on gated clocks
  for (genvar i = 0; i < STORED; i++) begin : g_entry
    logic entry_clock;
    logic [REQUEST_BITS-1:0] stored;

    hdu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[i] || gate_override),
      .test_enable(scan_en),
      .clk_gated(entry_clock)
    );

    // Keep the enable in the data path so that gate_override holds every entry
    always_ff @(posedge entry_clock) begin
      if (entry_write[i]) begin
        stored <= push_data;
      end
    end

    assign entry_selected[i] = stored & {REQUEST_BITS{read_slot[i]}};
  end

  // Select the oldest entry
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < STORED; i++) begin
      stored_head = stored_head | entry_selected[i];
    end
  end

  // Drive the port from the head register
  hdu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load || gate_override),
    .test_enable(scan_en),
    .clk_gated(head_clock)
  );

  // Choose the source from the registered count so that acc_req_ready only drives the load enable
  always_ff @(posedge head_clock) begin
    if (head_load) begin
      read_data <= (stored_count != '0) ? stored_head : push_data;
    end
  end

endmodule
