// Completion counters and the last error, in the core clock domain.
module tlsu_status_counters
  import tlsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,         // from the register clock domain

  input  logic        cpl_valid,
  input  logic        cpl_ready,
  input  logic        cpl_op,
  input  logic [15:0] cpl_tile_id,
  input  logic [1:0]  cpl_status,

  output logic [31:0] load_count,
  output logic [31:0] store_count,
  output logic [31:0] error_count,
  output logic [17:0] last_error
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

endmodule
