// Self-checking top-level testbench of the tile load/store unit.
module tlsu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK, RESET AND RUN CONTROL
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  bit     rst_n_plan = 0;      // rst_n of the coming cycle, changed at falling edges only
  longint cycle = 0;
  real    period_ns = 0.943;
  bit     judging = 0;         // outputs are judged once the first reset has acted
  string  test = "formats";
  int     seed = 1;
  string  case_directory = "tests/cases";
  int     failures = 0;
  int     reset_low_cycles = 0;
  longint reset_high_cycles = 0;
  int     beat_bytes = 32;     // loop bounds kept in variables so that loops are not unrolled
  int     header_bytes = 16;
  int     lanes = 4;
  int     banks = 16;
  int     reset_offsets = 12;

  // EXPECTED CASE STATUSES, BY MODEL COMMAND NUMBER
  bit         case_mode = 0;
  logic [1:0] case_status [0:4095];
  bit         case_status_valid [0:4095];

  // PORTS
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         blend_wr_valid;
  logic         blend_wr_ready;
  logic         blend_wr_slot;
  logic [1:0]   blend_wr_plane;
  logic [7:0]   blend_wr_quad;
  logic [127:0] blend_wr_data;
  logic         blend_rd_valid;
  logic         blend_rd_slot;
  logic [1:0]   blend_rd_plane;
  logic [7:0]   blend_rd_quad;
  logic         blend_rd_rvalid;
  logic [127:0] blend_rd_rdata;
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_op;
  logic         cmd_slot;
  logic [1:0]   cmd_plane;
  logic [1:0]   cmd_format;
  logic         cmd_morton;
  logic         cmd_compressed;
  logic [39:0]  cmd_addr;
  logic [15:0]  cmd_pitch;
  logic [15:0]  cmd_tile_id;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [15:0]  cpl_tile_id;
  logic [1:0]   cpl_status;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_aresetn;
  logic         clk_reg_phase;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;

  // DESIGN
  tlsu_top dut (
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awlock    (m_axi_awlock),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_awqos     (m_axi_awqos),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arlock    (m_axi_arlock),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arqos     (m_axi_arqos),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .clk             (clk),
    .rst_n           (rst_n),
    .blend_wr_valid  (blend_wr_valid),
    .blend_wr_ready  (blend_wr_ready),
    .blend_wr_slot   (blend_wr_slot),
    .blend_wr_plane  (blend_wr_plane),
    .blend_wr_quad   (blend_wr_quad),
    .blend_wr_data   (blend_wr_data),
    .blend_rd_valid  (blend_rd_valid),
    .blend_rd_slot   (blend_rd_slot),
    .blend_rd_plane  (blend_rd_plane),
    .blend_rd_quad   (blend_rd_quad),
    .blend_rd_rvalid (blend_rd_rvalid),
    .blend_rd_rdata  (blend_rd_rdata),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_slot        (cmd_slot),
    .cmd_plane       (cmd_plane),
    .cmd_format      (cmd_format),
    .cmd_morton      (cmd_morton),
    .cmd_compressed  (cmd_compressed),
    .cmd_addr        (cmd_addr),
    .cmd_pitch       (cmd_pitch),
    .cmd_tile_id     (cmd_tile_id),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_tile_id     (cpl_tile_id),
    .cpl_status      (cpl_status),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awprot   (s_axil_awprot),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arprot   (s_axil_arprot),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_aresetn  (s_axil_aresetn),
    .clk_reg_phase   (clk_reg_phase),
    .test_mode       (test_mode),
    .scan_en         (scan_en)
  );

  // AGENTS
  tlsu_tb_model u_model ();

  tlsu_tb_l2 u_l2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awqos   (m_axi_awqos),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  tlsu_tb_command u_command (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_slot       (cmd_slot),
    .cmd_plane      (cmd_plane),
    .cmd_format     (cmd_format),
    .cmd_morton     (cmd_morton),
    .cmd_compressed (cmd_compressed),
    .cmd_addr       (cmd_addr),
    .cmd_pitch      (cmd_pitch),
    .cmd_tile_id    (cmd_tile_id),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_tile_id    (cpl_tile_id),
    .cpl_status     (cpl_status)
  );

  tlsu_tb_blend u_blend (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_valid  (blend_wr_valid),
    .wr_ready  (blend_wr_ready),
    .wr_slot   (blend_wr_slot),
    .wr_plane  (blend_wr_plane),
    .wr_quad   (blend_wr_quad),
    .wr_data   (blend_wr_data),
    .rd_valid  (blend_rd_valid),
    .rd_slot   (blend_rd_slot),
    .rd_plane  (blend_rd_plane),
    .rd_quad   (blend_rd_quad),
    .rd_rvalid (blend_rd_rvalid),
    .rd_rdata  (blend_rd_rdata)
  );

  tlsu_tb_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_reg_phase (clk_reg_phase),
    .aresetn       (s_axil_aresetn),
    .awvalid       (s_axil_awvalid),
    .awready       (s_axil_awready),
    .awaddr        (s_axil_awaddr),
    .awprot        (s_axil_awprot),
    .wvalid        (s_axil_wvalid),
    .wready        (s_axil_wready),
    .wdata         (s_axil_wdata),
    .wstrb         (s_axil_wstrb),
    .bvalid        (s_axil_bvalid),
    .bready        (s_axil_bready),
    .bresp         (s_axil_bresp),
    .arvalid       (s_axil_arvalid),
    .arready       (s_axil_arready),
    .araddr        (s_axil_araddr),
    .arprot        (s_axil_arprot),
    .rvalid        (s_axil_rvalid),
    .rready        (s_axil_rready),
    .rdata         (s_axil_rdata),
    .rresp         (s_axil_rresp)
  );

  // FAILURE
  // +keep_going lists up to 20 failures before the run stops.
  bit keep_going = 0;

  task automatic fail(string reason);
    failures++;
    if (failures <= 20) $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test, cycle);
    if (!keep_going || failures == 20) $fatal(1, "bench check failed");
  endtask

  // CLOCK AND CYCLE COUNT
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.943;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= rst_n_plan;
  end

  // OUTPUTS AROUND A CORE RESET
  // With first_access set, the bench presents a command, a blend read, a blend
  // write and every L2 ready in cycle r, the first with rst_n high, and the
  // command and the write must be taken at the end of cycle r+1.
  bit     first_access = 0;
  int     first_accesses = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
      if (judging && reset_low_cycles >= 2) begin
        if ({cmd_ready, blend_wr_ready, m_axi_rready, m_axi_bready, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid,
             cpl_valid, blend_rd_rvalid} !== '0) begin
          fail("a ready or valid output is not low in the second cycle of rst_n low or later");
        end
      end
    end else begin
      reset_low_cycles = 0;
      reset_high_cycles++;
      if (first_access && reset_high_cycles == 1 && !(cmd_valid && blend_rd_valid && blend_wr_valid && cpl_ready
                                                        && m_axi_arready && m_axi_awready && m_axi_wready)) begin
        fail("bench: not every core port was offered an access in the first cycle after rst_n rose");
      end
      if (first_access && reset_high_cycles == 2) begin
        if (!(cmd_valid && cmd_ready && blend_wr_valid && blend_wr_ready)) begin
          fail("a command or blend write presented in the first cycle after rst_n rose was not taken in the second");
        end
        first_accesses++;
        first_access = 0;
      end
      if (judging && reset_high_cycles == 1 && {cmd_ready, blend_wr_ready, m_axi_rready, m_axi_bready} !== 4'b0000) begin
        fail("a registered ready is high in the first cycle after rst_n rose");
      end
      if (judging && reset_high_cycles == 2 && {cmd_ready, blend_wr_ready, m_axi_rready, m_axi_bready} !== 4'b1111) begin
        fail("cmd_ready, blend_wr_ready, m_axi_rready or m_axi_bready is not high in the second cycle after rst_n rose");
      end
      if (judging && clk_reg_phase === 1'bx) fail("clk_reg_phase unknown after reset");
    end
  end

  // WATCHDOG
  initial begin
    #(period_ns * 150000.0);
    fail("watchdog: the run did not finish in 150000 cycles");
  end

  // STEPS
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_copies_idle(int limit = 20000);
    int waited = 0;
    while (u_command.outstanding() != 0 || !u_l2.idle() || u_model.outstanding_bursts() != 0) begin
      step();
      waited++;
      if (waited > limit) begin
        u_model.show_open();
        $display("L2: %0d AW waiting for %0d W beats held (beat %0d), %0d B queued, bvalid %b, %0d and %0d reads queued, rvalid %b",
                 u_l2.write_tail - u_l2.write_head, u_l2.w_tail - u_l2.w_head, u_l2.write_beat, u_l2.b_tail - u_l2.b_head,
                 m_axi_bvalid, u_l2.read_tail[0] - u_l2.read_head[0], u_l2.read_tail[1] - u_l2.read_head[1], m_axi_rvalid);
        if (m_axi_rvalid) begin
          $display("L2: R beat %0d of ID %0d at %h (command %0d) waits for rready", u_l2.read_beat[u_l2.r_current], m_axi_rid,
                   u_l2.read_addr[u_l2.r_current][u_l2.read_head[u_l2.r_current] % 256],
                   u_l2.read_command[u_l2.r_current][u_l2.read_head[u_l2.r_current] % 256]);
        end
        fail($sformatf("copies did not finish: %0d commands unsent, %0d loads and %0d stores open, %0d bursts not seen",
                       u_command.unsent(), u_command.in_flight(0), u_command.in_flight(1), u_model.outstanding_bursts()));
        return;
      end
    end
  endtask

  task automatic wait_until_blend_idle();
    int waited = 0;
    while (u_blend.busy()) begin
      step();
      waited++;
      if (waited > 100000) begin
        fail("blend agent did not finish");
        return;
      end
    end
  endtask

  task automatic wait_until_regs_idle();
    int waited = 0;
    while (!u_regs.idle()) begin
      step();
      waited++;
      if (waited > 20000) begin
        fail("register transfer did not finish");
        return;
      end
    end
  endtask

  // RESETS
  // rst_n alone for the given core cycles, with the bench agents reset with it.
  task automatic core_reset(int length);
    rst_n_plan = 0;
    step();
    core_reset_rest(length);
  endtask

  // The rest of a core reset, from its first cycle on.
  task automatic core_reset_rest(int length);
    step();
    u_command.drop_unsent();
    u_command.clear_expected();
    u_command.clear_counts();
    u_model.abandon_all();
    u_blend.forget_recent();
    step(length - 2);
    rst_n_plan = 1;
    if (first_access) u_command.push(command(0, 1, 3, 0, 0, 0, 64'h3000, 128, 16'h4F0 + first_accesses % 16));
  endtask

  // s_axil_aresetn low at exactly the given number of register clock edges.
  // The edge after the last low one is the first to sample it high.
  task automatic register_reset(int edges);
    register_reset_hold(edges);
    register_release();
  endtask

  // Returns before the last low edge, so that transfers queued now are
  // presented together with the release.
  task automatic register_reset_hold(int edges);
    u_regs.aresetn_plan = 0;
    while (u_regs.aresetn || u_regs.aresetn_low_edges < edges - 1) step();
  endtask

  task automatic register_release();
    u_regs.aresetn_plan = 1;
    while (!u_regs.aresetn) step();
  endtask

  // Both resets at their minimum lengths: rst_n for 8 cycles, and
  // s_axil_aresetn for 3 register clock edges after rst_n rises. The hold
  // returns before the last low edge, like register_reset_hold.
  task automatic both_resets();
    both_resets_hold();
    register_release();
  endtask

  task automatic both_resets_hold();
    int low_edges;
    u_regs.aresetn_plan = 0;
    rst_n_plan = 0;
    step();
    judging = 1;
    core_reset_rest(8);
    step();
    low_edges = u_regs.aresetn_low_edges;
    while (u_regs.aresetn_low_edges < low_edges + 2) step();
  endtask

  // MEMORY AND BUFFER
  task automatic poke_byte(longint address, logic [7:0] value);
    if (address >= 0 && address < 64'h100000) begin
      u_l2.memory[address >> 5][(address & 31) * 8 +: 8] = value;
      u_model.memory[address >> 5][(address & 31) * 8 +: 8] = value;
      u_model.memory_known[address >> 5][address & 31] = 1'b1;
    end
  endtask

  task automatic fill_memory_random();
    for (int i = 0; i < 32768; i++) begin
      logic [255:0] value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      u_l2.memory[i] = value;
      u_model.memory[i] = value;
      u_model.memory_known[i] = '1;
    end
  endtask

  // A header of 64 two-bit modes at A + 4096; mode 4 picks each block at random from 0 to 2.
  task automatic put_header(longint address, int mode);
    for (int k = 0; k < header_bytes; k++) begin
      logic [7:0] value;
      for (int j = 0; j < lanes; j++) value[2 * j +: 2] = 2'(mode > 2 ? $urandom % 3 : mode);
      poke_byte(address + 4096 + k, value);
    end
  endtask

  task automatic fill_buffer_random();
    u_blend.mode = u_blend.MODE_DIRECTED;
    for (int w = 0; w < 2048; w++) u_blend.push(0, 0, 1, w, {$urandom, $urandom, $urandom, $urandom});
    wait_until_blend_idle();
  endtask

  task automatic check_buffer();
    u_blend.mode = u_blend.MODE_DIRECTED;
    for (int w = 0; w < 2048; w++) if (u_model.buffer_known[w] != 0) u_blend.push(1, w, 0, 0, '0);
    wait_until_blend_idle();
  endtask

  task automatic check_memory();
    for (int i = 0; i < 32768; i++) begin
      for (int b = 0; b < beat_bytes; b++) begin
        if (u_model.memory_known[i][b] && u_l2.memory[i][8 * b +: 8] !== u_model.memory[i][8 * b +: 8]) begin
          fail($sformatf("memory byte %h is %h, expected %h", i * 32 + b, u_l2.memory[i][8 * b +: 8],
                         u_model.memory[i][8 * b +: 8]));
          return;
        end
      end
    end
  endtask

  // COMMANDS
  function automatic logic [127:0] command(bit op, int slot, int plane, int format, bit morton, bit compressed,
                                           longint address, int pitch, int tile, int idle = 0, int stream = 0);
    logic [127:0] word = '0;
    word[0] = op;
    word[1] = 1'(slot);
    word[3:2] = 2'(plane);
    word[5:4] = 2'(format);
    word[6] = morton;
    word[7] = compressed;
    word[47:8] = 40'(address);
    word[63:48] = 16'(pitch);
    word[79:64] = 16'(tile);
    word[95:80] = 16'(idle);
    word[127:120] = 8'(stream);
    return word;
  endfunction

  int next_tile = 16'h100;

  // A command in one of six 128 KB regions. Loads and stores meet in these
  // regions, so the ordering rules act. The top 64 KB of a region holds two
  // compressed tiles that no store overwrites.
  function automatic logic [127:0] random_command(int op, bit compressed_allowed, int error_percent, int idle_limit);
    int format = $urandom % 4;
    bit compressed = 0;
    bit morton = $urandom % 2;
    int bpp = u_model.pixel_bytes(format);
    int row = 32 * bpp;
    int plane = format == 3 ? $urandom % 3 : $urandom % 4;
    longint base = 64'h20000 * ($urandom % 6);
    longint address;
    int pitch = 0;
    if (op < 0) op = $urandom % 2;
    if (op == 0 && compressed_allowed && ($urandom % 3) == 0) begin
      compressed = 1;
      format = $urandom % 2;
      plane = $urandom % 4;
    end
    if (compressed) begin
      address = base + 64'h10000 + 64'h2000 * ($urandom % 2);
    end else if (morton) begin
      address = base + 16 * bpp * ($urandom % 16);
    end else begin
      pitch = row << ($urandom % 3);
      address = base + row * ($urandom % 8);
    end
    if (($urandom % 100) < error_percent) begin
      // A compressed tile that runs past the memory keeps its header above it, where the
      // model knows it, because an erroneous store may leave the memory below undefined.
      case ($urandom % 4)
        0: begin
          address = 64'hFC000 + row * ($urandom % 4);
          if (compressed) address = 64'hFF000;
        end
        1: address = address + 16;
        2: plane = 3;
        default: address = 64'h100000 + 64'h1000 * ($urandom % 4);
      endcase
    end
    next_tile++;
    return command(op, $urandom % 2, plane, format, morton, compressed, address, pitch, next_tile, $urandom % (idle_limit + 1));
  endfunction

  task automatic prepare_compressed_regions();
    for (int r = 0; r < 6; r++) begin
      put_header(64'h20000 * r + 64'h10000, 4);
      put_header(64'h20000 * r + 64'h12000, 4);
    end
  endtask

  task automatic random_commands(int count, bit compressed_allowed, int error_percent, int idle_limit);
    for (int i = 0; i < count; i++) u_command.push(random_command(-1, compressed_allowed, error_percent, idle_limit));
  endtask

  // CASE FILES
  logic [255:0] case_memory [0:32767];
  logic [127:0] case_low [0:2047];
  logic [127:0] case_high [0:2047];
  logic [127:0] case_commands [0:1023];
  int           cases_run = 0;

  function automatic bit exists(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0) return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  // Words that a buffer file lists: read it over two different fills and keep where they agree.
  task automatic read_buffer_file(string path);
    for (int w = 0; w < 2048; w++) begin
      case_low[w] = '0;
      case_high[w] = '1;
    end
    if (exists(path)) begin
      $readmemh(path, case_low);
      $readmemh(path, case_high);
    end
  endtask

  task automatic run_case(string name);
    string stem = {case_directory, "/", name};
    int count = 0;
    if (!exists({stem, ".cmd"})) begin
      fail($sformatf("case %s has no command file", name));
      return;
    end
    wait_until_copies_idle();
    wait_until_blend_idle();
    u_blend.mode = u_blend.MODE_DIRECTED;

    // memory before the case
    for (int i = 0; i < 32768; i++) u_l2.memory[i] = '0;
    if (exists({stem, ".mem"})) $readmemh({stem, ".mem"}, u_l2.memory);
    for (int i = 0; i < 32768; i++) begin
      u_model.memory[i] = u_l2.memory[i];
      u_model.memory_known[i] = '1;
      case_memory[i] = u_l2.memory[i];
    end

    // buffer before the case
    for (int w = 0; w < 2048; w++) u_model.buffer_known[w] = 4'h0;
    read_buffer_file({stem, ".init_buf"});
    for (int w = 0; w < 2048; w++) if (case_low[w] === case_high[w]) u_blend.push(0, 0, 1, w, case_low[w]);
    wait_until_blend_idle();

    // commands
    for (int i = 0; i < 1024; i++) case_commands[i] = {1'b1, 127'h0};
    $readmemh({stem, ".cmd"}, case_commands);
    case_mode = 1;
    for (int i = 0; i < 1024 && !case_commands[i][127]; i++) begin
      u_command.push(case_commands[i]);
      count++;
    end
    wait_until_copies_idle();
    case_mode = 0;

    // memory after the case: listed beats as the file says, the rest unchanged
    if (exists({stem, ".exp_mem"})) $readmemh({stem, ".exp_mem"}, case_memory);
    // Bytes that the model holds undefined (a store ending with status 2) are not judged.
    for (int i = 0; i < 32768; i++) begin
      logic [255:0] mask;
      for (int b = 0; b < beat_bytes; b++) mask[8 * b +: 8] = {8{u_model.memory_known[i][b]}};
      if (((u_l2.memory[i] ^ case_memory[i]) & mask) !== '0) begin
        fail($sformatf("case %s: memory beat %h is %h, expected %h", name, i * 32, u_l2.memory[i], case_memory[i]));
        return;
      end
      for (int b = 0; b < beat_bytes; b++) begin
        if (u_model.memory_known[i][b] && u_model.memory[i][8 * b +: 8] !== case_memory[i][8 * b +: 8]) begin
          fail($sformatf("case %s: bench model and case file disagree on memory byte %h", name, i * 32 + b));
          return;
        end
      end
    end

    // buffer after the case, read back through the blend port
    read_buffer_file({stem, ".exp_buf"});
    for (int w = 0; w < 2048; w++) begin
      if (case_low[w] === case_high[w]) begin
        for (int lane = 0; lane < lanes; lane++) begin
          if (u_model.buffer_known[w][lane] && u_model.buffer[w][32 * lane +: 32] !== case_low[w][32 * lane +: 32]) begin
            fail($sformatf("case %s: bench model and case file disagree on buffer word %h pixel %0d", name, w, lane));
            return;
          end
        end
        u_model.buffer[w] = case_low[w];
        u_model.buffer_known[w] = 4'hF;
        u_blend.push(1, w, 0, 0, '0);
      end
    end
    wait_until_blend_idle();
    cases_run++;
    $display("case %s: %0d commands", name, count);
  endtask

  // Runs every case of cases.txt whose name starts with one of the prefixes.
  task automatic run_cases(string prefixes [$], string skip = "", int share = 1, int part = 0);
    int index = 0;
    int descriptor = $fopen({case_directory, "/cases.txt"}, "r");
    string line;
    if (descriptor == 0) begin
      $display("no case list in %s", case_directory);
      return;
    end
    while ($fgets(line, descriptor)) begin
      string name = "";
      int count;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      void'($sscanf(line, "%s %d", name, count));
      index++;
      if (index % share != part) continue;
      foreach (prefixes[i]) begin
        if (name.len() >= prefixes[i].len() && name.substr(0, prefixes[i].len() - 1) == prefixes[i]
            && !(skip.len() > 0 && name.len() >= skip.len() && name.substr(0, skip.len() - 1) == skip)) begin
          run_case(name);
          break;
        end
      end
    end
    $fclose(descriptor);
  endtask

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LOAD_COUNT = 12'h00C;
  localparam logic [11:0] REG_STORE_COUNT = 12'h010;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h014;
  localparam logic [11:0] REG_LAST_ERROR = 12'h018;
  localparam logic [11:0] REG_CLEAR = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h544C_5301;

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strb = 4'hF,
                           logic [1:0] resp = 2'b00, int aw_delay = 0, int w_delay = 0);
    u_regs.push_write(address, data, strb, resp, aw_delay, w_delay);
    wait_until_regs_idle();
  endtask

  task automatic reg_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1, logic [1:0] resp = 2'b00);
    u_regs.push_read(address, expected, mask, resp);
    wait_until_regs_idle();
  endtask

  task automatic check_counters();
    step(8);
    reg_read(REG_LOAD_COUNT, u_command.okay_count[0]);
    reg_read(REG_STORE_COUNT, u_command.okay_count[1]);
    reg_read(REG_ERROR_COUNT, u_command.error_count);
    reg_read(REG_LAST_ERROR, {14'h0, u_command.last_error});
  endtask

  // RUN: FORMATS
  task automatic run_formats();
    string prefixes [$] = '{"load_", "store_", "linear_"};
    run_cases(prefixes, "load_compressed");
    u_l2.read_latency = 12;
    fill_memory_random();
    fill_buffer_random();
    for (int format = 0; format < 4; format++) begin
      for (int morton = 0; morton < 2; morton++) begin
        int bpp = u_model.pixel_bytes(format);
        longint source = 64'h10000 * (format * 2 + morton);
        longint target = 64'h80000 + 64'h10000 * (format * 2 + morton);
        int pitch = morton ? 0 : 32 * bpp * (1 + format % 2);
        int plane = format == 3 ? 1 + morton : format;
        u_command.push(command(0, morton, plane, format, morton, 0, source, pitch, 16'h10 + format * 2 + morton));
        u_command.push(command(1, 1 - morton, 3 - plane, format, morton, 0, target, pitch, 16'h20 + format * 2 + morton));
      end
    end
    wait_until_copies_idle();
    check_memory();
    check_buffer();
  endtask

  // RUN: COMPRESSED
  task automatic run_compressed();
    string prefixes [$] = '{"load_compressed"};
    run_cases(prefixes);
    u_l2.read_latency = 24;
    u_l2.interleave = 1;
    u_l2.r_stall = 10;
    fill_memory_random();
    fill_buffer_random();
    for (int mode = 0; mode < 5; mode++) begin
      if (mode == 3) continue;
      for (int format = 0; format < 2; format++) begin
        longint address = 64'h4000 * (mode * 2 + format);
        put_header(address, mode);
        u_command.push(command(0, format, mode % 4, format, 0, 1, address, 0, 16'h40 + mode * 2 + format));
      end
    end
    wait_until_copies_idle();
    check_buffer();
  endtask

  // FULL BLEND WRITE QUEUE
  // Reads of two words of one bank, alternating in every cycle, keep four
  // writes in its queue. Write k goes to the first word where pattern[k] is
  // one, else to the other, and every read is stated to return the youngest
  // write of its word from an earlier cycle.
  task automatic full_queue(int word, int other, logic [3:0] pattern);
    logic [127:0] current [0:1];
    current[0] = u_model.buffer[word];
    current[1] = u_model.buffer[other];
    for (int k = 0; k < 10; k++) begin
      int reader = k % 2;
      int read_word = reader ? other : word;
      if (k >= 2 && k < 6) begin
        int writer = pattern[k - 2] ? 0 : 1;
        logic [127:0] value = {$urandom, $urandom, $urandom, $urandom};
        u_blend.push_expect(read_word, 1, writer ? other : word, value, current[reader]);
        current[writer] = value;
      end else begin
        u_blend.push_expect(read_word, 0, 0, '0, current[reader]);
      end
    end
    wait_until_blend_idle();
    step(12);
  endtask

  // BANK COUNTEREXAMPLES
  // The directed cases of the Murphi bank model, each on a quiet bank so that
  // every request goes out in the cycle planned for it. The reads carry their
  // stated results, which are compared besides the model's.
  task automatic bank_counterexamples();
    longint stalls = u_blend.directed_stalls;
    longint stated = u_blend.stated_reads;
    longint stop;
    longint beats;
    // Every bank four times. Each round writes its bank 21 times, so the
    // queue's head meets each case at each of its four entries.
    for (int i = 0; i < 4 * banks; i++) begin
      int word = (($urandom % 128) << 4) | (i % banks);
      logic [127:0] data [0:3];
      data[0] = u_model.buffer[word];
      for (int d = 1; d < 4; d++) data[d] = {$urandom, $urandom, $urandom, $urandom};
      u_blend.push(0, 0, 1, word ^ 16'h010, {$urandom, $urandom, $urandom, $urandom});
      wait_until_blend_idle();
      step(12);

      // forwarding from the queue: a write in t, reads in t+1 to t+3
      u_blend.push(0, 0, 1, word, data[1]);
      for (int r = 0; r < 3; r++) u_blend.push_expect(word, 0, 0, '0, data[1]);
      wait_until_blend_idle();
      step(12);

      // youngest match: writes in t and t+1, reads in t+1 and t+2
      u_blend.push(0, 0, 1, word, data[2]);
      u_blend.push_expect(word, 1, word, data[3], data[2]);
      u_blend.push_expect(word, 0, 0, '0, data[3]);
      wait_until_blend_idle();
      step(12);

      // no match with the input register: a read and a write in t, a read in t+1
      u_blend.push_expect(word, 1, word, data[1], data[3]);
      u_blend.push_expect(word, 0, 0, '0, data[1]);
      wait_until_blend_idle();
      step(12);

      // full queues, with the matching entries next to each other and apart
      full_queue(word, word ^ 16'h010, 4'b1111);
      full_queue(word, word ^ 16'h010, 4'b0101);
      full_queue(word, word ^ 16'h010, 4'b1010);
      full_queue(word, word ^ 16'h010, 4'b1001);
    end
    if (u_blend.directed_stalls != stalls) fail("blend_wr_ready held back a write of the bank cases");
    if (u_blend.stated_reads != stated + 47 * 4 * banks) fail("not every read of the bank cases returned");

    // copy bound: a load waits behind blend reads on one of its banks, and goes on once they stop
    fill_memory_random();
    u_blend.mode = u_blend.MODE_RANDOM;
    u_blend.focus = 5;
    u_blend.read_planes = 8'hF0;
    u_blend.write_planes = 8'hF0;
    u_blend.read_percent = 100;
    u_blend.write_percent = 100;
    step(20);
    beats = u_l2.read_beats;
    u_command.push(command(0, 0, 0, 0, 0, 0, 64'h6000, 128, 16'h1B0));
    step(400);
    if (u_command.in_flight(0) != 1) fail("a load completed while blend reads held one of its banks in every cycle");
    u_blend.read_percent = 0;
    u_blend.write_percent = 0;
    while (blend_rd_valid || blend_wr_valid) step();
    stop = cycle;
    beats = 128 - (u_l2.read_beats - beats);
    wait_until_copies_idle(1000);
    $display("bank cases: load completed %0d cycles after the last blend request, with %0d beats left then", cycle - stop,
             beats);
    // One beat a cycle, plus the L2 latency and a margin for the pipeline and the queue drain.
    if (cycle - stop > beats + u_l2.read_latency + 40) begin
      fail("a load waiting behind blend reads was slow to go on after they stopped");
    end
    u_blend.focus = -1;
    u_blend.read_planes = 8'hFF;
    u_blend.write_planes = 8'hFF;
    u_blend.mode = u_blend.MODE_DIRECTED;
  endtask

  // COPY ARBITRATION
  // A load and a store share every bank of the slices while blend reads take
  // one bank in three cycles of four. That bank grants a waiting load write
  // and a waiting store read in turn, so neither copy may fall far behind the
  // other before the first of them completes.
  task automatic copy_alternation();
    fill_memory_random();
    u_blend.mode = u_blend.MODE_RANDOM;
    u_blend.read_planes = 8'hC0;
    u_blend.write_percent = 0;
    for (int bank = 0; bank < banks; bank++) begin
      longint reads = u_l2.read_beats;
      longint writes = u_l2.write_beats;
      int behind;
      int sent = u_command.sent;
      u_blend.focus = bank;
      u_blend.read_percent = 75;
      step(20);
      u_command.push(command(0, 0, 0, 0, 0, 0, 64'h10000, 128, 16'h1C0 + bank));
      u_command.push(command(1, 0, 1, 0, 0, 0, 64'h40000, 128, 16'h1E0 + bank));
      while (u_command.sent < sent + 2 || u_command.in_flight(0) + u_command.in_flight(1) == 2) step();
      behind = u_l2.read_beats - reads < u_l2.write_beats - writes ? u_l2.read_beats - reads : u_l2.write_beats - writes;
      $display("copy alternation on bank %0d: %0d read and %0d write beats when the first copy completed", bank,
               u_l2.read_beats - reads, u_l2.write_beats - writes);
      // Taken in turn, the two copies stay within a quarter of a tile of each other.
      if (behind < 96) fail($sformatf("one copy fell behind the other on bank %0d, which blend reads held", bank));
      u_blend.read_percent = 0;
      wait_until_copies_idle();
    end
    u_blend.focus = -1;
    u_blend.read_planes = 8'hFF;
    u_blend.mode = u_blend.MODE_DIRECTED;
  endtask

  // RUN: BLEND
  task automatic run_blend();
    u_blend.mode = u_blend.MODE_DIRECTED;
    fill_buffer_random();
    bank_counterexamples();
    copy_alternation();
    // forwarding: a read with the write in one cycle, another in the next cycle
    for (int i = 0; i < 300; i++) begin
      int word = $urandom % 2048;
      u_blend.push(1, word, 1, word, {$urandom, $urandom, $urandom, $urandom});
      u_blend.push(1, word, ($urandom % 2), word, {$urandom, $urandom, $urandom, $urandom});
      u_blend.push(($urandom % 2), word, 0, 0, '0);
    end
    wait_until_blend_idle();
    // back-pressure: reads and writes on one bank every cycle
    for (int bank = 0; bank < banks; bank++) begin
      for (int i = 0; i < 24; i++) begin
        int word = ((($urandom % 8) << 8) | (($urandom % 16) << 4) | bank);
        u_blend.push(1, word ^ 16'h010, 1, word, {$urandom, $urandom, $urandom, $urandom});
      end
    end
    wait_until_blend_idle();
    u_blend.mode = u_blend.MODE_RANDOM;
    u_blend.read_percent = 100;
    u_blend.write_percent = 100;
    for (int bank = 0; bank < banks; bank++) begin
      u_blend.focus = bank;
      step(60);
    end
    u_blend.focus = -1;
    u_blend.read_percent = 0;
    u_blend.write_percent = 0;
    step(20);
    if (u_blend.write_stall_cycles == 0) fail("blend_wr_ready never fell under reads on every cycle");
    if (u_blend.same_cycle_pairs == 0 || u_blend.next_cycle_pairs == 0) fail("no read met a write of its word");
    // blend traffic while copies run on some of the planes
    fill_memory_random();
    prepare_compressed_regions();
    u_blend.read_percent = 60;
    u_blend.write_percent = 40;
    random_commands(16, 1, 0, 20);
    wait_until_copies_idle();
    u_blend.mode = u_blend.MODE_DIRECTED;
    check_buffer();
    check_memory();
    $display("blend: %0d reads (%0d judged), %0d writes, %0d cycles of write back-pressure, %0d same-cycle and %0d next-cycle pairs",
             u_blend.reads, u_blend.checked_reads, u_blend.writes, u_blend.write_stall_cycles, u_blend.same_cycle_pairs,
             u_blend.next_cycle_pairs);
  endtask

  // ORDERING COUNTEREXAMPLES
  // The four directed pairs of the Murphi ordering model. Each runs alone, with
  // L2 timing under which the second command would overtake the first if its
  // rule were missing, and the memory and buffer are compared right after.
  task automatic ordering_counterexamples();
    longint a = 64'h0A000;
    longint b = 64'h0C000;
    longint beats;
    u_l2.read_latency = 8;
    u_l2.b_delay = 0;
    fill_memory_random();
    fill_buffer_random();

    // rule 1: W held, so the store cannot read its last word and the load must not read memory
    for (int wide = 0; wide < 2; wide++) begin
      u_l2.aw_stall = 100;
      u_l2.w_stall = 100;
      u_command.push(command(1, 0, 0, wide ? 3 : 0, 0, 0, a, wide ? 256 : 128, 16'h1A0 + wide));
      u_command.push(command(0, 0, wide, 0, 0, 0, b, 128, 16'h1A2 + wide));
      for (int i = 0; i < 300; i++) begin
        step();
        if (m_axi_arvalid) begin
          fail("rule 1: a load read its tile while the earlier store of its slot plane was held on the W channel");
          break;
        end
      end
      u_l2.aw_stall = 0;
      u_l2.w_stall = 0;
      wait_until_copies_idle();
    end

    // rule 2: a store behind a slow load of its slot plane
    u_l2.read_latency = 64;
    beats = u_l2.read_beats;
    u_command.push(command(0, 0, 0, 0, 0, 0, a, 128, 16'h1A4));
    u_command.push(command(1, 0, 0, 0, 0, 0, b, 128, 16'h1A5));
    while (u_l2.read_beats < beats + 128) begin
      step();
      if (m_axi_awvalid) begin
        fail("rule 2: a store sent its address before the earlier load of its slot plane had its last read beat");
        break;
      end
    end
    wait_until_copies_idle();

    // rule 3: a load of the tile that a store with slow write responses has just written
    u_l2.read_latency = 1;
    u_l2.b_fixed = 100;
    u_command.push(command(1, 0, 0, 0, 0, 0, a, 128, 16'h1A6));
    u_command.push(command(0, 0, 1, 0, 0, 0, a, 128, 16'h1A7));
    wait_until_copies_idle();
    u_l2.b_fixed = 0;

    // rule 4: a store to the tile that a slow load is still reading
    u_l2.read_latency = 200;
    u_command.push(command(0, 0, 0, 0, 0, 0, a, 128, 16'h1A8));
    u_command.push(command(1, 0, 1, 0, 0, 0, a, 128, 16'h1A9));
    wait_until_copies_idle();
    check_memory();
    check_buffer();
  endtask

  // RUN: ORDERING
  task automatic run_ordering();
    string prefixes [$] = '{"order_", "mixed_"};
    ordering_counterexamples();
    run_cases(prefixes);
    u_l2.read_latency = 40;
    u_l2.b_delay = 30;
    fill_memory_random();
    fill_buffer_random();
    prepare_compressed_regions();
    // rule 1 and rule 2 on one slot plane, rule 3 and rule 4 on one memory tile
    u_command.push(command(1, 0, 0, 0, 0, 0, 64'h00000, 128, 16'h201));
    u_command.push(command(0, 0, 0, 0, 1, 0, 64'h08000, 0, 16'h202));
    u_command.push(command(0, 0, 1, 0, 0, 0, 64'h10000, 128, 16'h203));
    u_command.push(command(1, 0, 1, 0, 1, 0, 64'h18000, 0, 16'h204));
    u_command.push(command(1, 1, 0, 0, 0, 0, 64'h20000, 128, 16'h205));
    u_command.push(command(0, 1, 1, 0, 0, 0, 64'h20000, 128, 16'h206));
    u_command.push(command(0, 1, 2, 2, 1, 0, 64'h28000, 0, 16'h207));
    u_command.push(command(1, 1, 3, 2, 0, 0, 64'h28000, 64, 16'h208));
    // two planes of RGBA16F against one plane of RGBA8
    u_command.push(command(1, 0, 2, 3, 0, 0, 64'h30000, 256, 16'h209));
    u_command.push(command(0, 0, 3, 0, 0, 0, 64'h38000, 128, 16'h20A));
    // a compressed header that a store writes just before
    u_command.push(command(1, 1, 0, 0, 0, 0, 64'h31000, 128, 16'h20B));
    u_command.push(command(0, 1, 2, 0, 0, 1, 64'h30000, 0, 16'h20C));
    wait_until_copies_idle();
    // pairs that the rules leave alone: two stores of one slot plane, two loads of one memory tile
    u_command.push(command(1, 0, 1, 0, 0, 0, 64'h40000, 128, 16'h211));
    u_command.push(command(1, 0, 1, 0, 0, 0, 64'h48000, 128, 16'h212));
    u_command.push(command(0, 1, 0, 0, 0, 0, 64'h50000, 128, 16'h213));
    u_command.push(command(0, 1, 1, 0, 1, 0, 64'h50000, 0, 16'h214));
    wait_until_copies_idle();
    u_command.push(command(1, 0, 2, 0, 1, 0, 64'h58000, 0, 16'h215));
    u_command.push(command(1, 0, 2, 0, 1, 0, 64'h60000, 0, 16'h216));
    wait_until_copies_idle();
    random_commands(24, 1, 0, 4);
    wait_until_copies_idle();
    check_memory();
    check_buffer();
  endtask

  // RUN: ERRORS
  task automatic run_errors();
    string prefixes [$] = '{"illegal_", "bus_error_", "load_compressed_reserved"};
    u_command.clear_counts();
    reg_write(REG_CLEAR, 32'h1);
    run_cases(prefixes);
    check_counters();
    u_l2.read_latency = 16;
    fill_memory_random();
    fill_buffer_random();
    prepare_compressed_regions();
    // each kind of illegal command among legal ones
    u_command.push(command(0, 0, 0, 0, 0, 0, 64'h1000, 128, 16'h301));
    u_command.push(command(1, 0, 1, 0, 0, 1, 64'h40000, 0, 16'h302));
    u_command.push(command(0, 0, 1, 2, 0, 1, 64'h50000, 0, 16'h303));
    u_command.push(command(0, 0, 1, 3, 0, 1, 64'h50000, 0, 16'h304));
    u_command.push(command(0, 1, 3, 3, 0, 0, 64'h40000, 256, 16'h305));
    u_command.push(command(1, 1, 3, 3, 1, 0, 64'h40000, 0, 16'h306));
    u_command.push(command(0, 1, 0, 0, 0, 0, 64'h40040, 128, 16'h307));
    u_command.push(command(0, 1, 0, 0, 0, 0, 64'h40000, 192, 16'h308));
    u_command.push(command(1, 1, 0, 2, 0, 0, 64'h40000, 96, 16'h309));
    u_command.push(command(0, 1, 0, 3, 1, 0, 64'h40040, 0, 16'h30A));
    u_command.push(command(0, 1, 0, 0, 0, 1, 64'h50020, 0, 16'h30B));
    u_command.push(command(1, 0, 2, 0, 0, 0, 64'h60000, 128, 16'h30C));
    // reserved block mode
    put_header(64'h70000, 0);
    poke_byte(64'h70000 + 4096 + 9, 8'h30);
    u_command.push(command(0, 0, 3, 0, 0, 1, 64'h70000, 0, 16'h30D));
    // bus errors: whole tiles and a tile that runs past the memory
    u_command.push(command(0, 1, 2, 0, 1, 0, 64'h180000, 0, 16'h30E));
    u_command.push(command(1, 1, 2, 0, 0, 0, 64'h200000, 128, 16'h30F));
    u_command.push(command(0, 0, 2, 0, 0, 0, 64'hFF000, 128, 16'h310));
    u_command.push(command(1, 1, 1, 0, 0, 0, 64'hFF800, 128, 16'h311));
    u_command.push(command(0, 1, 3, 0, 0, 1, 64'hFF000, 0, 16'h312));
    u_command.push(command(0, 0, 1, 0, 0, 0, 64'h2000, 128, 16'h313));
    wait_until_copies_idle();
    // slave errors on some bursts of a load, a store and a compressed load
    u_l2.slave_error_low = 64'hA0000;
    u_l2.slave_error_high = 64'hA01FF;
    put_header(64'hA0000 - 64'h1000, 2);
    u_command.push(command(0, 1, 0, 0, 0, 0, 64'h9F000, 256, 16'h320));
    u_command.push(command(1, 0, 1, 1, 1, 0, 64'hA0100, 0, 16'h321));
    u_command.push(command(0, 0, 2, 0, 0, 1, 64'hA0000 - 64'h1000, 0, 16'h322));
    u_command.push(command(0, 1, 1, 2, 1, 0, 64'hB0000, 0, 16'h323));
    wait_until_copies_idle();
    u_l2.slave_error_low = 1;
    u_l2.slave_error_high = 0;
    check_memory();
    check_buffer();
    check_counters();
  endtask

  // RUN: STALLS
  task automatic run_stalls();
    string prefixes [$] = '{""};
    u_l2.read_latency = 1 + $urandom % 30;
    u_l2.ar_stall = 30;
    u_l2.r_stall = 30;
    u_l2.aw_stall = 30;
    u_l2.w_stall = 30;
    u_l2.b_stall = 30;
    u_l2.b_delay = 20;
    u_l2.interleave = 1;
    u_command.cpl_stall = 40;
    u_regs.ready_stall = 30;
    if ($test$plusargs("no_cases")) prefixes = '{"none"};
    void'($value$plusargs("ar_stall=%d", u_l2.ar_stall));
    void'($value$plusargs("r_stall=%d", u_l2.r_stall));
    void'($value$plusargs("aw_stall=%d", u_l2.aw_stall));
    void'($value$plusargs("w_stall=%d", u_l2.w_stall));
    void'($value$plusargs("b_stall=%d", u_l2.b_stall));
    void'($value$plusargs("cpl_stall=%d", u_command.cpl_stall));
    run_cases(prefixes, "", 4, seed % 4);
    fill_memory_random();
    fill_buffer_random();
    prepare_compressed_regions();
    u_blend.mode = u_blend.MODE_RANDOM;
    u_blend.read_percent = 40;
    u_blend.write_percent = 30;
    void'($value$plusargs("blend_read=%d", u_blend.read_percent));
    void'($value$plusargs("blend_write=%d", u_blend.write_percent));
    random_commands(40, 1, 5, 12);
    for (int i = 0; i < lanes; i++) u_regs.push_read(REG_ID, ID_VALUE, '1, 2'b00);
    wait_until_copies_idle();
    u_blend.mode = u_blend.MODE_DIRECTED;
    check_memory();
    check_buffer();
  endtask

  // REGISTER EDGE IN THE FIRST CYCLE OF A CORE RESET
  // rst_n falls in the cycle that announces the edge at which a transfer is
  // offered on one AXI4-Lite channel (0 AW, 1 W, 2 B, 3 AR, 4 R). The bench
  // counts the transfer at that edge, so the edge must occur: the write takes
  // effect with one B after the reset, and the read returns once.
  task automatic reset_on_register_edge(int channel);
    logic [31:0] value = 32'h0041_2302 + 32'h0001_0010 * channel;
    int writes = u_regs.writes_done;
    int reads = u_regs.reads_done;
    int waited = 0;
    longint edge_number;
    longint taken;
    case (channel)
      0: u_regs.push_write(REG_CONFIG, value, 4'hF, 2'b00, 0, 4);
      1: u_regs.push_write(REG_CONFIG, value, 4'hF, 2'b00, 4, 0);
      2: u_regs.push_write(REG_CONFIG, value, 4'hF, 2'b00, 0, 0);
      default: u_regs.push_read(REG_ID, ID_VALUE, '1, 2'b00);
    endcase
    while (!(reset_high_cycles >= 4 && clk_reg_phase === 1'b0 && u_regs.offered(channel))) begin
      step();
      waited++;
      if (waited > 200) begin
        fail($sformatf("bench: AXI4-Lite channel %0d was never offered", channel));
        return;
      end
    end
    rst_n_plan = 0;
    step();
    if (!(rst_n === 1'b0 && clk_reg_phase === 1'b1 && u_regs.on_pins(channel))) begin
      fail($sformatf("bench: channel %0d handshake and announced edge not in the first cycle of rst_n low", channel));
    end
    edge_number = u_regs.announced_edges + 1;
    core_reset_rest(8);
    wait_until_regs_idle();
    case (channel)
      0: taken = u_regs.aw_edge;
      1: taken = u_regs.w_edge;
      2: taken = u_regs.b_edge;
      3: taken = u_regs.ar_edge;
      default: taken = u_regs.r_edge;
    endcase
    if (taken != edge_number) fail($sformatf("bench: channel %0d transfer not counted at the announced edge", channel));
    if (channel < 3) begin
      if (u_regs.writes_done != writes + 1) begin
        fail($sformatf("%0d register writes done, expected 1", u_regs.writes_done - writes));
      end
      reg_read(REG_CONFIG, value & 32'h00FF_77FF);
    end else if (u_regs.reads_done != reads + 1) begin
      fail($sformatf("%0d register reads done, expected 1", u_regs.reads_done - reads));
    end
    // a repeated B or R would show at one of these edges
    reg_read(REG_ID, ID_VALUE);
  endtask

  // RESETS AT THEIR MINIMUM LENGTHS, WITH FIRST ACCESSES
  // kind 0 rst_n alone, 1 s_axil_aresetn alone, 2 both, from a random point of
  // traffic. Every port is offered an access in the first cycle after each
  // reset: the core ports in cycle r, and a register write and read either
  // offered across the core reset (the register domain goes on where it
  // paused) or presented with the release of s_axil_aresetn (taken at the edge
  // after the first one that samples it high).
  task automatic resets_with_first_access(int kind);
    logic [31:0] value = 32'h0000_3000 + 32'h0001_0101 * ($urandom % 16);
    u_blend.mode = u_blend.MODE_RANDOM;
    u_blend.read_percent = 50;
    u_blend.write_percent = 50;
    random_commands(6, 1, 0, 4);
    step(50 + $urandom % 300);
    wait_until_regs_idle();
    u_blend.read_percent = 100;
    u_blend.write_percent = 100;
    case (kind)
      0: begin
        // The edge at the end of this cycle presents them, and the reset holds back the next.
        while (!(rst_n && clk_reg_phase === 1'b1)) step();
        u_regs.push_write(REG_CONFIG, value, 4'hF, 2'b00, 0, 0);
        u_regs.push_read(REG_ID, ID_VALUE, '1, 2'b00);
        first_access = 1;
        core_reset(8);
        step();
        if (!(s_axil_awvalid && s_axil_wvalid && s_axil_arvalid)) begin
          fail("bench: the register write and read were not offered in the first cycle after rst_n rose");
        end
        wait_until_regs_idle();
      end
      1: begin
        register_reset_hold(3);
        u_regs.push_write(REG_CONFIG, value, 4'hF, 2'b00, 0, 0);
        u_regs.push_read(REG_ID, ID_VALUE, '1, 2'b00);
        register_release();
        wait_until_regs_idle();
      end
      default: begin
        first_access = 1;
        both_resets_hold();
        u_regs.push_write(REG_CONFIG, value, 4'hF, 2'b00, 0, 0);
        u_regs.push_read(REG_ID, ID_VALUE, '1, 2'b00);
        register_release();
        wait_until_regs_idle();
      end
    endcase
    if (kind > 0 && (u_regs.aw_edge != u_regs.release_edge + 1 || u_regs.w_edge != u_regs.release_edge + 1
                     || u_regs.ar_edge != u_regs.release_edge + 1)) begin
      fail("a register transfer presented with the release of s_axil_aresetn was not taken at the next edge");
    end
    if (first_access) fail("bench: the first-access check did not run");
    u_blend.read_percent = 50;
    u_blend.write_percent = 50;
    reg_read(REG_CONFIG, value & 32'h00FF_77FF);
    if (kind != 1) begin
      reg_read(REG_LOAD_COUNT, 0);
      reg_read(REG_STORE_COUNT, 0);
      reg_read(REG_LAST_ERROR, 0);
    end
    wait_until_copies_idle();
    check_counters();
  endtask

  // RUN: RESETS
  task automatic run_resets();
    logic [31:0] value;
    u_l2.read_latency = 20;
    fill_memory_random();
    fill_buffer_random();
    prepare_compressed_regions();
    reg_write(REG_CONFIG, 32'h0012_3456);

    // rst_n alone in mid-traffic, then a command, a blend read and a blend write in its first cycle
    u_blend.mode = u_blend.MODE_RANDOM;
    u_blend.read_percent = 50;
    u_blend.write_percent = 50;
    random_commands(12, 1, 0, 4);
    step(400);
    u_blend.read_percent = 100;
    u_blend.write_percent = 100;
    core_reset(8);
    u_command.push(command(0, 0, 0, 0, 0, 0, 64'h1000, 128, 16'h401));
    u_command.push(command(1, 1, 0, 0, 1, 0, 64'h90000, 0, 16'h402));
    step(4);
    u_blend.read_percent = 50;
    u_blend.write_percent = 50;
    step(26);
    reg_read(REG_LOAD_COUNT, 0);
    reg_read(REG_STORE_COUNT, 0);
    reg_read(REG_LAST_ERROR, 0);
    reg_read(REG_CONFIG, 32'h0012_3456);
    wait_until_copies_idle();
    check_counters();

    // s_axil_aresetn alone in mid-traffic, with a write held in the interface
    random_commands(8, 1, 0, 4);
    step(200);
    u_regs.push_write(REG_CONFIG, 32'h0055_0000, 4'hF, 2'b00, 0, 6);
    step(3);
    register_reset(3);
    reg_read(REG_CONFIG, 32'h0000_0033);
    wait_until_copies_idle();
    check_counters();
    if (u_regs.dropped != 1) fail($sformatf("%0d register transfers dropped, expected 1", u_regs.dropped));

    // both resets at their minimum lengths in mid-traffic
    random_commands(8, 1, 0, 4);
    step(300);
    both_resets();
    reg_read(REG_CONFIG, 32'h0000_0033);
    reg_read(REG_STATUS, 0);
    check_counters();

    // each reset alone and both together, three times each, with an access on every port right after
    for (int round = 0; round < 9; round++) resets_with_first_access(round % 3);
    u_blend.mode = u_blend.MODE_DIRECTED;
    wait_until_blend_idle();

    // rst_n falling in the cycle that announces the edge of a transfer on each AXI4-Lite channel
    for (int channel = 0; channel < 5; channel++) reset_on_register_edge(channel);

    // each reset in each cycle of a register write and read
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < reset_offsets; offset++) begin
        value = 32'h0000_0100 * offset + 32'h0011_0005 + 32'h0010_0000 * kind;
        u_regs.push_write(REG_CONFIG, value, 4'hF, 2'b00, offset % 3, (offset + 1) % 3);
        u_regs.push_read(REG_ID, ID_VALUE, '1, 2'b00);
        while (!u_regs.write_open) step();
        step(offset);
        case (kind)
          0: core_reset(8);
          1: register_reset(3);
          default: both_resets();
        endcase
        wait_until_regs_idle();
        reg_read(REG_CONFIG, kind == 0 ? value & 32'h00FF_77FF : 32'h0000_0033);
      end
    end

    // the state after all of it
    u_blend.mode = u_blend.MODE_RANDOM;
    random_commands(6, 1, 0, 4);
    wait_until_copies_idle();
    u_blend.mode = u_blend.MODE_DIRECTED;
    check_memory();
    check_buffer();
  endtask

  // RUN: REGISTERS
  task automatic run_regs();
    reg_read(REG_ID, ID_VALUE);
    reg_read(REG_ID | 12'h003, ID_VALUE);
    reg_read(REG_CONFIG, 32'h0000_0033);
    reg_read(REG_STATUS, 0);
    reg_read(REG_CLEAR, 0);
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    reg_read(REG_CONFIG, 32'h00FF_77FF);
    reg_write(REG_CONFIG, 32'h0000_0000, 4'b0101, 2'b00, 2, 0);
    reg_read(REG_CONFIG, 32'h0000_7700);
    reg_write(REG_CONFIG, 32'h1234_5678, 4'b1010, 2'b00, 0, 3);
    reg_read(REG_CONFIG, 32'h0000_5600);
    reg_write(REG_ID, 32'h0);
    reg_read(REG_ID, ID_VALUE);
    reg_write(12'h020, 32'h1, 4'hF, 2'b10);
    reg_write(12'hFFC, 32'h1, 4'hF, 2'b10);
    reg_read(12'h020, 32'h0, '1, 2'b10);
    reg_read(12'h800, 32'h0, '1, 2'b10);

    // CONFIG on the bursts, with registers read while tiles run
    u_l2.read_latency = 300;
    fill_memory_random();
    fill_buffer_random();
    reg_write(REG_CONFIG, 32'h00A5_3C96);
    for (int i = 0; i < 7; i++) u_command.push(command(i == 6, 0, i % 4, 0, i % 2, 0, 64'h10000 * i, 128, 16'h500 + i));
    step(200);
    reg_read(REG_STATUS, 32'h5);
    reg_write(REG_CONFIG, 32'h005A_C369);
    wait_until_copies_idle();
    u_l2.read_latency = 8;
    u_command.push(command(0, 1, 0, 0, 0, 0, 64'h80000, 128, 16'h510));
    u_command.push(command(1, 1, 1, 0, 0, 0, 64'h90000, 128, 16'h511));
    u_command.push(command(0, 1, 2, 0, 0, 0, 64'h80010, 128, 16'h512));
    u_command.push(command(1, 1, 3, 3, 0, 0, 64'h90000, 256, 16'h513));
    u_command.push(command(0, 1, 2, 0, 0, 0, 64'h180000, 128, 16'h514));
    wait_until_copies_idle();
    reg_read(REG_STATUS, 0);
    check_counters();
    reg_write(REG_CLEAR, 32'h0);
    check_counters();
    reg_write(REG_CLEAR, 32'h1);
    u_command.clear_counts();
    check_counters();
    check_memory();
  endtask

  // RUN: WORKLOAD
  // Loads fill slot 0 planes 0 to 2 and stores empty slot 1 planes 0 to 2,
  // while the blend agent works on plane 3 of both slots in the banks that
  // the copies use, so every blend read is judged.
  task automatic run_workload();
    int tiles = 10;
    real worst = 0.0;
    string names [0:6] = '{"", "load linear", "store linear", "load Morton", "store Morton", "load compressed", "store linear"};
    u_l2.read_latency = 64;
    fill_memory_random();
    fill_buffer_random();
    for (int i = 0; i < tiles; i++) put_header(64'h40000 + 64'h2000 * i, 2);
    u_blend.mode = u_blend.MODE_AIMED;
    for (int phase = 0; phase < 3; phase++) begin
      for (int i = 0; i < tiles; i++) begin
        longint source = 64'h2000 * i;
        longint target = 64'h80000 + 64'h10000 * phase + 64'h1000 * i;
        case (phase)
          0: u_command.push(command(0, 0, i % 3, 0, 0, 0, source, 128, 16'h600 + i, 0, 1));
          1: u_command.push(command(0, 0, i % 3, 0, 1, 0, source + 64'h20000, 0, 16'h610 + i, 0, 3));
          default: u_command.push(command(0, 0, i % 3, 0, 0, 1, source + 64'h40000, 0, 16'h620 + i, 0, 5));
        endcase
        u_command.push(command(1, 1, i % 3, 0, phase == 1, 0, target, phase == 1 ? 0 : 128, 16'h680 + 16 * phase + i, 0,
                               2 * phase + 2));
      end
      wait_until_copies_idle();
    end
    u_blend.mode = u_blend.MODE_DIRECTED;
    check_buffer();
    check_memory();
    for (int s = 1; s <= 6; s++) begin
      real interval = u_command.stream_interval(s);
      $display("stream %s: %0d tiles, %0.1f cycles a tile", names[s], u_command.stream_count[s], interval);
      if (u_command.stream_count[s] != tiles) fail($sformatf("stream %s completed %0d tiles", names[s], u_command.stream_count[s]));
      if (interval > worst) worst = interval;
    end
    $display("blend: %0d reads, %0d writes, %0d cycles of write back-pressure", u_blend.reads, u_blend.writes,
             u_blend.write_stall_cycles);
    $display("FIGURE tile_cycles %0d", int'(worst + 0.5));
    $display("FIGURE blend_read_cycles %0d", u_blend.max_latency);
  endtask

  // MAIN
  initial begin
    for (int i = 0; i < 4096; i++) case_status_valid[i] = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    both_resets();
    case (test)
      "formats": run_formats();
      "compressed": run_compressed();
      "blend": run_blend();
      "ordering": run_ordering();
      "errors": run_errors();
      "stalls": run_stalls();
      "resets": run_resets();
      "regs": run_regs();
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_until_copies_idle();
    wait_until_blend_idle();
    wait_until_regs_idle();
    step(20);
    $display("run %s: %0d cases, %0d commands, %0d cycles", test, cases_run, u_command.sent, cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
