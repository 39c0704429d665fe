diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 09:11:56.739121290 +0000
+++ b/tb/README.rst	2026-12-26 10:31:56.894501666 +0000
@@ -405,6 +405,52 @@
 from the last entry write that reached memory, or the old entry, and the
 tile's data as undefined.
 
+The register reset sweep in ``+test=signature_resets`` is the one case in
+which the registers change while a command waits. It enables skip with
+SIG_BASE 0xE0000 and drives ``s_axil_aresetn`` low across exactly three
+``clk_reg`` edges, the minimum length. Each store gets one reset position,
+its offset, counted in core cycles from a reference edge to the first edge
+that samples the reset low. The store is an RGBA8 Morton store of slot 0
+plane 1 at 0xA0000 with tile ID 0x0129, and each setting takes 48 offsets:
+
+* from the command transfer, -16 to 31, with an empty queue
+* the same with ``m_axi_arready`` held low from before the command until 40
+  cycles after its transfer and after the end of the reset
+* behind two stores in flight, -24 to 23 from the handover of the first
+  one's completion, so that the store waits at the head and is dispatched
+  when that store frees its engine entry
+
+Each setting starts with one store without a reset, which measures the
+cycles from the bench's push to the reference, and the bench then checks
+every offset against the edges it sees. Before each store the bench writes
+the three registers again and clears the entries, and after it reads
+SIG_CONTROL and SIG_BASE_LO as 0.
+
+Let cycle b be the core cycle that starts at the second edge that samples
+the reset low. The interface document (sections Resets and Registers
+against copies) lets a store whose command is transferred before cycle b
+take the old values or the reset values. The model issues such a
+store with the old values, and takes the reset values instead when its
+first address is a data AW with no signature read presented before it.
+From cycle b on the model issues stores with skip disabled. Besides the
+model's checks, the sweep checks each request in the first cycle it is
+presented:
+
+* every ID 2 read and ID 1 write addresses the entry of one of the sweep's
+  stores under SIG_BASE 0xE0000
+* no store whose command was transferred in cycle b or later makes one
+* a data AW presented before cycle b follows a signature read
+
+A store that breaks one of these is cut by a core reset, so that
+``+keep_going`` names every failing offset. Each setting prints the offsets
+at which the store took each pair of values::
+
+    register reset sweep from the command transfer: reset values at -16 to 3, old values at 4 to 31
+
+SIG_BASE_HI stays 0 in the sweep, because every entry must lie in the L2
+model's 1 MiB, so the sweep cannot show a store that takes the old
+SIG_BASE_LO with a cleared SIG_BASE_HI.
+
 In the final tree the four-state reset bench (``tests/xprop_tb.sv``) sends a
 third of its register writes to SIG_CONTROL, so that some of its stores run
 with skip enabled, and it takes the AR and AW payloads of its L2 stub at the
@@ -425,9 +471,9 @@
    * - ``+test=signature_resets``
      - a store cut by ``rst_n`` alone at seven points and by both resets at
        two, the Murphi counterexamples with a core reset, ``s_axil_aresetn``
-       alone in a store's write pass, then each reset alone and both at
-       their minimum lengths with first accesses and a signed store after
-       them
+       alone in a store's write pass, the register reset sweep (three
+       settings of 48 offsets), then each reset alone and both at their
+       minimum lengths with first accesses and a signed store after them
    * - ``+test=workload +skip``
      - the sustained workload with skip enabled: every store tile of the
        first two phases changed, every other one of the third matching its
@@ -634,6 +680,11 @@
      - each reset alone and both, with first accesses, then the same store
        skipped
      - pass
+   * - register reset sweep
+     - ``s_axil_aresetn`` at its minimum length at 48 offsets in each of
+       three settings: every signature access at the store's entry under
+       the old SIG_BASE, or none and a completion as with skip disabled
+     - pass
    * - workload, skip enabled
      - ``tile_cycles`` 134 (compressed loads 133.2), ``blend_read_cycles``
        6, 5 of 40 stores skipped; alternating stream 222.1 cycles a store
