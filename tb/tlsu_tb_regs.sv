// AXI4-Lite master that acts only at register clock edges announced by clk_reg_phase.
module tlsu_tb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg_phase,
  output logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE = 256;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0033;
  localparam logic [31:0] CONFIG_MASK = 32'h00FF_77FF;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // SETTINGS
  bit aresetn_plan = 0;         // applied at the next announced edge
  int ready_stall = 0;          // percent of edges with bready or rready low

  // WRITES
  logic [11:0] write_addr [0:QUEUE-1];
  logic [31:0] write_data [0:QUEUE-1];
  logic [3:0]  write_strb [0:QUEUE-1];
  int          write_aw_delay [0:QUEUE-1];
  int          write_w_delay [0:QUEUE-1];
  logic [1:0]  write_resp [0:QUEUE-1];
  int          write_head;
  int          write_tail;
  bit          write_open;
  bit          aw_taken;
  bit          w_taken;
  int          write_edges;
  int          writes_done;

  // READS
  logic [11:0] read_addr [0:QUEUE-1];
  logic [31:0] read_expect [0:QUEUE-1];
  logic [31:0] read_mask [0:QUEUE-1];
  logic [1:0]  read_resp [0:QUEUE-1];
  logic [31:0] read_result [0:QUEUE-1];
  int          read_head;
  int          read_tail;
  bit          read_open;
  bit          ar_taken;
  int          reads_done;
  int          dropped;

  // CONFIG AS THE L2 SEES IT
  // A burst first presented in core cycle switch_cycle or later carries
  // config_after, and an earlier one config_before. switch_cycle is b+1, with
  // b the first cycle of s_axil_bvalid of a CONFIG write, or the cycle that
  // starts at the second edge that samples s_axil_aresetn low.
  logic [31:0] config_value;    // after the last completed write
  logic [31:0] config_new;      // after the open write
  logic [31:0] config_before;
  logic [31:0] config_after;
  longint      switch_cycle;
  bit          switch_found;    // the open write has set switch_cycle

  // PHASE TRACKING
  bit          trusted;         // rst_n has acted, so clk_reg_phase is defined
  bit          trusted_before;  // and had already at the previous core edge
  int          reset_edges;
  longint      high_cycles;     // cycles since rst_n rose, this one included
  logic [40:0] outputs_before;
  bit          announced_before;
  bit          aresetn_sampled; // the value the unit took at the last announced edge
  int          aresetn_low_edges;
  int          edges_since_release;
  longint      announced_edges;
  longint      release_edge;    // the first edge that sampled s_axil_aresetn high again
  logic [2:0]  readies_before;  // awready, wready and arready at the edge before
  bit          b_seen;          // bvalid has shown for the open write
  bit          r_seen;
  longint      aw_edge;         // edges of the latest transfer on each channel
  longint      w_edge;
  longint      b_edge;
  longint      ar_edge;
  longint      r_edge;

  initial begin
    aresetn = 0;
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    {awaddr, awprot, wdata, wstrb, araddr, arprot} = '0;
    write_head = 0;
    write_tail = 0;
    read_head = 0;
    read_tail = 0;
    write_open = 0;
    read_open = 0;
    writes_done = 0;
    reads_done = 0;
    dropped = 0;
    config_value = CONFIG_RESET;
    config_new = CONFIG_RESET;
    config_before = CONFIG_RESET;
    config_after = CONFIG_RESET;
    switch_cycle = -1;
    switch_found = 0;
    trusted = 0;
    trusted_before = 0;
    reset_edges = 0;
    high_cycles = 0;
    announced_before = 0;
    aresetn_sampled = 1;
    aresetn_low_edges = 0;
    edges_since_release = 0;
    announced_edges = 0;
    release_edge = -1;
    readies_before = '0;
    b_seen = 0;
    r_seen = 0;
    aw_edge = -1;
    w_edge = -1;
    b_edge = -1;
    ar_edge = -1;
    r_edge = -1;
  end

  task automatic push_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] resp,
                            int aw_delay = 0, int w_delay = 0);
    write_addr[write_tail % QUEUE] = addr;
    write_data[write_tail % QUEUE] = data;
    write_strb[write_tail % QUEUE] = strb;
    write_resp[write_tail % QUEUE] = resp;
    write_aw_delay[write_tail % QUEUE] = aw_delay;
    write_w_delay[write_tail % QUEUE] = w_delay;
    write_tail++;
  endtask

  task automatic push_read(logic [11:0] addr, logic [31:0] expect_data, logic [31:0] mask, logic [1:0] resp);
    read_addr[read_tail % QUEUE] = addr;
    read_expect[read_tail % QUEUE] = expect_data;
    read_mask[read_tail % QUEUE] = mask;
    read_resp[read_tail % QUEUE] = resp;
    read_tail++;
  endtask

  function automatic bit idle();
    return write_head == write_tail && read_head == read_tail && !write_open && !read_open;
  endfunction

  function automatic bit config_fields(bit read, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos,
                                       logic [31:0] value);
    if (read) return cache == value[3:0] && prot == value[10:8] && qos == value[19:16];
    return cache == value[7:4] && prot == value[14:12] && qos == value[23:20];
  endfunction

  // A burst presented in cycle presented, whose predecessor on its channel
  // was presented in prior_presented and accepted at the end of
  // prior_accepted. If the predecessor was still waiting in cycle b-1, this
  // burst may carry either value.
  function automatic bit config_allowed(bit read, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos,
                                        longint presented, longint prior_presented, longint prior_accepted);
    bit late = switch_cycle >= 0 && presented >= switch_cycle;
    bit either = switch_cycle >= 0 && prior_presented <= switch_cycle - 2 && prior_accepted >= switch_cycle - 2;
    if (config_fields(read, cache, prot, qos, late ? config_after : config_before)) return 1;
    return either && config_fields(read, cache, prot, qos, late ? config_before : config_after);
  endfunction

  task automatic new_switch(logic [31:0] value, longint cycle);
    if (switch_cycle >= 0) config_before = config_after;
    config_after = value;
    switch_cycle = cycle;
  endtask

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value = old;
    for (int b = 0; b < 4; b++) if (strb[b]) value[8 * b +: 8] = data[8 * b +: 8];
    return value & CONFIG_MASK;
  endfunction

  // PHASE AND OUTPUT TIMING CHECKS
  always @(posedge clk) begin
    automatic logic [40:0] outputs_now = {awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp};
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        if (trusted && clk_reg_phase !== 1'b0) tlsu_tb.fail("clk_reg_phase high in the second cycle of rst_n low or later");
        trusted = 1;
      end
      high_cycles = 0;
    end else begin
      reset_edges = 0;
      high_cycles++;
      if (trusted) begin
        // The first register clock edge ends the second cycle after rst_n rises.
        if (clk_reg_phase !== 1'(high_cycles % 2 == 0)) begin
          tlsu_tb.fail($sformatf("clk_reg_phase %b in cycle %0d after rst_n rose", clk_reg_phase, high_cycles - 1));
        end
      end
    end
    // An announcement counts only from an edge at which the phase was already
    // defined. From a random power-up state the divider can tick once more
    // before rst_n acts, unannounced.
    if (trusted_before && outputs_now !== outputs_before && !announced_before && tlsu_tb.judging) begin
      tlsu_tb.fail("AXI4-Lite output changed after a core edge that clk_reg_phase did not announce");
    end
    outputs_before = outputs_now;
    announced_before = trusted && clk_reg_phase === 1'b1;
    trusted_before = trusted;
  end

  // TRANSFERS AT ANNOUNCED EDGES
  // The register clock comes out of a flop in the unit, so its edge follows
  // the core clock edge within the same time step. Inputs therefore change at
  // the falling edge after an announced edge, never at the rising edge.
  logic        aresetn_drive = 0;
  logic        awvalid_drive = 0;
  logic [11:0] awaddr_drive = 0;
  logic [2:0]  awprot_drive = 0;
  logic        wvalid_drive = 0;
  logic [31:0] wdata_drive = 0;
  logic [3:0]  wstrb_drive = 0;
  logic        bready_drive = 0;
  logic        arvalid_drive = 0;
  logic [11:0] araddr_drive = 0;
  logic [2:0]  arprot_drive = 0;
  logic        rready_drive = 0;

  always @(negedge clk) begin
    {aresetn, awvalid, awaddr, awprot, wvalid, wdata, wstrb, bready, arvalid, araddr, arprot, rready} <=
      {aresetn_drive, awvalid_drive, awaddr_drive, awprot_drive, wvalid_drive, wdata_drive, wstrb_drive, bready_drive,
       arvalid_drive, araddr_drive, arprot_drive, rready_drive};
  end

  // Handshakes by channel: 0 AW, 1 W, 2 B, 3 AR, 4 R.
  function automatic bit on_pins(int channel);
    case (channel)
      0: return awvalid && awready;
      1: return wvalid && wready;
      2: return bvalid && bready;
      3: return arvalid && arready;
      default: return rvalid && rready;
    endcase
  endfunction

  // The handshake that the pins will show from the next falling edge on, read
  // between an announced edge and that falling edge.
  function automatic bit offered(int channel);
    case (channel)
      0: return awvalid_drive && awready;
      1: return wvalid_drive && wready;
      2: return bready_drive && bvalid;
      3: return arvalid_drive && arready;
      default: return rready_drive && rvalid;
    endcase
  endfunction

  bit trace = 0;
  initial trace = $test$plusargs("trace_regs");

  always @(posedge clk) begin
    // the first cycle of bvalid of a CONFIG write
    if (write_open && !switch_found && aw_taken && w_taken && bvalid && write_addr[write_head % QUEUE][11:2] == 10'h001
        && write_resp[write_head % QUEUE] == OKAY) begin
      switch_found = 1;
      new_switch(config_new, tlsu_tb.cycle + 1);
    end
    if (trace) begin
      $display("regs %0d: rst_n %b phase %b aresetn %b aw %b%b w %b%b b %b%b %0d ar %b%b r %b%b %h %0d", tlsu_tb.cycle, rst_n,
               clk_reg_phase, aresetn, awvalid, awready, wvalid, wready, bvalid, bready, bresp, arvalid, arready, rvalid,
               rready, rdata, rresp);
    end
    if (trusted && clk_reg_phase === 1'b1) begin
      announced_edges++;
      // The cycle after an edge that sampled the reset low shows no ready or valid.
      if (aresetn_sampled == 0 && tlsu_tb.judging && (awready || wready || arready || bvalid || rvalid)) begin
        tlsu_tb.fail("AXI4-Lite ready or valid high in the register cycle after an edge that sampled s_axil_aresetn low");
      end
      if (!aresetn) begin
        aresetn_low_edges++;
        if (aresetn_low_edges == 2) new_switch(CONFIG_RESET, tlsu_tb.cycle + 2);
        if (write_open || read_open) dropped++;
        if (write_open) begin
          write_open = 0;
          write_head++;
        end
        if (read_open) begin
          read_open = 0;
          read_head++;
        end
        edges_since_release = 0;
      end else begin
        aresetn_low_edges = 0;
        edges_since_release++;
        if (edges_since_release == 1) release_edge = announced_edges;
        if (edges_since_release == 2 && tlsu_tb.judging && !(awready && wready && arready)) begin
          tlsu_tb.fail("AXI4-Lite readies not high in the register cycle after s_axil_aresetn rose");
        end

        // Each ready is high for one register cycle at most.
        if (tlsu_tb.judging && ({awready, wready, arready} & readies_before) != 3'b000) begin
          tlsu_tb.fail($sformatf("AXI4-Lite readies %b high for a second register cycle", {awready, wready, arready}));
        end

        // B and R rise at the second edge after the transfers they answer, so they show at the third.
        if (write_open && aw_taken && w_taken && bvalid && !b_seen) begin
          b_seen = 1;
          if (announced_edges != (aw_edge > w_edge ? aw_edge : w_edge) + 3) begin
            tlsu_tb.fail($sformatf("AXI4-Lite bvalid at edge %0d, AW at %0d and W at %0d", announced_edges, aw_edge, w_edge));
          end
        end
        if (read_open && ar_taken && rvalid && !r_seen) begin
          r_seen = 1;
          if (announced_edges != ar_edge + 3) begin
            tlsu_tb.fail($sformatf("AXI4-Lite rvalid at edge %0d, AR at %0d", announced_edges, ar_edge));
          end
        end
        if (awvalid && awready) begin
          aw_taken = 1;
          aw_edge = announced_edges;
        end
        if (wvalid && wready) begin
          w_taken = 1;
          w_edge = announced_edges;
        end
        if (bvalid && bready) b_edge = announced_edges;
        if (rvalid && rready) r_edge = announced_edges;
        if (bvalid && bready) begin
          automatic int h = write_head % QUEUE;
          if (!write_open || !aw_taken || !w_taken) begin
            tlsu_tb.fail("AXI4-Lite B with no write held");
          end else begin
            if (bresp !== write_resp[h]) begin
              tlsu_tb.fail($sformatf("write of %h answered %0d, expected %0d", write_addr[h], bresp, write_resp[h]));
            end
            if (write_addr[h][11:2] == 10'h001 && write_resp[h] == OKAY) config_value = config_new;
            write_open = 0;
            write_head++;
            writes_done++;
          end
        end else if (bvalid && !write_open) begin
          tlsu_tb.fail("AXI4-Lite bvalid with no write outstanding");
        end
        if (arvalid && arready) begin
          ar_taken = 1;
          ar_edge = announced_edges;
        end
        if (rvalid && rready) begin
          automatic int h = read_head % QUEUE;
          if (!read_open || !ar_taken) begin
            tlsu_tb.fail("AXI4-Lite R with no read outstanding");
          end else begin
            if (rresp !== read_resp[h]) begin
              tlsu_tb.fail($sformatf("read of %h answered %0d, expected %0d", read_addr[h], rresp, read_resp[h]));
            end
            if (((rdata ^ read_expect[h]) & read_mask[h]) !== 32'h0) begin
              tlsu_tb.fail($sformatf("read of %h returned %h, expected %h under mask %h", read_addr[h], rdata,
                                     read_expect[h], read_mask[h]));
            end
            read_result[h] = rdata;
            read_open = 0;
            read_head++;
            reads_done++;
          end
        end else if (rvalid && !read_open) begin
          tlsu_tb.fail("AXI4-Lite rvalid with no read outstanding");
        end
      end
      aresetn_sampled = aresetn;
      readies_before = aresetn ? {awready, wready, arready} : 3'b000;

      // next register cycle
      if (!aresetn_plan) begin
        config_new = CONFIG_RESET;
        awvalid_drive <= 0;
        wvalid_drive <= 0;
        bready_drive <= 0;
        arvalid_drive <= 0;
        rready_drive <= 0;
      end else begin
        if (!aresetn) config_value = config_new;
        if (!write_open && write_head != write_tail) begin
          automatic int h = write_head % QUEUE;
          write_open = 1;
          b_seen = 0;
          switch_found = 0;
          aw_taken = 0;
          w_taken = 0;
          write_edges = 0;
          if (write_addr[h][11:2] == 10'h001) config_new = merge(config_value, write_data[h], write_strb[h]);
        end
        if (write_open) begin
          automatic int h = write_head % QUEUE;
          awvalid_drive <= !aw_taken && write_edges >= write_aw_delay[h];
          wvalid_drive <= !w_taken && write_edges >= write_w_delay[h];
          awaddr_drive <= write_addr[h];
          wdata_drive <= write_data[h];
          wstrb_drive <= write_strb[h];
          awprot_drive <= 3'($urandom);
          bready_drive <= ($urandom % 100) >= ready_stall;
          write_edges++;
        end else begin
          awvalid_drive <= 0;
          wvalid_drive <= 0;
          bready_drive <= 1'($urandom % 2);
        end
        if (!read_open && read_head != read_tail) begin
          read_open = 1;
          r_seen = 0;
          ar_taken = 0;
        end
        if (read_open) begin
          araddr_drive <= read_addr[read_head % QUEUE];
          arvalid_drive <= !ar_taken;
          arprot_drive <= 3'($urandom);
          rready_drive <= ($urandom % 100) >= ready_stall;
        end else begin
          arvalid_drive <= 0;
          rready_drive <= 1'($urandom % 2);
        end
      end
      aresetn_drive <= aresetn_plan;
    end
  end

endmodule
