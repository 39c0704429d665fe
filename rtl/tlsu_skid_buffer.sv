// Two-entry registered skid buffer for one AXI channel.
module tlsu_skid_buffer #(
  parameter int               WIDTH        = 8,
  parameter logic [WIDTH-1:0] CONTROL_MASK = '0  // fields that read zero while out_valid is low
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_load;
  logic             item_load;
  logic             skid_fill;
  logic             main_clk;
  logic             skid_clk;

  assign in_fire   = in_valid & in_ready;
  assign main_load = ~out_valid | out_ready;
  assign item_load = skid_valid | in_fire;
  assign skid_fill = in_fire & ~main_load;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= item_load;
      end
      if (skid_valid) begin
        skid_valid <= ~main_load;
        in_ready   <= main_load;
      end else begin
        skid_valid <= skid_fill;
        in_ready   <= ~skid_fill;
      end
    end
  end

  // OUTPUT REGISTER
  // The control fields load zero when no item enters, so they follow out_valid and are
  // never unknown after a reset. The data fields keep no such guarantee.
  tlsu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= (skid_valid ? skid_data : in_data) & ({WIDTH{item_load}} | ~CONTROL_MASK);
  end

  // SKID REGISTER
  // It captures the input whenever it is empty, so its enable never waits on a handshake.
  // in_ready equals ~skid_valid out of reset and keeps the gate off the wide select fanout.
  tlsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