@@ -652,6 +703,24 @@
 check also failed on a workload whose matching entries stood over memory
 that did not hold their data.
 
+The register reset sweep ran on the drop's RTL with its last patch
+(``eco/07-skip-enable.patch``), where the twelve runs of the design bench pass in
+sign-off's bench check and ``+test=signature_resets`` takes 66,161 cycles.
+That run also passes in four states (``make bench-4state``).
+Without that patch the sequencer
+took the skip enable through two registers and the entry address through
+one, the sweep fails at offset 3 from the command transfer, with and
+without ``m_axi_arready`` held low, and at offset -5 behind two stores. At
+each of these the store presents its signature read at 0x2520, which is
+SIG_BASE 0 plus 32 x 0x0129. The RTL of this drop gives the store the reset
+values at both offsets. Two more
+changed copies of the sequencer make the other sweep checks fail. Stores of
+tile 0x0129 that take the enable and base of 16 cycles earlier present
+signature reads after cycle b at offsets -12 to -5 from the command
+transfer. Stores of tile 0x0129 that never take skip present a data address
+before cycle b with no signature read, in the store without a reset and
+first at offset 21.
+
 Mutant of the drop's store engine
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
diff -ruN a/tb/tlsu_tb.sv b/tb/tlsu_tb.sv
--- a/tb/tlsu_tb.sv	2026-12-26 09:11:56.739499208 +0000
+++ b/tb/tlsu_tb.sv	2026-12-26 10:27:28.520371191 +0000
@@ -2097,6 +2097,214 @@
     check_entry(tile, u_model.entry_value(signature_of(store_y)));
   endtask
 
