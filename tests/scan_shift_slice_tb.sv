// Shifts a pattern through every scan chain of the slice netlist and prints the chain outputs.
module scan_shift_slice_tb;
  timeunit 1ns;
  timeprecision 10ps;
  import tlsu_pkg::*;

  localparam int MAX_CYCLES = 4096;

  logic                    clk = 1'b1;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;
  logic [SLICE_CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  string                   pattern_file;
  int                      cycles;

  // Every input other than the scan pins stays low, and the reset stays off.
  tlsu_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ld_valid       (1'b0),
    .ld_data        ('0),
    .ld_format      ('0),
    .ld_kind        ('0),
    .ld_block_mode  ('0),
    .ld_slot        (1'b0),
    .ld_plane       ('0),
    .ld_row         ('0),
    .ld_lane        ('0),
    .ld_part        (1'b0),
    .ld_credit      (),
    .st_setup_valid (1'b0),
    .st_format      ('0),
    .st_morton      (1'b0),
    .st_slot        (1'b0),
    .st_plane       ('0),
    .st_share       (),
    .st_pull        (1'b0),
    .st_valid       (),
    .st_data        (),
    .bl_rd_valid    (1'b0),
    .bl_rd_bank     (1'b0),
    .bl_rd_addr     ('0),
    .bl_rd_rvalid   (),
    .bl_rd_data     (),
    .bl_wr_valid    (1'b0),
    .bl_wr_bank     (1'b0),
    .bl_wr_addr     ('0),
    .bl_wr_data     ('0),
    .bl_wr_free     ()
  );

  // SHIFT CLOCK
  // 10 ns, the shift mode's period.
  always #5 clk = ~clk;

  // SHIFT
  // Outputs are read before each rising edge, and the next bits applied then.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN FAIL: +patterns=FILE and +cycles=N are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SCAN END");
    $finish;
  end
endmodule
