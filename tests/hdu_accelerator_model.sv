// Accelerator model
module hdu_accelerator_model (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2:0]    req_valid,
  output logic [2:0]    req_ready,
  input  logic [1031:0] req_data,
  output logic [2:0]    rsp_valid,
  input  logic [2:0]    rsp_ready,
  output logic [221:0]  rsp_data
);

  localparam int PORTS = 3;

  typedef struct {
    logic [9:0]  tag;
    logic [63:0] result;
    longint      due;
    int          source;
    int          port;
    bit          freed;
  } answer_t;

  // Behaviour of each accelerator
  int ready_pct [PORTS];
  int latency_min [PORTS];
  int latency_max [PORTS];
  bit hold [PORTS];
  int release_count [PORTS];
  bit any_response_port;
  bit stray_on_release;
  logic [9:0] stray_tag;
  int stray_port;
  bit in_reset;

  answer_t     pending [$];
  longint      now;
  int unsigned accepted [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 100;
      latency_min[p] = 1;
      latency_max[p] = 1;
      hold[p] = 0;
      release_count[p] = 0;
      accepted[p] = 0;
    end
    any_response_port = 0;
    stray_on_release = 0;
    stray_tag = '0;
    stray_port = 0;
    in_reset = 0;
    now = 0;
    req_ready = '1;
    rsp_valid = '0;
    rsp_data = '0;
  end

  // Derive the result from the whole request so that every call gets its own value
  function automatic logic [63:0] result_of(logic [343:0] request);
    logic [63:0] value = 64'h9E37_79B9_7F4A_7C15;
    for (int w = 0; w < 6; w++) begin
      logic [63:0] word = 64'(request >> (64 * w));
      value = (value ^ word) * 64'h0000_0100_0000_01B3;
      value = value ^ (value >> 29);
    end
    return value;
  endfunction

  // Queue a response that no call asked for
  task automatic inject(int port, logic [9:0] tag, logic [63:0] result);
    answer_t answer;
    answer.tag = tag;
    answer.result = result;
    answer.due = now;
    answer.source = port;
    answer.port = port;
    answer.freed = 0;
    pending.push_back(answer);
  endtask

  // Answer held calls of one slot in every tile
  function automatic int release_slot(int slot);
    int count = 0;
    foreach (pending[i])
      if (pending[i].tag[6:2] == 5'(slot)) begin
        pending[i].freed = 1;
        count++;
      end
    return count;
  endfunction

  // Answer a held call at clk edge at, which must be at least two edges away
  function automatic void release_tag(logic [9:0] tag, longint at);
    foreach (pending[i])
      if (pending[i].tag == tag) begin
        pending[i].freed = 1;
        pending[i].due = at;
      end
  endfunction

  function automatic int count_pending(int source);
    int count = 0;
    foreach (pending[i])
      if (pending[i].source == source)
        count++;
    return count;
  endfunction

  always @(posedge clk) begin
    now++;

    if (!rst_n) begin
      // Forget every call, as the accelerators are reset with the core domain
      pending.delete();
      rsp_valid <= '0;
      in_reset = 1;
    end else begin
      // Offer a stray response in the first cycle after the reset
      if (in_reset && stray_on_release)
        inject(stray_port, stray_tag, 64'h5354_5241_5900_0000 | 64'(now));
      in_reset = 0;

      // Take requests
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p] && req_ready[p]) begin
          answer_t answer;
          logic [343:0] request;
          request = req_data[344*p +: 344];
          answer.tag = request[343:334];
          answer.result = result_of(request);
          answer.due = now + longint'($urandom_range(latency_max[p], latency_min[p]));
          answer.source = p;
          answer.port = any_response_port ? int'($urandom_range(PORTS - 1)) : p;
          answer.freed = 0;
          pending.push_back(answer);
          accepted[p]++;
        end
      end

      // Answer out of order, a random one of those due
      for (int q = 0; q < PORTS; q++) begin
        if (!rsp_valid[q] || rsp_ready[q]) begin
          int choice;
          int seen;
          choice = -1;
          seen = 0;
          foreach (pending[i]) begin
            if (pending[i].port == q && pending[i].due <= now + 1 &&
                (!hold[pending[i].source] || release_count[pending[i].source] > 0 || pending[i].freed)) begin
              seen++;
              if ($urandom_range(seen - 1) == 0)
                choice = i;
            end
          end
          if (choice >= 0) begin
            if (hold[pending[choice].source] && !pending[choice].freed)
              release_count[pending[choice].source]--;
            rsp_valid[q] <= 1'b1;
            rsp_data[74*q +: 74] <= {pending[choice].tag, pending[choice].result};
            pending.delete(choice);
          end else begin
            rsp_valid[q] <= 1'b0;
          end
        end
      end
    end

    for (int p = 0; p < PORTS; p++)
      req_ready[p] <= (int'($urandom_range(99)) < ready_pct[p]);
  end

endmodule
