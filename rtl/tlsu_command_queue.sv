// Four-entry command queue written straight from the command pins.
module tlsu_command_queue #(
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             rst_n,        // reset pin
  input  logic             scan_en,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [WIDTH-1:0] cmd_data,

  output logic             head_available,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop,
  output logic             not_empty
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             push;
  logic             full_next;

  // Entries load from the pins through gated clocks, so no logic sits on the data inputs.
  // The pointers reset on the pin itself, so the push needs no reset term.
  assign push = cmd_valid & cmd_ready;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tlsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= cmd_data;
    end

    assign entry_data[i] = data_q;
  end

  // POINTERS
  assign full_next = ~head_pop & ((count == 3'(DEPTH)) | ((count == 3'(DEPTH - 1)) & push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      cmd_ready     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !head_pop) begin
        count <= count + 3'd1;
      end else if (head_pop && !push) begin
        count <= count - 3'd1;
      end
      cmd_ready <= ~full_next;
    end
  end

  // HEAD
  assign head_available = (count != 3'd0);
  assign head_data      = entry_data[read_pointer];
  assign not_empty      = head_available;

endmodule
