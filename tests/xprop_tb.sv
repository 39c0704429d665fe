// Four-state check that no control output of the top is unknown after each reset.
module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS     = 0.943;
  localparam int  RESET_CYCLES  = 8;     // shortest core reset
  localparam int  REG_EDGES     = 3;     // shortest register reset, in clk_reg rising edges
  localparam int  TRAFFIC       = 400;   // cycles of random traffic before a reset
  localparam int  IDLE          = 300;   // cycles checked with idle inputs after a reset
  localparam int  REPORTED      = 20;    // unknown outputs printed at most

  // PORTS
  logic         m_axi_awvalid;
  logic         m_axi_awready = '1;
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
  logic         m_axi_wready = '1;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = '0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = '1;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_rvalid = '0;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = '0;
  logic         clk = 1'b0;
  logic         rst_n;
  logic         blend_wr_valid = '0;
  logic         blend_wr_ready;
  logic         blend_wr_slot = '0;
  logic [1:0]   blend_wr_plane = '0;
  logic [7:0]   blend_wr_quad = '0;
  logic [127:0] blend_wr_data = '0;
  logic         blend_rd_valid = '0;
  logic         blend_rd_slot = '0;
  logic [1:0]   blend_rd_plane = '0;
  logic [7:0]   blend_rd_quad = '0;
  logic         blend_rd_rvalid;
  logic [127:0] blend_rd_rdata;
  logic         cmd_valid = '0;
  logic         cmd_ready;
  logic         cmd_op = '0;
  logic         cmd_slot = '0;
  logic [1:0]   cmd_plane = '0;
  logic [1:0]   cmd_format = '0;
  logic         cmd_morton = '0;
  logic         cmd_compressed = '0;
  logic [39:0]  cmd_addr = '0;
  logic [15:0]  cmd_pitch = '0;
  logic [15:0]  cmd_tile_id = '0;
  logic         cpl_valid;
  logic         cpl_ready = '1;
  logic [15:0]  cpl_tile_id;
  logic [1:0]   cpl_status;
  logic         s_axil_awvalid = '0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_wvalid = '0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = '1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = '0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = '1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_aresetn;
  logic         clk_reg_phase;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;

  tlsu_top dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // CONTROL OUTPUTS
  // Core outputs are judged from the first cycle after the first core reset.
  // The AXI4-Lite outputs and the AXI4 cache, protection and QoS fields come
  // from register-domain state, which only the register reset clears, so they
  // are judged from the first cycle after the first register reset.
  // blend_rd_rdata is specified as zero while blend_rd_rvalid is low, so it is
  // judged then too.
  string phase = "start";
  bit    check_core = 0;
  bit    check_regs = 0;
  int    cycle = 0;
  string cycle_unknown;
  int    unknown_cycles = 0;
  int    reported = 0;
  int    unknown_counts [string];
  int    unknown_first [string];
  string unknown_phase [string];

  function automatic void judge(string name, bit unknown);
    if (unknown) begin
      if (!unknown_counts.exists(name)) begin
        unknown_counts[name] = 0;
        unknown_first[name] = cycle;
        unknown_phase[name] = phase;
      end
      unknown_counts[name]++;
      cycle_unknown = {cycle_unknown, " ", name};
    end
  endfunction

  // Outputs are read just before each rising edge, as the neighbors take them.
  always @(posedge clk) begin
    cycle_unknown = "";
    if (check_core) begin
      judge("m_axi_awvalid", $isunknown(m_axi_awvalid));
      judge("m_axi_awid", $isunknown(m_axi_awid));
      judge("m_axi_awlen", $isunknown(m_axi_awlen));
      judge("m_axi_awsize", $isunknown(m_axi_awsize));
      judge("m_axi_awburst", $isunknown(m_axi_awburst));
      judge("m_axi_awlock", $isunknown(m_axi_awlock));
      judge("m_axi_wvalid", $isunknown(m_axi_wvalid));
      judge("m_axi_wstrb", $isunknown(m_axi_wstrb));
      judge("m_axi_wlast", $isunknown(m_axi_wlast));
      judge("m_axi_bready", $isunknown(m_axi_bready));
      judge("m_axi_arvalid", $isunknown(m_axi_arvalid));
      judge("m_axi_arid", $isunknown(m_axi_arid));
      judge("m_axi_arlen", $isunknown(m_axi_arlen));
      judge("m_axi_arsize", $isunknown(m_axi_arsize));
      judge("m_axi_arburst", $isunknown(m_axi_arburst));
      judge("m_axi_arlock", $isunknown(m_axi_arlock));
      judge("m_axi_rready", $isunknown(m_axi_rready));
      judge("blend_wr_ready", $isunknown(blend_wr_ready));
      judge("blend_rd_rvalid", $isunknown(blend_rd_rvalid));
      judge("blend_rd_rdata", blend_rd_rvalid === 1'b0 && $isunknown(blend_rd_rdata));
      judge("cmd_ready", $isunknown(cmd_ready));
      judge("cpl_valid", $isunknown(cpl_valid));
      judge("cpl_status", $isunknown(cpl_status));
      judge("clk_reg_phase", $isunknown(clk_reg_phase));
    end
    if (check_regs) begin
      judge("m_axi_awcache", $isunknown(m_axi_awcache));
      judge("m_axi_awprot", $isunknown(m_axi_awprot));
      judge("m_axi_awqos", $isunknown(m_axi_awqos));
      judge("m_axi_arcache", $isunknown(m_axi_arcache));
      judge("m_axi_arprot", $isunknown(m_axi_arprot));
      judge("m_axi_arqos", $isunknown(m_axi_arqos));
      judge("s_axil_awready", $isunknown(s_axil_awready));
      judge("s_axil_wready", $isunknown(s_axil_wready));
      judge("s_axil_bvalid", $isunknown(s_axil_bvalid));
      judge("s_axil_bresp", $isunknown(s_axil_bresp));
      judge("s_axil_arready", $isunknown(s_axil_arready));
      judge("s_axil_rvalid", $isunknown(s_axil_rvalid));
      judge("s_axil_rresp", $isunknown(s_axil_rresp));
    end
    if (cycle_unknown != "") begin
      unknown_cycles++;
      if (reported < REPORTED) begin
        reported++;
        $display("XPROP cycle %0d (%s): unknown%s", cycle, phase, cycle_unknown);
      end
    end
    cycle++;
  end

  // Transfers, counted to show that the traffic reached every interface
  int commands = 0;
  int completions = 0;
  int read_beats = 0;
  int write_beats = 0;
  int blend_reads = 0;
  int register_responses = 0;

  always @(posedge clk) begin
    commands    += (cmd_valid && cmd_ready);
    completions += (cpl_valid && cpl_ready);
    read_beats  += (m_axi_rvalid && m_axi_rready);
    write_beats += (m_axi_wvalid && m_axi_wready);
    blend_reads += (blend_rd_rvalid === 1'b1);
    if (clk_reg_phase === 1'b1) begin
      register_responses += (s_axil_bvalid && s_axil_bready) + (s_axil_rvalid && s_axil_rready);
    end
  end

  // RANDOM TRAFFIC
  // Every agent drives its idle values while traffic is off or its reset is
  // low, and changes its inputs only at the falling edge of clk.
  bit    traffic = 0;
  bit    reg_traffic = 0;

  // Commands and completions
  always @(posedge clk) begin
    bit taken;
    taken = cmd_valid && cmd_ready;
    @(negedge clk);
    if (!rst_n || !traffic) begin
      cmd_valid = 1'b0;
      cpl_ready = 1'b1;
    end else begin
      if (!cmd_valid || taken) begin
        cmd_valid      = ($urandom_range(0, 3) == 0);
        cmd_op         = $urandom_range(0, 1);
        cmd_slot       = $urandom_range(0, 1);
        cmd_plane      = $urandom_range(0, 3);
        cmd_format     = $urandom_range(0, 3);
        cmd_morton     = $urandom_range(0, 1);
        cmd_compressed = ($urandom_range(0, 3) == 0);
        cmd_addr       = {20'd0, 8'($urandom_range(0, 255)), 12'd0};
        cmd_pitch      = 16'd256;
        cmd_tile_id    = 16'($urandom);
      end
      cpl_ready = ($urandom_range(0, 3) != 0);
    end
  end

  // Blend reads and writes
  always @(posedge clk) begin
    bit taken;
    taken = blend_wr_valid && blend_wr_ready;
    @(negedge clk);
    if (!rst_n || !traffic) begin
      blend_rd_valid = 1'b0;
      blend_wr_valid = 1'b0;
    end else begin
      blend_rd_valid = ($urandom_range(0, 1) == 0);
      blend_rd_slot  = $urandom_range(0, 1);
      blend_rd_plane = $urandom_range(0, 3);
      blend_rd_quad  = $urandom_range(0, 255);
      if (!blend_wr_valid || taken) begin
        blend_wr_valid = ($urandom_range(0, 1) == 0);
        blend_wr_slot  = $urandom_range(0, 1);
        blend_wr_plane = $urandom_range(0, 3);
        blend_wr_quad  = $urandom_range(0, 255);
        blend_wr_data  = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // L2: read bursts answered in order, write responses after each burst's last beat
  logic [11:0] read_bursts [$];    // {arid, arlen}
  logic [3:0]  write_ids [$];
  int          write_lasts = 0;
  int          read_beat = 0;

  always @(posedge clk) begin
    bit ar_taken;
    bit r_taken;
    bit aw_taken;
    bit w_last_taken;
    bit b_taken;
    ar_taken     = m_axi_arvalid && m_axi_arready;
    r_taken      = m_axi_rvalid && m_axi_rready;
    aw_taken     = m_axi_awvalid && m_axi_awready;
    w_last_taken = m_axi_wvalid && m_axi_wready && m_axi_wlast;
    b_taken      = m_axi_bvalid && m_axi_bready;
    @(negedge clk);
    if (!rst_n) begin
      read_bursts.delete();
      write_ids.delete();
      write_lasts = 0;
      read_beat = 0;
      m_axi_rvalid = 1'b0;
      m_axi_bvalid = 1'b0;
    end else begin
      if (ar_taken) begin
        read_bursts.push_back({m_axi_arid, m_axi_arlen});
      end
      if (aw_taken) begin
        write_ids.push_back(m_axi_awid);
      end
      if (w_last_taken) begin
        write_lasts++;
      end
      if (r_taken) begin
        if (m_axi_rlast) begin
          void'(read_bursts.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (b_taken) begin
        void'(write_ids.pop_front());
        write_lasts--;
      end
      if (!m_axi_rvalid || r_taken) begin
        m_axi_rvalid = traffic && read_bursts.size() > 0 && $urandom_range(0, 3) != 0;
        if (m_axi_rvalid) begin
          m_axi_rid   = read_bursts[0][11:8];
          m_axi_rlast = (read_beat == int'(read_bursts[0][7:0]));
          m_axi_rdata = {8{$urandom}};
          m_axi_rresp = ($urandom_range(0, 63) == 0) ? 2'b10 : 2'b00;
        end
      end
      if (!m_axi_bvalid || b_taken) begin
        m_axi_bvalid = traffic && write_ids.size() > 0 && write_lasts > 0 && $urandom_range(0, 1) == 0;
        if (m_axi_bvalid) begin
          m_axi_bid   = write_ids[0];
          m_axi_bresp = 2'b00;
        end
      end
    end
    m_axi_arready = !traffic || $urandom_range(0, 3) != 0;
    m_axi_awready = !traffic || $urandom_range(0, 3) != 0;
    m_axi_wready  = !traffic || $urandom_range(0, 3) != 0;
  end

  // AXI4-Lite master, acting at the clk_reg rising edges that clk_reg_phase announces
  always @(posedge clk) begin
    bit edge_now;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    edge_now = (clk_reg_phase === 1'b1);
    aw_taken = s_axil_awvalid && s_axil_awready;
    w_taken  = s_axil_wvalid && s_axil_wready;
    ar_taken = s_axil_arvalid && s_axil_arready;
    @(negedge clk);
    if (!s_axil_aresetn || !reg_traffic) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready  = 1'b1;
      s_axil_rready  = 1'b1;
    end else if (edge_now) begin
      if (!s_axil_awvalid || aw_taken) begin
        s_axil_awvalid = ($urandom_range(0, 2) == 0);
        s_axil_awaddr  = 12'($urandom_range(0, 9) * 4);
        s_axil_awprot  = '0;
      end
      if (!s_axil_wvalid || w_taken) begin
        s_axil_wvalid = ($urandom_range(0, 2) == 0);
        s_axil_wdata  = $urandom;
        s_axil_wstrb  = 4'($urandom);
      end
      if (!s_axil_arvalid || ar_taken) begin
        s_axil_arvalid = ($urandom_range(0, 2) == 0);
        s_axil_araddr  = 12'($urandom_range(0, 9) * 4);
        s_axil_arprot  = '0;
      end
      s_axil_bready = ($urandom_range(0, 2) != 0);
      s_axil_rready = ($urandom_range(0, 2) != 0);
    end
  end

  // RESETS
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Holds s_axil_aresetn low across REG_EDGES register clock rising edges.
  // clk_reg rises every second cycle once the divider runs, which is a few
  // cycles after the end of a core reset that may overlap this one.
  task automatic register_reset();
    int edges;
    int waited;
    edges = 0;
    waited = 0;
    @(negedge clk);
    s_axil_aresetn = 1'b0;
    while (edges < REG_EDGES) begin
      @(posedge clk);
      if (clk_reg_phase === 1'b1) begin
        edges++;
      end
      waited++;
      if (waited > RESET_CYCLES + 4 * REG_EDGES) begin
        $error("XPROP FAIL: only %0d register clock edges in %0d cycles", edges, waited);
        $finish;
      end
    end
    @(negedge clk);
    s_axil_aresetn = 1'b1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;

    // Both resets from the unknown start. The register reset counts edges of
    // clk_reg, which runs only once the core reset has ended.
    phase = "both resets from an unknown start";
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check_core = 1;
    register_reset();
    check_regs = 1;
    idle(IDLE);

    // Core reset alone, from random traffic that stops with it
    phase = "traffic";
    traffic = 1;
    reg_traffic = 1;
    idle(TRAFFIC);
    phase = "core reset alone";
    @(negedge clk);
    traffic = 0;
    reg_traffic = 0;
    core_reset();
    idle(IDLE);

    // Register reset alone, while the core carries on with its traffic
    phase = "traffic";
    traffic = 1;
    reg_traffic = 1;
    idle(TRAFFIC);
    phase = "register reset alone";
    @(negedge clk);
    reg_traffic = 0;
    register_reset();
    idle(TRAFFIC / 2);
    @(negedge clk);
    traffic = 0;
    idle(IDLE);

    // Both resets from traffic
    phase = "traffic";
    traffic = 1;
    reg_traffic = 1;
    idle(TRAFFIC);
    phase = "both resets from traffic";
    @(negedge clk);
    traffic = 0;
    reg_traffic = 0;
    fork
      core_reset();
      register_reset();
    join
    idle(IDLE);

    $display("XPROP traffic: %0d commands, %0d completions, %0d R beats, %0d W beats, %0d blend reads, %0d register responses",
             commands, completions, read_beats, write_beats, blend_reads, register_responses);
    foreach (unknown_counts[name]) begin
      $display("XPROP %s unknown in %0d cycles, first in cycle %0d (%s)", name, unknown_counts[name],
               unknown_first[name], unknown_phase[name]);
    end
    if (unknown_cycles > 0) begin
      $error("XPROP FAIL: control outputs unknown in %0d of %0d cycles", unknown_cycles, cycle);
    end else begin
      $display("XPROP PASS: no control output unknown in %0d cycles after the first reset", cycle);
    end
    $finish;
  end
endmodule
