// Store staging invariant: an entry that still needs a bank read is valid.
module tlsu_store_stage_checks
  import tlsu_pkg::*;
(
  input logic                 clk,
  input logic [STAGE_ROWS-1:0] read_pointer [2],
  input logic [STAGE_ROWS-1:0] valid,
  input logic [STAGE_ROWS-1:0][1:0] need
);

  // Bank 1 is the one of the surviving mutant, and bank 0 is checked alongside.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < STAGE_ROWS; e++) begin : g_entry
      always @(posedge clk) begin
`ifdef ASSUME_INVARIANT
        assume (!(read_pointer[b][e] && need[e][b] && !valid[e]));
`else
        assert (!(read_pointer[b][e] && need[e][b] && !valid[e]));
`endif
      end
    end
  end

endmodule

bind tlsu_store_stage tlsu_store_stage_checks u_checks (
  .clk          (clk),
  .read_pointer (read_pointer),
  .valid        (valid),
  .need         (need)
);
