// Blend port agent: reads with a fixed-latency and data check, writes with back-pressure.
module tlsu_tb_blend (
  input  logic         clk,
  input  logic         rst_n,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic         wr_slot,
  output logic [1:0]   wr_plane,
  output logic [7:0]   wr_quad,
  output logic [127:0] wr_data,
  output logic         rd_valid,
  output logic         rd_slot,
  output logic [1:0]   rd_plane,
  output logic [7:0]   rd_quad,
  input  logic         rd_rvalid,
  input  logic [127:0] rd_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 6;
  localparam int QUEUE = 8192;
  localparam int RECENT = 64;

  // SETTINGS
  localparam int MODE_IDLE = 0;
  localparam int MODE_DIRECTED = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_AIMED = 3;
  int mode = MODE_IDLE;
  int read_percent = 0;
  int write_percent = 0;
  logic [7:0] read_planes = 8'hFF;    // slot planes that random reads may use
  logic [7:0] write_planes = 8'hFF;
  int aim_load_delay = 2;             // cycles from an R beat to the reads aimed at its slice
  int focus = -1;                     // bank {slice, qx[0]} that random requests keep to

  // DIRECTED OPERATIONS
  bit           op_read [0:QUEUE-1];
  int           op_read_word [0:QUEUE-1];
  bit           op_expect [0:QUEUE-1];       // the read has a stated result besides the model's
  logic [127:0] op_expect_data [0:QUEUE-1];
  bit           op_write [0:QUEUE-1];
  int           op_write_word [0:QUEUE-1];
  logic [127:0] op_write_data [0:QUEUE-1];
  int           op_head;
  int           op_tail;

  // READS IN FLIGHT
  longint       read_due [0:63];
  int           read_word [0:63];
  logic [127:0] read_data [0:63];
  logic [3:0]   read_known [0:63];
  bit           read_stated [0:63];
  logic [127:0] read_stated_data [0:63];
  int           read_head;
  int           read_tail;

  // RECENT WRITES, FORGOTTEN AT A CORE RESET
  int           recent_word [0:RECENT-1];
  int           recent_count;

  // STATISTICS
  longint reads;
  longint writes;
  longint checked_reads;
  longint same_cycle_pairs;     // read and write of one word in one cycle
  longint next_cycle_pairs;     // read of a word one cycle after its write
  longint write_stall_cycles;
  int     max_latency;
  int     last_write_word;
  bit     zero_fault_seen;          // reported once a run
  longint last_write_cycle;
  longint stated_reads;             // directed reads whose stated result was compared
  longint directed_stalls;          // directed writes held back by blend_wr_ready

  initial begin
    wr_valid = 0;
    rd_valid = 0;
    {wr_slot, wr_plane, wr_quad, wr_data} = '0;
    {rd_slot, rd_plane, rd_quad} = '0;
    op_head = 0;
    op_tail = 0;
    read_head = 0;
    read_tail = 0;
    recent_count = 0;
    reads = 0;
    writes = 0;
    checked_reads = 0;
    same_cycle_pairs = 0;
    next_cycle_pairs = 0;
    write_stall_cycles = 0;
    max_latency = 0;
    last_write_word = -1;
    zero_fault_seen = 0;
    last_write_cycle = -10;
    stated_reads = 0;
    directed_stalls = 0;
  end

  task automatic push(bit read, int rword, bit write, int wword, logic [127:0] data);
    op_read[op_tail % QUEUE] = read;
    op_read_word[op_tail % QUEUE] = rword;
    op_write[op_tail % QUEUE] = write;
    op_write_word[op_tail % QUEUE] = wword;
    op_write_data[op_tail % QUEUE] = data;
    op_expect[op_tail % QUEUE] = 0;
    op_tail++;
  endtask

  // A directed cycle whose read must return the given data, whatever the model says.
  task automatic push_expect(int rword, bit write, int wword, logic [127:0] data, logic [127:0] expect_data);
    push(1, rword, write, wword, data);
    op_expect[(op_tail - 1) % QUEUE] = 1;
    op_expect_data[(op_tail - 1) % QUEUE] = expect_data;
  endtask

  function automatic bit busy();
    return op_head != op_tail || wr_valid || read_head != read_tail;
  endfunction

  function automatic logic [127:0] random_word_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int random_word(logic [7:0] planes);
    int index;
    do index = $urandom % 8; while (!planes[index]);
    if (focus >= 0) return (index << 8) | (($urandom % 16) << 4) | focus;
    return (index << 8) | ($urandom % 256);
  endfunction

  // Aim at the bank that a copy uses when the request reaches the SRAM: the
  // slice of the R beat taken aim_load_delay cycles ago, else of the
  // latest W beat, which the store has just read.
  function automatic int aimed_word(bit toward_store);
    int slice = -1;
    int qx;
    if (!toward_store) slice = tlsu_tb.u_l2.r_slice_history[aim_load_delay - 1];
    if (slice < 0) slice = tlsu_tb.u_l2.w_slice_history[0];
    if (slice < 0) slice = tlsu_tb.u_l2.r_slice_history[0];
    if (slice < 0) slice = $urandom % 8;
    qx = 2 * slice + ($urandom % 2);
    return ((($urandom % 2) << 2 | 3) << 8) | (($urandom % 16) << 4) | qx;
  endfunction

  task automatic forget_recent();
    for (int i = 0; i < RECENT && i < recent_count; i++) begin
      tlsu_tb.u_model.buffer_known[recent_word[i]] = 4'h0;
    end
    recent_count = 0;
  endtask

  bit trace = 0;
  initial trace = $test$plusargs("trace_blend");

  // stated result of the read on the pins, beside rd_valid
  bit           rd_stated = 0;
  logic [127:0] rd_stated_data = '0;

  always @(posedge clk) begin
    automatic longint now = tlsu_tb.cycle;
    automatic bit read_now = 0;
    automatic int read_now_word = 0;
    automatic bit write_next = 0;
    automatic int write_next_word = 0;
    automatic logic [127:0] write_next_data = '0;
    automatic bit read_now_stated = 0;
    automatic logic [127:0] read_now_stated_data = '0;
    if (trace) begin
      $display("blend %0d: rst_n %b wr %b%b %h %h rd %b %h rvalid %b %h", now, rst_n, wr_valid, wr_ready,
               {wr_slot, wr_plane, wr_quad}, wr_data, rd_valid, {rd_slot, rd_plane, rd_quad}, rd_rvalid, rd_rdata);
    end

    if (!rst_n) begin
      // A read that falls due in the first reset cycle may still show.
      if (tlsu_tb.judging && rd_rvalid && !(read_head != read_tail && read_due[read_head % 64] == now)) begin
        tlsu_tb.fail("blend_rd_rvalid during reset with no read due");
      end
      read_head = read_tail;
    end else begin
      // returning data
      if (read_head != read_tail && read_due[read_head % 64] < now) begin
        tlsu_tb.fail("blend read overdue");
        read_head++;
      end
      if (read_head != read_tail && read_due[read_head % 64] == now) begin
        automatic int h = read_head % 64;
        if (!rd_rvalid) begin
          tlsu_tb.fail($sformatf("no blend_rd_rvalid %0d cycles after the read of word %h", LATENCY, read_word[h]));
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (read_known[h][lane] && rd_rdata[32 * lane +: 32] !== read_data[h][32 * lane +: 32]) begin
            tlsu_tb.fail($sformatf("blend read of word %h pixel %0d: %h, expected %h", read_word[h], lane,
                                   rd_rdata[32 * lane +: 32], read_data[h][32 * lane +: 32]));
          end
        end
        if (read_known[h] != 0) checked_reads++;
        if (read_stated[h]) begin
          stated_reads++;
          if (rd_rdata !== read_stated_data[h]) begin
            tlsu_tb.fail($sformatf("directed blend read of word %h returned %h, expected %h", read_word[h], rd_rdata,
                                   read_stated_data[h]));
          end
        end
        if (read_word[h] == tlsu_tb.u_model.watch) begin
          $display("watch %0d: blend read %h expected %h known %h", now, rd_rdata, read_data[h], read_known[h]);
        end
        if (LATENCY > max_latency) max_latency = LATENCY;
        read_head++;
      end else if (rd_rvalid) begin
        tlsu_tb.fail("blend_rd_rvalid with no read due");
      end else if (rd_rdata !== '0 && !zero_fault_seen) begin
        zero_fault_seen = 1;
        tlsu_tb.fail("blend_rd_rdata not zero while blend_rd_rvalid is low");
      end

      // read presented in this cycle, judged before this cycle's write
      if (rd_valid) begin
        automatic int word = {rd_slot, rd_plane, rd_quad};
        automatic logic [127:0] data;
        automatic logic [3:0] known;
        tlsu_tb.u_model.blend_expect(word, data, known);
        if (read_tail - read_head >= 64) tlsu_tb.fail("bench blend read ring overflow");
        read_due[read_tail % 64] = now + LATENCY;
        read_word[read_tail % 64] = word;
        read_data[read_tail % 64] = data;
        read_known[read_tail % 64] = known;
        read_stated[read_tail % 64] = rd_stated;
        read_stated_data[read_tail % 64] = rd_stated_data;
        read_tail++;
        reads++;
        if (wr_valid && wr_ready && word == {wr_slot, wr_plane, wr_quad}) same_cycle_pairs++;
        if (word == last_write_word && last_write_cycle == now - 1) next_cycle_pairs++;
      end

      // write transfer
      if (wr_valid && wr_ready) begin
        automatic int word = {wr_slot, wr_plane, wr_quad};
        tlsu_tb.u_model.blend_write(word, wr_data);
        recent_word[recent_count % RECENT] = word;
        recent_count++;
        writes++;
        last_write_word = word;
        last_write_cycle = now;
      end else if (wr_valid) begin
        write_stall_cycles++;
        if (mode == MODE_DIRECTED) directed_stalls++;
      end
    end

    // NEXT CYCLE
    if (rst_n && wr_valid && !wr_ready) begin
      write_next = 1;
      write_next_word = {wr_slot, wr_plane, wr_quad};
      write_next_data = wr_data;
    end
    if (tlsu_tb.rst_n_plan) begin
      case (mode)
        MODE_DIRECTED: begin
          if (!write_next && op_head != op_tail) begin
            automatic int h = op_head % QUEUE;
            read_now = op_read[h];
            read_now_word = op_read_word[h];
            write_next = op_write[h];
            write_next_word = op_write_word[h];
            write_next_data = op_write_data[h];
            read_now_stated = op_expect[h];
            read_now_stated_data = op_expect_data[h];
            op_head++;
          end
        end
        MODE_RANDOM: begin
          if (($urandom % 100) < read_percent) begin
            read_now = 1;
            read_now_word = random_word(read_planes);
          end
          if (!write_next && ($urandom % 100) < write_percent) begin
            write_next = 1;
            write_next_word = random_word(write_planes);
            // Now and then aim the write at the word just read.
            if (read_now && ($urandom % 4) == 0 && write_planes[read_now_word >> 8]) write_next_word = read_now_word;
            write_next_data = random_word_data();
          end
        end
        MODE_AIMED: begin
          read_now = 1;
          read_now_word = aimed_word(now[0]);
          if (!write_next) begin
            write_next = 1;
            write_next_word = aimed_word(!now[0]);
            write_next_data = random_word_data();
          end
        end
        default: ;
      endcase
    end else begin
      write_next = 0;
    end

    rd_valid <= read_now;
    rd_stated <= read_now && read_now_stated;
    rd_stated_data <= read_now_stated_data;
    {rd_slot, rd_plane, rd_quad} <= 11'(read_now_word);
    wr_valid <= write_next;
    {wr_slot, wr_plane, wr_quad} <= 11'(write_next_word);
    wr_data <= write_next_data;
  end

endmodule
