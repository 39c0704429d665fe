// Blend port router: pin registers, slice steering, read gather and write credits.
module tlsu_blend_router
  import tlsu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,        // reset pin, for the registers beside the pins
  input  logic          core_rst_n,   // reset pin delayed one cycle
  input  logic          scan_en,

  // BLEND WRITE PORT
  input  logic          blend_wr_valid,
  output logic          blend_wr_ready,
  input  logic          blend_wr_slot,
  input  logic [1:0]    blend_wr_plane,
  input  logic [7:0]    blend_wr_quad,
  input  logic [127:0]  blend_wr_data,

  // BLEND READ PORT
  input  logic          blend_rd_valid,
  input  logic          blend_rd_slot,
  input  logic [1:0]    blend_rd_plane,
  input  logic [7:0]    blend_rd_quad,
  output logic          blend_rd_rvalid,
  output logic [127:0]  blend_rd_rdata,

  // SLICES
  output logic [7:0]    bl_rd_valid,
  output logic          bl_rd_bank,
  output logic [6:0]    bl_rd_addr,
  input  logic [7:0]    bl_rd_rvalid,
  input  logic [1023:0] bl_rd_data,
  output logic [7:0]    bl_wr_valid,
  output logic          bl_wr_bank,
  output logic [6:0]    bl_wr_addr,
  output logic [127:0]  bl_wr_data,
  input  logic [15:0]   bl_wr_free     // two bits per slice, one per bank
);

  // READ INPUT REGISTER
  // The slice is decoded ahead of the register, and the valid is held low by the reset pin.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      bl_rd_valid[s] <= blend_rd_valid & rst_n & (blend_rd_quad[3:1] == 3'(s));
    end
    bl_rd_bank <= blend_rd_quad[0];
    bl_rd_addr <= {blend_rd_slot, blend_rd_plane, blend_rd_quad[7:4]};
  end

  // READ GATHER AND OUTPUT REGISTERS
  // Slices drive zero when idle, so an OR joins them.
  logic         gather_valid;
  logic [127:0] gather_data;
  logic [127:0] gathered;
  logic         gather_clk;
  logic         output_clk;

  always_comb begin
    gathered = '0;
    for (int s = 0; s < 8; s++) begin
      gathered = gathered | bl_rd_data[128*s +: 128];
    end
  end

  always_ff @(posedge clk) begin
    gather_valid    <= |bl_rd_rvalid;
    blend_rd_rvalid <= gather_valid & rst_n;
  end

  tlsu_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (|bl_rd_rvalid),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_data <= gathered;
  end

  tlsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (gather_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    blend_rd_rdata <= gather_data;
  end

  // WRITE INPUT REGISTER
  logic accept;
  logic write_data_clk;

  assign accept = blend_wr_valid & blend_wr_ready & rst_n;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      bl_wr_valid[s] <= accept & (blend_wr_quad[3:1] == 3'(s));
    end
    bl_wr_bank <= blend_wr_quad[0];
    bl_wr_addr <= {blend_wr_slot, blend_wr_plane, blend_wr_quad[7:4]};
  end

  tlsu_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    bl_wr_data <= blend_wr_data;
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

    assign spent          = bl_wr_valid[b / 2] & (bl_wr_bank == 1'(b % 2));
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
