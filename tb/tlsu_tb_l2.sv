// AXI4 slave model of the L2 with settable latency, stalls and protocol checks.
module tlsu_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMORY_BEATS = 32768;
  localparam longint MEMORY_END = 64'h100000;
  localparam int QUEUE = 256;
  localparam int W_QUEUE = 16;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [1:0] SLVERR = 2'b10;

  // SETTINGS
  int read_latency = 8;
  int ar_stall = 0;       // percent of cycles with a low ready or valid
  int r_stall = 0;
  int aw_stall = 0;
  int w_stall = 0;
  int b_stall = 0;
  int b_delay = 0;        // most cycles from the last W beat to B, above b_fixed
  int b_fixed = 0;        // least cycles from the last W beat to B
  bit interleave = 0;     // R beats of IDs 0 and 1 mix beat by beat
  longint slave_error_low = 1;    // bursts from here to slave_error_high answer SLVERR
  longint slave_error_high = 0;

  logic [255:0] memory [0:MEMORY_BEATS-1];

  // READ BURSTS PER ID
  longint read_addr [0:1][0:QUEUE-1];
  int     read_len [0:1][0:QUEUE-1];
  int     read_command [0:1][0:QUEUE-1];
  longint read_ready [0:1][0:QUEUE-1];
  int     read_slice [0:1][0:QUEUE-1];
  int     read_step [0:1][0:QUEUE-1];
  int     read_head [0:1];
  int     read_tail [0:1];
  int     read_beat [0:1];
  int     r_current;            // ID of the beat on the R channel

  // WRITE BURSTS
  longint write_addr [0:QUEUE-1];
  int     write_len [0:QUEUE-1];
  int     write_command [0:QUEUE-1];
  int     write_slice [0:QUEUE-1];
  int     write_step [0:QUEUE-1];
  int     write_head;
  int     write_tail;
  int     write_beat;
  logic [255:0] w_data [0:W_QUEUE-1];
  logic [31:0]  w_strb [0:W_QUEUE-1];
  logic         w_last [0:W_QUEUE-1];
  int     w_head;
  int     w_tail;
  logic [1:0] b_resp [0:QUEUE-1];
  int     b_command [0:QUEUE-1];
  longint b_ready [0:QUEUE-1];
  int     b_head;
  int     b_tail;

  // AIMING AND STATISTICS
  int     r_slice_history [0:7];  // slice fed by the R beat of each recent cycle, -1 if none
  int     w_slice_history [0:7];
  longint read_beats;
  longint write_beats;
  bit     error_seen;

  // CYCLES IN WHICH THE BURSTS WERE FIRST PRESENTED, AND THEIR PREDECESSORS ACCEPTED
  longint ar_presented = -10;
  longint ar_prior_presented = -10;
  longint ar_prior_accepted = -10;
  longint aw_presented = -10;
  longint aw_prior_presented = -10;
  longint aw_prior_accepted = -10;

  // PREVIOUS CYCLE, FOR STABILITY CHECKS
  logic        ar_wait;
  logic [68:0] ar_payload;
  logic        aw_wait;
  logic [68:0] aw_payload;
  logic        w_wait;
  logic [288:0] w_payload;

  longint watch = -1;   // +watch_addr=N traces one memory beat

  initial begin
    void'($value$plusargs("watch_addr=%h", watch));
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    flush();
    read_beats = 0;
    write_beats = 0;
  end

  task automatic flush();
    for (int i = 0; i < 2; i++) begin
      read_head[i] = 0;
      read_tail[i] = 0;
      read_beat[i] = 0;
    end
    r_current = -1;
    write_head = 0;
    write_tail = 0;
    write_beat = 0;
    w_head = 0;
    w_tail = 0;
    b_head = 0;
    b_tail = 0;
    ar_wait = 0;
    aw_wait = 0;
    w_wait = 0;
    for (int i = 0; i < 8; i++) begin
      r_slice_history[i] = -1;
      w_slice_history[i] = -1;
    end
  endtask

  function automatic bit idle();
    return read_head[0] == read_tail[0] && read_head[1] == read_tail[1] && write_head == write_tail
           && w_head == w_tail && b_head == b_tail && !rvalid && !bvalid;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [1:0] response(longint address);
    if (address >= MEMORY_END) return DECERR;
    if (address >= slave_error_low && address <= slave_error_high) return SLVERR;
    return 2'b00;
  endfunction

  // FIELD CHECKS SHARED BY AR AND AW
  task automatic check_fields(string channel, longint address, int len, logic [2:0] size, logic [1:0] burst,
                              logic lock, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos, bit read,
                              longint presented, longint prior_presented, longint prior_accepted);
    longint last = address + 32 * (len + 1) - 1;
    if (size != 3'd5) tlsu_tb.fail($sformatf("%s size %0d at %h", channel, size, address));
    if (burst != 2'b01) tlsu_tb.fail($sformatf("%s burst type %0d at %h", channel, burst, address));
    if (lock != 1'b0) tlsu_tb.fail($sformatf("%s lock set at %h", channel, address));
    if (len > 7) tlsu_tb.fail($sformatf("%s of %0d beats at %h", channel, len + 1, address));
    if ((address & 31) != 0) tlsu_tb.fail($sformatf("%s address %h is not beat aligned", channel, address));
    if ((address >> 12) != (last >> 12)) tlsu_tb.fail($sformatf("%s at %h len %0d crosses 4 KB", channel, address, len));
    if (!tlsu_tb.u_regs.config_allowed(read, cache, prot, qos, presented, prior_presented, prior_accepted)) begin
      tlsu_tb.fail($sformatf("%s at %h presented in cycle %0d carries cache %h prot %h qos %h against CONFIG", channel,
                             address, presented, cache, prot, qos));
    end
  endtask

  function automatic logic [255:0] read_beat_data(longint address);
    if (address >= MEMORY_END) return '0;
    return memory[address >> 5];
  endfunction

  // CHANNELS
  always @(posedge clk) begin
    automatic longint now = tlsu_tb.cycle;
    for (int i = 7; i > 0; i--) begin
      r_slice_history[i] = r_slice_history[i - 1];
      w_slice_history[i] = w_slice_history[i - 1];
    end
    r_slice_history[0] = -1;
    w_slice_history[0] = -1;

    // Readies may rise in the first cycle after a reset, since the unit has nothing to send yet.
    if (!rst_n) begin
      flush();
      awready <= !chance(aw_stall);
      wready <= !chance(w_stall);
      arready <= !chance(ar_stall);
      bvalid <= 0;
      rvalid <= 0;
      rdata <= '0;
      rlast <= 0;
    end else begin
      // AR stability and transfer
      if (arvalid && !ar_wait) ar_presented = now;
      if (ar_wait && (!arvalid || ar_payload != {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos})) begin
        tlsu_tb.fail($sformatf("AR changed while waiting for arready: valid %b, %h then %h", arvalid, ar_payload,
                               {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos}));
      end
      if (arvalid && arready) begin
        automatic int id = int'(arid);
        automatic int command;
        automatic int slice;
        automatic int step;
        check_fields("AR", longint'(araddr), int'(arlen), arsize, arburst, arlock, arcache, arprot, arqos, 1, ar_presented,
                     ar_prior_presented, ar_prior_accepted);
        ar_prior_presented = ar_presented;
        ar_prior_accepted = now;
        if (arid > 1) tlsu_tb.fail($sformatf("AR id %0d", arid));
        tlsu_tb.u_model.expect_ar(id, longint'(araddr), int'(arlen), command, slice, step);
        if (id <= 1) begin
          if (read_tail[id] - read_head[id] >= QUEUE) tlsu_tb.fail("L2 model read queue overflow");
          read_addr[id][read_tail[id] % QUEUE] = longint'(araddr);
          read_len[id][read_tail[id] % QUEUE] = int'(arlen);
          read_command[id][read_tail[id] % QUEUE] = command;
          read_ready[id][read_tail[id] % QUEUE] = now + read_latency - 1;
          read_slice[id][read_tail[id] % QUEUE] = slice;
          read_step[id][read_tail[id] % QUEUE] = step;
          read_tail[id]++;
        end
      end
      ar_wait = arvalid && !arready;
      ar_payload = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
      arready <= !chance(ar_stall);

      // AW stability and transfer
      if (awvalid && !aw_wait) aw_presented = now;
      if (aw_wait && (!awvalid || aw_payload != {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos})) begin
        tlsu_tb.fail($sformatf("AW changed while waiting for awready: valid %b, %h then %h", awvalid, aw_payload,
                               {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos}));
      end
      if (awvalid && awready) begin
        automatic int command;
        automatic int slice;
        automatic int step;
        check_fields("AW", longint'(awaddr), int'(awlen), awsize, awburst, awlock, awcache, awprot, awqos, 0, aw_presented,
                     aw_prior_presented, aw_prior_accepted);
        aw_prior_presented = aw_presented;
        aw_prior_accepted = now;
        if (awid != 0) tlsu_tb.fail($sformatf("AW id %0d", awid));
        tlsu_tb.u_model.expect_aw(longint'(awaddr), int'(awlen), command, slice, step);
        if (write_tail - write_head >= QUEUE) tlsu_tb.fail("L2 model write queue overflow");
        write_addr[write_tail % QUEUE] = longint'(awaddr);
        write_len[write_tail % QUEUE] = int'(awlen);
        write_command[write_tail % QUEUE] = command;
        write_slice[write_tail % QUEUE] = slice;
        write_step[write_tail % QUEUE] = step;
        write_tail++;
      end
      aw_wait = awvalid && !awready;
      aw_payload = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
      awready <= !chance(aw_stall);

      // W beats queue until their AW is here
      if (w_wait && (!wvalid || w_payload != {wdata, wstrb, wlast})) begin
        tlsu_tb.fail("W changed while waiting for wready");
      end
      if (wvalid && wready) begin
        w_data[w_tail % W_QUEUE] = wdata;
        w_strb[w_tail % W_QUEUE] = wstrb;
        w_last[w_tail % W_QUEUE] = wlast;
        w_tail++;
        write_beats++;
      end
      w_wait = wvalid && !wready;
      w_payload = {wdata, wstrb, wlast};
      while (w_head != w_tail && write_head != write_tail) begin
        automatic longint address = write_addr[write_head % QUEUE] + 32 * write_beat;
        automatic int len = write_len[write_head % QUEUE];
        automatic int command = write_command[write_head % QUEUE];
        if (write_beat == 0) tlsu_tb.u_model.check_store_beat(command);
        if (w_strb[w_head % W_QUEUE] != '1) tlsu_tb.fail($sformatf("wstrb %h at %h", w_strb[w_head % W_QUEUE], address));
        if (w_last[w_head % W_QUEUE] != (write_beat == len)) begin
          tlsu_tb.fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst at %h", w_last[w_head % W_QUEUE], write_beat,
                                 len + 1, write_addr[write_head % QUEUE]));
        end
        if (response(address) == 2'b00) memory[address >> 5] = w_data[w_head % W_QUEUE];
        if ((address >> 5) == (watch >> 5)) $display("watch %0d: W %h command %0d", now, w_data[w_head % W_QUEUE], command);
        w_slice_history[0] = write_slice[write_head % QUEUE] + write_step[write_head % QUEUE] * write_beat;
        w_head++;
        if (write_beat == len) begin
          b_resp[b_tail % QUEUE] = response(write_addr[write_head % QUEUE]);
          b_command[b_tail % QUEUE] = command;
          b_ready[b_tail % QUEUE] = now + b_fixed + (b_delay > 0 ? $urandom % (b_delay + 1) : 0);
          b_tail++;
          write_head++;
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end
      wready <= (w_tail - w_head < W_QUEUE - 2) && !chance(w_stall);

      // B
      if (bvalid && bready) begin
        tlsu_tb.u_model.write_done(b_command[b_head % QUEUE]);
        if (bresp != 0) error_seen = 1;
        b_head++;
      end
      if (!(bvalid && !bready)) begin
        if (b_head != b_tail && b_ready[b_head % QUEUE] <= now && !chance(b_stall)) begin
          bvalid <= 1;
          bid <= 0;
          bresp <= b_resp[b_head % QUEUE];
        end else begin
          bvalid <= 0;
        end
      end

      // R
      if (rvalid && rready) begin
        automatic int id = r_current;
        automatic int head = read_head[id] % QUEUE;
        r_slice_history[0] = read_slice[id][head] + read_step[id][head] * read_beat[id];
        read_beats++;
        if (rresp != 0) error_seen = 1;
        if (read_beat[id] == read_len[id][head]) begin
          tlsu_tb.u_model.read_done(read_command[id][head]);
          read_head[id]++;
          read_beat[id] = 0;
        end else begin
          read_beat[id]++;
        end
      end
      if (!(rvalid && !rready)) begin
        automatic bit ready0 = read_head[0] != read_tail[0] && read_ready[0][read_head[0] % QUEUE] <= now;
        automatic bit ready1 = read_head[1] != read_tail[1] && read_ready[1][read_head[1] % QUEUE] <= now;
        automatic int pick = -1;
        // Without interleaving a burst that has started keeps the channel.
        if (!interleave && r_current >= 0 && read_beat[r_current] != 0) pick = r_current;
        else if (ready0 && ready1) begin
          if (interleave) pick = $urandom % 2;
          else pick = read_ready[1][read_head[1] % QUEUE] < read_ready[0][read_head[0] % QUEUE] ? 1 : 0;
        end
        else if (ready0) pick = 0;
        else if (ready1) pick = 1;
        if (pick >= 0 && !chance(r_stall)) begin
          automatic int head = read_head[pick] % QUEUE;
          automatic longint address = read_addr[pick][head] + 32 * read_beat[pick];
          r_current = pick;
          rvalid <= 1;
          rid <= 4'(pick);
          rdata <= read_beat_data(address);
          if ((address >> 5) == (watch >> 5)) begin
            $display("watch %0d: R %h command %0d", now, read_beat_data(address), read_command[pick][head]);
          end
          rresp <= response(address);
          rlast <= read_beat[pick] == read_len[pick][head];
        end else begin
          rvalid <= 0;
          rdata <= '0;
          rlast <= 0;
        end
      end
    end

    // The relay shares rst_n, so it offers nothing in a reset cycle.
    if (!tlsu_tb.rst_n_plan) begin
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rdata <= '0;
      rlast <= 0;
    end
  end

endmodule
