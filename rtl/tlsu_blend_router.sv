// Blend port router: pin registers, slice steering, read gather and write credits.
module tlsu_blend_router
  import tlsu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,        // reset pin, for the registers beside the pins
  input  logic               core_rst_n,   // reset pin delayed one cycle
  input  logic               scan_en,

  // BLEND WRITE PORT
  input  logic               blend_wr_valid,
  output logic               blend_wr_ready,
  input  logic               blend_wr_slot,
  input  logic [1:0]         blend_wr_plane,
  input  logic [7:0]         blend_wr_quad,
  input  logic [127:0]       blend_wr_data,

  // BLEND READ PORT
  input  logic               blend_rd_valid,
  input  logic               blend_rd_slot,
  input  logic [1:0]         blend_rd_plane,
  input  logic [7:0]         blend_rd_quad,
  output logic               blend_rd_rvalid,
  output logic [127:0]       blend_rd_rdata,

  // SLICES, ONE COPY PER COLUMN (SLICES K AND K+4)
  output logic [7:0]         bl_rd_valid,
  output logic [3:0]         bl_rd_bank,
  output logic [3:0][6:0]    bl_rd_addr,
  input  logic [7:0]         bl_rd_rvalid,
  input  logic [1023:0]      bl_rd_data,
  output logic [7:0]         bl_wr_valid,
  output logic [3:0]         bl_wr_bank,
  output logic [3:0][6:0]    bl_wr_addr,
  output logic [3:0][127:0]  bl_wr_data,
  input  logic [15:0]        bl_wr_free     // two bits per slice, one per bank
);

  // COLUMN INPUT REGISTERS
  // Each column has its own copy of the pin registers beside its two slices. The slice is
  // decoded ahead of the registers, and the valids are held low by the reset pin.
  logic accept;

  assign accept = blend_wr_valid & blend_wr_ready & rst_n;

  for (genvar k = 0; k < 4; k++) begin : g_column_input
    logic       read_hit;
    logic       write_hit;
    logic       write_data_clk;
    logic [1:0] read_valid_q;    // near slice k, far slice k+4
    logic       read_bank_q;
    logic [6:0] read_addr_q;
    logic [1:0] write_valid_q;
    logic       write_bank_q;
    logic [6:0] write_addr_q;

    assign read_hit  = blend_rd_valid & rst_n & (blend_rd_quad[2:1] == 2'(k));
    assign write_hit = accept & (blend_wr_quad[2:1] == 2'(k));

    always_ff @(posedge clk) begin
      read_valid_q  <= {read_hit & blend_rd_quad[3], read_hit & ~blend_rd_quad[3]};
      read_bank_q   <= blend_rd_quad[0];
      read_addr_q   <= {blend_rd_slot, blend_rd_plane, blend_rd_quad[7:4]};
      write_valid_q <= {write_hit & blend_wr_quad[3], write_hit & ~blend_wr_quad[3]};
      write_bank_q  <= blend_wr_quad[0];
      write_addr_q  <= {blend_wr_slot, blend_wr_plane, blend_wr_quad[7:4]};
    end

    assign bl_rd_valid[k]   = read_valid_q[0];
    assign bl_rd_valid[k+4] = read_valid_q[1];
    assign bl_rd_bank[k]    = read_bank_q;
    assign bl_rd_addr[k]    = read_addr_q;
    assign bl_wr_valid[k]   = write_valid_q[0];
    assign bl_wr_valid[k+4] = write_valid_q[1];
    assign bl_wr_bank[k]    = write_bank_q;
    assign bl_wr_addr[k]    = write_addr_q;

    tlsu_clock_gate u_write_data_gate (
      .clk         (clk),
      .enable      (write_hit),
      .test_enable (scan_en),
      .gated_clk   (write_data_clk)
    );

    logic [127:0] write_data_q;

    always_ff @(posedge write_data_clk) begin
      write_data_q <= blend_wr_data;
    end

    assign bl_wr_data[k] = write_data_q;
  end

  // READ GATHER AND OUTPUT REGISTERS
  // Slices drive zero when idle, so an OR joins the two slices of a column. A column register
  // keeps its last read until its column is read again, so idle columns are masked out at
  // the output register.
  logic [3:0]   column_valid;
  logic [127:0] column_data [4];
  logic [127:0] gathered;
  logic         output_clk;

  for (genvar k = 0; k < 4; k++) begin : g_column_gather
    logic column_clk;
    logic valid_q;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= bl_rd_rvalid[k] | bl_rd_rvalid[k+4];
      end
    end

    assign column_valid[k] = valid_q;

    tlsu_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (bl_rd_rvalid[k] | bl_rd_rvalid[k+4]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    logic [127:0] data_q;

    always_ff @(posedge column_clk) begin
      data_q <= bl_rd_data[128*k +: 128] | bl_rd_data[128*(k+4) +: 128];
    end

    assign column_data[k] = data_q;
  end

  always_comb begin
    gathered = '0;
    for (int k = 0; k < 4; k++) begin
      gathered = gathered | ({128{column_valid[k]}} & column_data[k]);
    end
  end

  // column_any is |column_valid in a register of its own, which keeps the output control
  // off the wide masks.
  logic column_any;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      column_any <= 1'b0;
    end else begin
      column_any <= |bl_rd_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    blend_rd_rvalid <= column_any & rst_n;
  end

  tlsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (column_any | blend_rd_rvalid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The output register also loads in the cycle after a read, when the masked gather is
  // zero, so blend_rd_rdata is zero whenever blend_rd_rvalid is low. The reset pin clears it
  // as it clears blend_rd_rvalid, because the column valids reset a cycle later and a read
  // in flight would still be gathered.
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      blend_rd_rdata <= '0;
    end else begin
      blend_rd_rdata <= gathered;
    end
  end

  // WRITE COUNT REGISTER
  // A copy of the accepted write's slice and bank beside the credit counters. It loads in
  // step with the column registers, so each write is counted when it reaches its slice.
  logic [7:0] taken_valid;
  logic       taken_bank;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      taken_valid[s] <= accept & (blend_wr_quad[3:1] == 3'(s));
    end
    taken_bank <= blend_wr_quad[0];
  end

  // WRITE CREDITS
  // credit[b] counts free queue entries of bank b (slice b/2, bank b%2), less every write
  // accepted up to two cycles ago. Ready computed at the end of cycle c from
  // credit_next (the count for c+1) can still admit the write accepted in c, which is not
  // counted yet, and one more in c+1 while this ready holds. At most two writes are
  // therefore uncounted, and ready needs two credits in every bank:
  //   credit_next >= 2  ->  credit_next - 1 (write in c) - 1 (write in c+1) >= 0.
  // Frees are counted one cycle after the slice reports them, so a count never exceeds the
  // entries that are really free.
  logic [2:0]  credit      [16];
  logic [2:0]  credit_next [16];
  logic [15:0] free_back;
  logic [15:0] enough;

  for (genvar b = 0; b < 16; b++) begin : g_credit
    logic spent;

    assign spent          = taken_valid[b / 2] & (taken_bank == 1'(b % 2));
    assign credit_next[b] = credit[b] - {2'b00, spent} + {2'b00, free_back[b]};
    assign enough[b]      = (credit_next[b] >= 3'd2);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        credit[b]    <= 3'(BLEND_QUEUE_DEPTH);
        free_back[b] <= 1'b0;
      end else begin
        credit[b]    <= credit_next[b];
        free_back[b] <= bl_wr_free[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    blend_wr_ready <= rst_n & (&enough);
  end

endmodule
