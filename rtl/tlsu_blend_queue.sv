// Blend write queue of one bank, drained in order, with lookup of the youngest write to a word.
module tlsu_blend_queue
  import tlsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,        // registered reset
  input  logic                          scan_en,

  input  logic                          push,
  input  logic [6:0]                    push_addr,
  input  logic [127:0]                  push_data,

  output logic                          not_empty,
  output logic [6:0]                    head_addr,
  output logic [127:0]                  head_data,
  input  logic                          pop,

  input  logic [6:0]                    lookup_addr,
  output logic [BLEND_QUEUE_DEPTH-1:0]  lookup_hit,   // youngest matching entry, one-hot
  input  logic [BLEND_QUEUE_DEPTH-1:0]  forward_select,
  output logic [127:0]                  forward_data
);

  localparam int DEPTH = BLEND_QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // ENTRIES
  logic [DEPTH-1:0]      valid;
  logic [6:0]            addr [DEPTH];
  logic [127:0]          data [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic write;

    assign write = push && (tail == INDEX_BITS'(i));

    tlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [6:0]   addr_q;
    logic [127:0] data_q;

    always_ff @(posedge entry_clk) begin
      addr_q <= push_addr;
      data_q <= push_data;
    end

    assign addr[i] = addr_q;
    assign data[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      head      <= '0;
      tail      <= '0;
      not_empty <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop && (head == INDEX_BITS'(i))) begin
          valid[i] <= 1'b0;
        end
        if (push && (tail == INDEX_BITS'(i))) begin
          valid[i] <= 1'b1;
        end
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (push) begin
        tail <= tail + 1'b1;
      end
      not_empty <= push || (|valid && !(pop && (valid == (DEPTH'(1) << head))));
    end
  end

  // HEAD
  always_comb begin
    head_addr = '0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_addr = head_addr | ({7{head == INDEX_BITS'(i)}} & addr[i]);
      head_data = head_data | ({128{head == INDEX_BITS'(i)}} & data[i]);
    end
  end

  // LOOKUP
  // Entry j is younger than entry i when it lies further from the head.
  logic [DEPTH-1:0] match;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = valid[i] && (addr[i] == lookup_addr);
    end
    for (int i = 0; i < DEPTH; i++) begin
      logic younger_match;
      younger_match = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (INDEX_BITS'(j - head) > INDEX_BITS'(i - head)) begin
          younger_match = younger_match | match[j];
        end
      end
      lookup_hit[i] = match[i] && !younger_match;
    end
  end

  // FORWARDED DATA
  always_comb begin
    forward_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      forward_data = forward_data | ({128{forward_select[i]}} & data[i]);
    end
  end

endmodule