+  // REGISTER RESET AROUND A DISPATCH
+  // While a sweep runs, every ID 1 and ID 2 access must address the entry
+  // of one of its stores under the SIG_BASE that the reset clears. A store
+  // whose command is transferred in cycle b or later must make none, and the
+  // first data address, when presented before cycle b, must follow a
+  // signature read.
+  localparam int SWEEP_PLAIN = 0;
+  localparam int SWEEP_AR_HELD = 1;     // m_axi_arready low around the command
+  localparam int SWEEP_BEHIND = 2;      // behind two stores in flight
+
+  longint sweep_entries [$];            // empty outside a sweep
+  string  sweep_name;
+  longint sweep_transfer;               // of the latest command
+  longint sweep_completion;             // first completion handed over
+  longint sweep_first_low;              // cycle ending at the first edge that samples s_axil_aresetn low
+  longint sweep_b;
+  int     sweep_low_edges;
+  bit     sweep_read_seen;
+  bit     sweep_data_seen;
+  bit     sweep_fault;
+
+  task automatic sweep_fail(string reason);
+    sweep_fault = 1;
+    fail($sformatf("%s: %s", sweep_name, reason));
+  endtask
+
+  task automatic sweep_signature_access(string what, logic [39:0] address);
+    bit known = 0;
+    foreach (sweep_entries[i]) if (longint'(address) == sweep_entries[i]) known = 1;
+    if (!known) begin
+      sweep_fail($sformatf("%s at %h, outside the table (entry %h)", what, address, sweep_entries[sweep_entries.size() - 1]));
+    end else if (sweep_b >= 0 && sweep_transfer >= sweep_b) begin
+      sweep_fail($sformatf("%s after the command transfer in cycle %0d, cycle b being %0d", what, sweep_transfer, sweep_b));
+    end
+  endtask
+
+  always @(posedge clk) begin
+    if (rst_n && sweep_entries.size() != 0) begin
+      if (cmd_valid && cmd_ready) sweep_transfer = cycle;
+      if (cpl_valid && cpl_ready && sweep_completion < 0) sweep_completion = cycle;
+      if (clk_reg_phase === 1'b1 && s_axil_aresetn === 1'b0) begin
+        sweep_low_edges++;
+        if (sweep_low_edges == 1) sweep_first_low = cycle;
+        if (sweep_low_edges == 2) sweep_b = cycle + 1;
+      end
+      if (!sweep_fault && m_axi_arvalid && m_axi_arid == 4'd2) begin
+        sweep_read_seen = 1;
+        sweep_signature_access("signature read", m_axi_araddr);
+      end
+      if (!sweep_fault && m_axi_awvalid && m_axi_awid == 4'd1) sweep_signature_access("entry write", m_axi_awaddr);
+      if (!sweep_fault && m_axi_awvalid && m_axi_awid == 4'd0 && !sweep_data_seen) begin
+        sweep_data_seen = 1;
+        if (!sweep_read_seen && (sweep_b < 0 || cycle < sweep_b)) begin
+          sweep_fail($sformatf("data address in cycle %0d, before cycle b, with no signature read", cycle));
+        end
+      end
+    end
+  end
+
+  // One store of a sweep, with s_axil_aresetn low across exactly three
+  // edges, the first of them offset core cycles after the reference: the
+  // command transfer, or behind two stores the first completion. The reset
+  // is planned in a cycle that ends on an edge, so the edge after that one
+  // is the first to sample it. A reference that comes delay cycles after the
+  // commands are pushed, as measured with no reset (calibrate set), gives
+  // the cycles from the push to the plan.
+  task automatic register_reset_store(logic [127:0] store, int setting, int offset, bit calibrate, inout int delay,
+                                      output string outcome);
+    logic [127:0] ahead [2];
+    int gap = delay + offset - 2;
+    int push_at = calibrate ? 0 : gap < 0 ? -gap : gap % 2;
+    int plan_at = calibrate ? -1 : gap < 0 ? 0 : gap + push_at;
+    int count = setting == SWEEP_BEHIND ? 3 : 1;
+    int n;
+    longint start;
+    longint reference;
+    bit planned = 0;
+    bit taken = calibrate;
+    bit cut = 0;
+    ahead[0] = command(1, 0, 1, 0, 1, 0, 64'hA4000, 0, 16'h012A);
+    ahead[1] = command(1, 0, 1, 0, 1, 0, 64'hA8000, 0, 16'h012B);
+    signature_setup(1, SIGNATURE_TABLE);
+    sweep_entries.delete();
+    if (setting == SWEEP_BEHIND) begin
+      for (int k = 0; k < 2; k++) begin
+        poke_entry(u_model.f_tile(ahead[k]), '0);
+        sweep_entries.push_back(entry_of(u_model.f_tile(ahead[k])));
+      end
+    end
+    poke_entry(u_model.f_tile(store), '0);
+    sweep_entries.push_back(entry_of(u_model.f_tile(store)));
+    n = u_model.command_count + count - 1;
+    sweep_name = calibrate ? "register reset sweep, store without a reset" : $sformatf("register reset at offset %0d", offset);
+    sweep_transfer = -1;
+    sweep_completion = -1;
+    sweep_first_low = -1;
+    sweep_b = -1;
+    sweep_low_edges = 0;
+    sweep_read_seen = 0;
+    sweep_data_seen = 0;
+    sweep_fault = 0;
+    if (setting == SWEEP_AR_HELD) u_l2.ar_stall = 100;
+    while (clk_reg_phase !== 1'b1) step();
+    start = cycle;
+
+    for (int i = 0; ; i++) begin
+      reference = setting == SWEEP_BEHIND ? sweep_completion : sweep_transfer;
+      if (taken && u_regs.aresetn && reference >= 0 && u_model.command_count > n && cycle > reference + 40) break;
+      if (i == push_at) begin
+        if (setting == SWEEP_BEHIND) begin
+          u_command.push(ahead[0]);
+          u_command.push(ahead[1]);
+        end
+        u_command.push(store);
+      end
+      if (i == plan_at) begin
+        u_regs.aresetn_plan = 0;
+        planned = 1;
+      end
+      if (sweep_low_edges >= 2 && !taken) begin
+        if (sweep_b != cycle) fail($sformatf("bench: cycle b %0d seen in cycle %0d", sweep_b, cycle));
+        u_model.register_reset_taken();
+        u_regs.aresetn_plan = 1;
+        taken = 1;
+      end
+      // A store that left the table is cut by a core reset, so that a run
+      // with +keep_going goes on and names every failing offset.
+      if (sweep_fault && !cut) begin
+        core_reset(8);
+        cut = 1;
+        if (u_model.command_count <= n) fail("bench: a register reset sweep was cut before its commands were sent");
+        break;
+      end
+      if (i > 2000) begin
+        fail("bench: a register reset sweep store did not settle");
+        break;
+      end
+      step();
+    end
+    u_l2.ar_stall = 0;
+    while (cut && planned && (!taken || !u_regs.aresetn)) begin
+      if (sweep_low_edges >= 2 && !taken) begin
+        u_model.register_reset_taken();
+        u_regs.aresetn_plan = 1;
+        taken = 1;
+      end
+      step();
+    end
+    wait_until_copies_idle();
+
+    if (calibrate) begin
+      delay = int'(reference - start) - push_at;
+    end else if (!cut && sweep_first_low - reference != offset) begin
+      fail($sformatf("bench: register reset meant for offset %0d came at %0d", offset, sweep_first_low - reference));
+    end
+    foreach (sweep_entries[i]) begin
+      if (u_l2.memory[sweep_entries[i] >> 5] !== u_model.memory[sweep_entries[i] >> 5]) begin
+        fail($sformatf("%s: entry %h is %h, expected %h", sweep_name, sweep_entries[i], u_l2.memory[sweep_entries[i] >> 5],
+                       u_model.memory[sweep_entries[i] >> 5]));
+      end
+    end
+    if (!calibrate) begin
+      reg_read(REG_SIG_CONTROL, 0);
+      reg_read(REG_SIG_BASE_LO, 0);
+    end
+    outcome = cut ? "cut" : u_model.command_signed[n] ? "old values" : "reset values";
+    sweep_entries.delete();
+  endtask
+
+  // An RGBA8 Morton store with s_axil_aresetn swept from well before its
+  // command transfer to well after its dispatch, with m_axi_arready low
+  // around the command and without. Behind two stores in flight the store
+  // waits at the head, and the sweep is centred on the completion that
+  // frees its engine entry.
+  task automatic register_reset_sweep(int positions);
+    logic [127:0] store = command(1, 0, 1, 0, 1, 0, 64'hA0000, 0, 16'h0129);
+    string names [3] = '{"from the command transfer", "from the command transfer, arready low",
+                         "from the completion of the store ahead"};
+    int firsts [3] = '{-16, -16, -24};
+    int first;
+    int last;
+    string outcome;
+    string summary;
+    string run_outcome;
+    int run_first;
+    int delay;
+    for (int setting = SWEEP_PLAIN; setting <= SWEEP_BEHIND; setting++) begin
+      register_reset_store(store, setting, 0, 1, delay, outcome);
+      first = firsts[setting];
+      last = first + positions - 1;
+      summary = "";
+      run_outcome = "";
+      run_first = first;
+      for (int offset = first; offset <= last + 1; offset++) begin
+        if (offset <= last) register_reset_store(store, setting, offset, 0, delay, outcome);
+        if (offset > first && (offset > last || outcome != run_outcome)) begin
+          summary = {summary, summary == "" ? " " : ", ", run_outcome, " at ", $sformatf("%0d", run_first)};
+          if (offset - 1 > run_first) summary = {summary, $sformatf(" to %0d", offset - 1)};
+        end
+        if (offset == first || outcome != run_outcome) begin
+          run_outcome = outcome;
+          run_first = offset;
+        end
+      end
+      $display("register reset sweep %s:%s", names[setting], summary);
+    end
+  endtask
+
   // RUN: SIGNATURE RESETS
   task automatic run_signature_resets();
     logic [127:0] store;
@@ -2137,6 +2345,9 @@
     wait_until_copies_idle();
     expect_status(n, 0, "a store after a register reset, with skip disabled");
 
+    // s_axil_aresetn alone at each offset around a store's dispatch
+    register_reset_sweep(48);
+
     // each reset alone and both together at their minimum lengths, with a
     // signed store and a register access right after
     for (int kind = 0; kind < 3; kind++) begin
diff -ruN a/tb/tlsu_tb_model.sv b/tb/tlsu_tb_model.sv
--- a/tb/tlsu_tb_model.sv	2026-12-26 09:11:56.741022613 +0000
+++ b/tb/tlsu_tb_model.sv	2026-12-26 09:23:07.761359961 +0000
@@ -72,6 +72,7 @@
   longint       signature_base = 0;
   int           hit_mode = HIT_NONE;     // how a blend write to a signed store's planes now counts
   bit           entry_invariant = 1;     // a valid entry must hold the signature of its memory tile
+  int           register_reset_command = 0;  // first command transferred after the latest register reset took effect
   logic [31:0]  crc_table [0:255];
 
   bit           command_signed [0:COMMANDS-1];
@@ -93,6 +94,7 @@
   bit           command_final_taken [0:COMMANDS-1];
   int           command_data_beats [0:COMMANDS-1];   // data W beats transferred
   longint       command_invalid_w_cycle [0:COMMANDS-1];
+  bit           command_sig_presented [0:COMMANDS-1];  // its signature read was presented
 
   // EXPECTED SIGNATURE ACCESSES
   // Matched by entry address, since stores of different entries may take turns.
@@ -529,6 +531,7 @@
     command_final_taken[n] = 0;
     command_data_beats[n] = 0;
     command_invalid_w_cycle[n] = -1;
+    command_sig_presented[n] = 0;
     command_planes[n] = plane_set(w);
     command_low[n] = f_addr(w);
     command_high[n] = range_high(w);
@@ -852,6 +855,7 @@
       end
     end
     if (command < 0) return;
+    command_sig_presented[command] = 1;
     for (int m = first_open; m < command; m++) begin
       if (command_open[m] && command_signed[m] && command_entry[m] == address
           && !(command_skip[m] && command_sig_reads_done[m] != 0)
@@ -870,7 +874,13 @@
     int command = -1;
     int kind = 0;
     if (id == 0) begin
-      if (aw_head != aw_tail) check_signed_data(aw_command[aw_head % RING], tlsu_tb.cycle, "data AW presented");
+      if (aw_head != aw_tail) begin
+        command = aw_command[aw_head % RING];
+        if (command >= 0 && command < register_reset_command && command_signed[command] && !command_sig_presented[command]) begin
+          take_reset_values(command);
+        end
+        check_signed_data(command, tlsu_tb.cycle, "data AW presented");
+      end
       return;
     end
     for (int i = sig_write_head; i < sig_write_tail; i++) begin
@@ -1008,6 +1018,28 @@
     endcase
   endtask
 
+  // REGISTER RESET
+  // Called in cycle b of a register-domain reset, the cycle that starts at
+  // the second edge that samples it low. Later commands take SIG_CONTROL and
+  // SIG_BASE at 0. A store transferred earlier was issued with the old values
+  // and may still take the reset ones, which shows when it presents a data
+  // address before any signature read.
+  task automatic register_reset_taken();
+    signature_enable = 0;
+    signature_base = 0;
+    register_reset_command = command_count;
+  endtask
+
+  task automatic take_reset_values(int n);
+    command_signed[n] = 0;
+    for (int i = sig_read_head; i < sig_read_tail; i++) if (sig_read_command[i % RING] == n) sig_read_taken[i % RING] = 1;
+    while (sig_read_head != sig_read_tail && sig_read_taken[sig_read_head % RING]) sig_read_head++;
+    for (int i = sig_write_head; i < sig_write_tail; i++) if (sig_write_command[i % RING] == n) sig_write_taken[i % RING] = 1;
+    while (sig_write_head != sig_write_tail && sig_write_taken[sig_write_head % RING]) sig_write_head++;
+    command_sig_writes[n] = 0;
+    set_entry(command_entry[n], command_entry_old[n]);
+  endtask
+
   // COMPLETION AND RESET
   task automatic complete(int n);
     if (watch >= 0 && command_planes[n][watch >> 8]) $display("watch %0d: command %0d completes", tlsu_tb.cycle, n);
