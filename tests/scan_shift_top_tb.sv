// Shifts a pattern through every scan chain of the top netlist and prints the chain outputs.
module scan_shift_top_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int MAX_CYCLES = 4096;

  logic         clk = 1'b1;
  logic [255:0] scan_in;      // m_axi_rdata
  logic [255:0] scan_out;     // m_axi_wdata
  logic [255:0] pattern [0:MAX_CYCLES-1];
  string        pattern_file;
  int           cycles;

  // Test mode and scan enable are high, both resets off, every other input low.
  tlsu_top dut (
    .m_axi_awvalid   (),
    .m_axi_awready   (1'b0),
    .m_axi_awid      (),
    .m_axi_awaddr    (),
    .m_axi_awlen     (),
    .m_axi_awsize    (),
    .m_axi_awburst   (),
    .m_axi_awlock    (),
    .m_axi_awcache   (),
    .m_axi_awprot    (),
    .m_axi_awqos     (),
    .m_axi_wvalid    (),
    .m_axi_wready    (1'b0),
    .m_axi_wdata     (scan_out),
    .m_axi_wstrb     (),
    .m_axi_wlast     (),
    .m_axi_bvalid    (1'b0),
    .m_axi_bready    (),
    .m_axi_bid       ('0),
    .m_axi_bresp     ('0),
    .m_axi_arvalid   (),
    .m_axi_arready   (1'b0),
    .m_axi_arid      (),
    .m_axi_araddr    (),
    .m_axi_arlen     (),
    .m_axi_arsize    (),
    .m_axi_arburst   (),
    .m_axi_arlock    (),
    .m_axi_arcache   (),
    .m_axi_arprot    (),
    .m_axi_arqos     (),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (),
    .m_axi_rid       ('0),
    .m_axi_rdata     (scan_in),
    .m_axi_rresp     ('0),
    .m_axi_rlast     (1'b0),
    .clk             (clk),
    .rst_n           (1'b1),
    .blend_wr_valid  (1'b0),
    .blend_wr_ready  (),
    .blend_wr_slot   (1'b0),
    .blend_wr_plane  ('0),
    .blend_wr_quad   ('0),
    .blend_wr_data   ('0),
    .blend_rd_valid  (1'b0),
    .blend_rd_slot   (1'b0),
    .blend_rd_plane  ('0),
    .blend_rd_quad   ('0),
    .blend_rd_rvalid (),
    .blend_rd_rdata  (),
    .cmd_valid       (1'b0),
    .cmd_ready       (),
    .cmd_op          (1'b0),
    .cmd_slot        (1'b0),
    .cmd_plane       ('0),
    .cmd_format      ('0),
    .cmd_morton      (1'b0),
    .cmd_compressed  (1'b0),
    .cmd_addr        ('0),
    .cmd_pitch       ('0),
    .cmd_tile_id     ('0),
    .cpl_valid       (),
    .cpl_ready       (1'b0),
    .cpl_tile_id     (),
    .cpl_status      (),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (),
    .s_axil_awaddr   ('0),
    .s_axil_awprot   ('0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (),
    .s_axil_wdata    ('0),
    .s_axil_wstrb    ('0),
    .s_axil_bvalid   (),
    .s_axil_bready   (1'b0),
    .s_axil_bresp    (),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (),
    .s_axil_araddr   ('0),
    .s_axil_arprot   ('0),
    .s_axil_rvalid   (),
    .s_axil_rready   (1'b0),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .s_axil_aresetn  (1'b1),
    .clk_reg_phase   (),
    .test_mode       (1'b1),
    .scan_en         (1'b1)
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
