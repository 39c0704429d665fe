// Load staging entries, written into both banks in order and freed in order.
module tlsu_load_stage
  import tlsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,        // registered reset
  input  logic                  scan_en,

  // decoded beat
  input  logic [3:0]            fill_valid,
  input  logic [3:0][127:0]     fill_data,
  input  logic [3:0][6:0]       fill_addr,
  input  logic [3:0]            fill_macro,
  input  logic                  fill_quad,
  input  logic                  fill_part,

  // bank write requests
  output logic [1:0]            request,
  output logic [1:0][6:0]       request_addr,
  output logic [1:0][1:0]       request_macros,
  output logic [1:0][127:0]     request_data,
  input  logic [1:0]            grant,

  output logic [1:0]            credit       // entries freed this cycle
);

  localparam int ROWS = STAGE_ROWS;
  localparam int INDEX_BITS = $clog2(ROWS);

  function automatic logic [ROWS-1:0] rotate(input logic [ROWS-1:0] onehot);
    rotate = {onehot[ROWS-2:0], onehot[ROWS-1]};
  endfunction

  // ENTRY STATE
  // An entry waits for each bank's pointer to pass it and for its write in that bank (todo).
  logic [ROWS-1:0]       valid;
  logic [ROWS-1:0][1:0]  passed;
  logic [ROWS-1:0][1:0]  todo;
  logic [6:0]            addr   [ROWS];
  logic                  macro  [ROWS];
  logic                  quad   [ROWS];
  logic [127:0]          data   [ROWS];

  logic [INDEX_BITS-1:0] tail;
  logic [ROWS-1:0]       head;
  logic [ROWS-1:0]       pointer [2];

  // FILL SELECT
  // Slot k of a beat goes to entry tail + k.
  logic [ROWS-1:0][3:0] fill_select;
  logic [ROWS-1:0]      fill_enable;

  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      for (int k = 0; k < 4; k++) begin
        fill_select[e][k] = fill_valid[k] && (tail == INDEX_BITS'((e - k + ROWS) % ROWS));
      end
      fill_enable[e] = |fill_select[e];
    end
  end

  logic [2:0] fill_count;

  always_comb begin
    fill_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      fill_count = fill_count + 3'(fill_valid[k]);
    end
  end

  // ENTRY DATA
  for (genvar e = 0; e < ROWS; e++) begin : g_entry
    logic entry_clk;
    logic [127:0] next_data;
    logic [6:0]   next_addr;
    logic         next_macro;

    always_comb begin
      next_data  = '0;
      next_addr  = '0;
      next_macro = 1'b0;
      for (int k = 0; k < 4; k++) begin
        next_data  = next_data  | ({128{fill_select[e][k]}} & fill_data[k]);
        next_addr  = next_addr  | ({7{fill_select[e][k]}} & fill_addr[k]);
        next_macro = next_macro | (fill_select[e][k] & fill_macro[k]);
      end
    end

    tlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] data_q;
    logic [6:0]   addr_q;
    logic         macro_q;
    logic         quad_q;

    always_ff @(posedge entry_clk) begin
      data_q  <= next_data;
      addr_q  <= next_addr;
      macro_q <= next_macro;
      quad_q  <= fill_quad;
    end

    assign data[e]  = data_q;
    assign addr[e]  = addr_q;
    assign macro[e] = macro_q;
    assign quad[e]  = quad_q;
  end

  // BANK CANDIDATES
  // Each bank's pointer walks the entries in fill order and copies the next write into a candidate
  // register, so the bank arbiter and the macro pins see registers only.
  logic [1:0] fresh;
  logic [1:0] needed;
  logic [1:0] take;
  logic [1:0] advance;
  logic [ROWS-1:0] candidate_entry [2];

  for (genvar b = 0; b < 2; b++) begin : g_candidate
    logic          entry_macro;
    logic          entry_quad;
    logic [6:0]    entry_addr;
    logic [127:0]  entry_data;

    always_comb begin
      fresh[b]    = 1'b0;
      needed[b]   = 1'b0;
      entry_addr  = '0;
      entry_macro = 1'b0;
      entry_quad  = 1'b0;
      entry_data  = '0;
      for (int e = 0; e < ROWS; e++) begin
        fresh[b]    = fresh[b]    | (pointer[b][e] & valid[e] & !passed[e][b]);
        needed[b]   = needed[b]   | (pointer[b][e] & todo[e][b]);
        entry_addr  = entry_addr  | ({7{pointer[b][e]}} & addr[e]);
        entry_macro = entry_macro | (pointer[b][e] & macro[e]);
        entry_quad  = entry_quad  | (pointer[b][e] & quad[e]);
        entry_data  = entry_data  | ({128{pointer[b][e]}} & data[e]);
      end
    end

    assign take[b]    = fresh[b] && needed[b] && (!request[b] || grant[b]);
    assign advance[b] = fresh[b] && (!needed[b] || take[b]);

    logic candidate_clk;

    tlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take[b]),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    logic [6:0]   candidate_addr;
    logic [1:0]   candidate_macros;
    logic [127:0] candidate_data;

    // a row entry holds columns 0 and 1 for bank 0 and columns 2 and 3 for bank 1
    always_ff @(posedge candidate_clk) begin
      candidate_addr   <= entry_addr;
      candidate_macros <= entry_quad ? 2'b11 : {entry_macro, !entry_macro};
      candidate_data   <= entry_quad ? entry_data : {2{entry_data[64 * b +: 64]}};
    end

    assign request_addr[b]   = candidate_addr;
    assign request_macros[b] = candidate_macros;
    assign request_data[b]   = candidate_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request[b]         <= 1'b0;
        candidate_entry[b] <= '0;
      end else begin
        request[b] <= take[b] || (request[b] && !grant[b]);
        if (take[b]) begin
          candidate_entry[b] <= pointer[b];
        end
      end
    end
  end

  // IN-ORDER FREE
  // An entry is free once both pointers have passed it and its writes are done.
  logic [ROWS-1:0] head_next;
  logic [ROWS-1:0] done;
  logic            free_first;
  logic            free_second;

  assign head_next = rotate(head);

  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      done[e] = valid[e] && (&passed[e]) && !(|todo[e]);
    end
  end

  assign free_first  = |(head & done);
  assign free_second = free_first && |(head_next & done);
  assign credit      = {free_first & free_second, free_first ^ free_second};

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      passed     <= '0;
      todo       <= '0;
      tail       <= '0;
      head       <= ROWS'(1);
      pointer[0] <= ROWS'(1);
      pointer[1] <= ROWS'(1);
    end else begin
      for (int e = 0; e < ROWS; e++) begin
        for (int b = 0; b < 2; b++) begin
          if (pointer[b][e] && advance[b]) begin
            passed[e][b] <= 1'b1;
          end
          if (candidate_entry[b][e] && grant[b]) begin
            todo[e][b] <= 1'b0;
          end
        end
        if ((head[e] && free_first) || (head_next[e] && free_second)) begin
          valid[e] <= 1'b0;
        end
        if (fill_enable[e]) begin
          valid[e]  <= 1'b1;
          passed[e] <= 2'b00;
          todo[e]   <= fill_quad ? {fill_part, !fill_part} : 2'b11;
        end
      end
      tail <= INDEX_BITS'((32'(tail) + 32'(fill_count)) % ROWS);
      if (free_second) begin
        head <= rotate(head_next);
      end else if (free_first) begin
        head <= head_next;
      end
      for (int b = 0; b < 2; b++) begin
        if (advance[b]) begin
          pointer[b] <= rotate(pointer[b]);
        end
      end
    end
  end

endmodule
