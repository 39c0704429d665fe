// Completion counters, the last error and their snapshot for the register file.
module tlsu_status_counters
  import tlsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,          // from the register clock domain
  input  logic        register_edge,  // this core cycle ends on a clk_reg rising edge

  input  logic        cpl_valid,
  input  logic        cpl_ready,
  input  logic        cpl_op,
  input  logic [15:0] cpl_tile_id,
  input  logic [1:0]  cpl_status,
  input  logic [2:0]  status,

  output logic [2:0]  status_snapshot,
  output logic [31:0] load_count_snapshot,
  output logic [31:0] store_count_snapshot,
  output logic [31:0] error_count_snapshot,
  output logic [17:0] last_error_snapshot
);

  // COMPLETION REGISTER
  // The handshake is registered first, so the ready pin feeds no adder.
  logic        taken;
  logic        taken_op;
  logic [15:0] taken_tile_id;
  logic [1:0]  taken_status;
  logic        taken_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    taken_op      <= cpl_op;
    taken_tile_id <= cpl_tile_id;
    taken_status  <= cpl_status;
  end

  assign taken_error = (taken_status == STATUS_ILLEGAL) | (taken_status == STATUS_BUS);

  // COUNTERS
  logic [31:0] load_count;
  logic [31:0] store_count;
  logic [31:0] error_count;
  logic [17:0] last_error;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      load_count  <= '0;
      store_count <= '0;
      error_count <= '0;
      last_error  <= '0;
    end else if (taken) begin
      if (taken_status == STATUS_OKAY && taken_op == OP_LOAD) begin
        load_count <= load_count + 32'd1;
      end
      if (taken_status == STATUS_OKAY && taken_op == OP_STORE) begin
        store_count <= store_count + 32'd1;
      end
      if (taken_error) begin
        error_count <= error_count + 32'd1;
        last_error  <= {taken_status, taken_tile_id};
      end
    end
  end

  // SNAPSHOT FOR THE REGISTER FILE
  // clk_reg comes from a flop, so in a zero-delay simulation the register file would sample
  // core values one core cycle newer than the hardware does. The snapshot does not load in
  // the cycles that end on a clk_reg rising edge, so both sample the same stable value.
  logic snapshot_clk;

  tlsu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (~register_edge),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_snapshot      <= status;
    load_count_snapshot  <= load_count;
    store_count_snapshot <= store_count;
    error_count_snapshot <= error_count;
    last_error_snapshot  <= last_error;
  end

endmodule
