// Reference model of the tile buffer, the L2 memory and the command rules.
module tlsu_tb_model;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMORY_BEATS = 32768;
  localparam longint MEMORY_END = 64'h100000;
  localparam int COMMANDS = 4096;
  localparam int RING = 4096;

  // Loop bounds are variables so that the simulator compiles loops, not copies of their bodies.
  int tile = 32;
  int blocks = 64;
  int beat_bytes = 32;
  int words = 2048;

  // SHADOWS
  logic [255:0] memory [0:MEMORY_BEATS-1];
  logic [31:0]  memory_known [0:MEMORY_BEATS-1];  // one bit per byte
  logic [127:0] buffer [0:2047];
  logic [3:0]   buffer_known [0:2047];            // one bit per pixel

  // COMMAND TABLE
  logic [127:0] command_word [0:COMMANDS-1];
  logic [1:0]   command_status [0:COMMANDS-1];
  logic [7:0]   command_planes [0:COMMANDS-1];   // bit {slot, plane}
  longint       command_low [0:COMMANDS-1];
  longint       command_high [0:COMMANDS-1];
  int           command_reads [0:COMMANDS-1];    // AR bursts, both IDs
  int           command_writes [0:COMMANDS-1];   // AW bursts
  int           command_reads_done [0:COMMANDS-1];
  int           command_writes_done [0:COMMANDS-1];
  bit           command_open [0:COMMANDS-1];
  bit           command_forgotten [0:COMMANDS-1]; // its whole effect is already held undefined
  longint       command_done_cycle [0:COMMANDS-1];
  int           command_count;
  int           first_open;

  // EXPECTED BURSTS
  longint ar0_addr [0:RING-1];
  int     ar0_len [0:RING-1];
  int     ar0_command [0:RING-1];
  int     ar0_slice [0:RING-1];
  int     ar0_step [0:RING-1];
  int     ar0_head;
  int     ar0_tail;
  longint ar1_addr [0:RING-1];
  int     ar1_command [0:RING-1];
  int     ar1_head;
  int     ar1_tail;
  longint aw_addr [0:RING-1];
  int     aw_len [0:RING-1];
  int     aw_command [0:RING-1];
  int     aw_slice [0:RING-1];
  int     aw_step [0:RING-1];
  int     aw_head;
  int     aw_tail;

  int watch = -1;   // +watch_word=N traces one buffer word

  initial begin
    void'($value$plusargs("watch_word=%h", watch));
    command_count = 0;
    first_open = 0;
    clear_bursts();
    for (int i = 0; i < MEMORY_BEATS; i++) memory_known[i] = '0;
    for (int w = 0; w < words; w++) buffer_known[w] = 4'h0;
  end

  // FIELDS
  function automatic bit f_op(logic [127:0] w);
    return w[0];
  endfunction

  function automatic int f_slot(logic [127:0] w);
    return int'(w[1]);
  endfunction

  function automatic int f_plane(logic [127:0] w);
    return int'(w[3:2]);
  endfunction

  function automatic int f_format(logic [127:0] w);
    return int'(w[5:4]);
  endfunction

  function automatic bit f_morton(logic [127:0] w);
    return w[6];
  endfunction

  function automatic bit f_compressed(logic [127:0] w);
    return w[7];
  endfunction

  function automatic longint f_addr(logic [127:0] w);
    return longint'(w[47:8]);
  endfunction

  function automatic longint f_pitch(logic [127:0] w);
    return longint'(w[63:48]);
  endfunction

  function automatic int f_tile(logic [127:0] w);
    return int'(w[79:64]);
  endfunction

  function automatic int pixel_bytes(int format);
    case (format)
      2: return 2;
      3: return 8;
      default: return 4;
    endcase
  endfunction

  function automatic longint interleave(int x, int y, int bits);
    longint value = 0;
    for (int i = 0; i < bits; i++) begin
      value |= longint'((x >> i) & 1) << (2 * i);
      value |= longint'((y >> i) & 1) << (2 * i + 1);
    end
    return value;
  endfunction

  // LEGALITY AND RANGES
  function automatic bit illegal(logic [127:0] w);
    int bpp = pixel_bytes(f_format(w));
    longint row = 32 * bpp;
    if (f_compressed(w) && f_op(w)) return 1;
    if (f_compressed(w) && f_format(w) >= 2) return 1;
    if (f_format(w) == 3 && f_plane(w) == 3) return 1;
    if (f_compressed(w)) return (f_addr(w) % 64) != 0;
    if (f_morton(w)) return (f_addr(w) % (16 * bpp)) != 0;
    return (f_addr(w) % row) != 0 || (f_pitch(w) % row) != 0;
  endfunction

  function automatic logic [7:0] plane_set(logic [127:0] w);
    logic [7:0] set = 0;
    int index = f_slot(w) * 4 + f_plane(w);
    set[index] = 1'b1;
    if (f_format(w) == 3 && f_plane(w) < 3) set[index + 1] = 1'b1;
    return set;
  endfunction

  function automatic longint range_high(logic [127:0] w);
    int bpp = pixel_bytes(f_format(w));
    if (f_compressed(w)) return f_addr(w) + 4159;
    if (f_morton(w)) return f_addr(w) + 1024 * bpp - 1;
    return f_addr(w) + 31 * f_pitch(w) + 32 * bpp - 1;
  endfunction

  function automatic bit bus_error(longint address);
    if (address >= MEMORY_END) return 1;
    return address >= tlsu_tb.u_l2.slave_error_low && address <= tlsu_tb.u_l2.slave_error_high;
  endfunction

  function automatic bit share_memory(int a, int b);
    return command_low[a] <= command_high[b] && command_low[b] <= command_high[a];
  endfunction

  // MEMORY ACCESS
  function automatic logic [7:0] memory_byte(longint address);
    if (address >= MEMORY_END || address < 0) return 8'h00;
    return memory[address >> 5][(address & 31) * 8 +: 8];
  endfunction

  function automatic bit memory_byte_known(longint address);
    if (address >= MEMORY_END || address < 0) return 1'b1;
    return memory_known[address >> 5][address & 31];
  endfunction

  task automatic set_memory_byte(longint address, logic [7:0] value, bit known);
    if (address < MEMORY_END && address >= 0) begin
      memory[address >> 5][(address & 31) * 8 +: 8] = value;
      memory_known[address >> 5][address & 31] = known;
    end
  endtask

  function automatic logic [63:0] memory_bytes(longint address, int count);
    logic [63:0] value = 0;
    for (int i = 0; i < count; i++) value[8 * i +: 8] = memory_byte(address + i);
    return value;
  endfunction

  function automatic bit memory_bytes_known(longint address, int count);
    for (int i = 0; i < count; i++) if (!memory_byte_known(address + i)) return 0;
    return 1;
  endfunction

  // BUFFER ACCESS
  function automatic int word_index(int slot, int plane, int x, int y);
    return (slot << 10) | (plane << 8) | ((y >> 1) << 4) | (x >> 1);
  endfunction

  function automatic int lane_index(int x, int y);
    return (y & 1) * 2 + (x & 1);
  endfunction

  task automatic set_pixel(int slot, int plane, int x, int y, logic [31:0] value, bit known);
    int w = word_index(slot, plane, x, y);
    int lane = lane_index(x, y);
    buffer[w][32 * lane +: 32] = value;
    buffer_known[w][lane] = known;
  endtask

  function automatic logic [31:0] get_pixel(int slot, int plane, int x, int y);
    return buffer[word_index(slot, plane, x, y)][32 * lane_index(x, y) +: 32];
  endfunction

  function automatic bit pixel_known(int slot, int plane, int x, int y);
    return buffer_known[word_index(slot, plane, x, y)][lane_index(x, y)];
  endfunction

  // PIXEL CONVERSION
  function automatic logic [31:0] unpack565(logic [15:0] v);
    logic [7:0] r = {v[15:11], v[15:13]};
    logic [7:0] g = {v[10:5], v[10:9]};
    logic [7:0] b = {v[4:0], v[4:2]};
    return {8'hFF, b, g, r};
  endfunction

  function automatic int round_scale(int value, int top);
    int t = value * top + 127;
    return (t + 1 + (t >> 8)) >> 8;
  endfunction

  function automatic logic [15:0] pack565(logic [31:0] p);
    logic [4:0] r = 5'(round_scale(int'(p[7:0]), 31));
    logic [5:0] g = 6'(round_scale(int'(p[15:8]), 63));
    logic [4:0] b = 5'(round_scale(int'(p[23:16]), 31));
    return {r, g, b};
  endfunction

  function automatic longint pixel_address(logic [127:0] w, int x, int y);
    int bpp = pixel_bytes(f_format(w));
    if (f_morton(w)) return f_addr(w) + interleave(x, y, 5) * bpp;
    return f_addr(w) + y * f_pitch(w) + x * bpp;
  endfunction

  // BURST RINGS
  task automatic clear_bursts();
    ar0_head = 0;
    ar0_tail = 0;
    ar1_head = 0;
    ar1_tail = 0;
    aw_head = 0;
    aw_tail = 0;
  endtask

  task automatic push_ar0(longint address, int len, int command, int slice, int step);
    ar0_addr[ar0_tail % RING] = address;
    ar0_len[ar0_tail % RING] = len;
    ar0_command[ar0_tail % RING] = command;
    ar0_slice[ar0_tail % RING] = slice;
    ar0_step[ar0_tail % RING] = step;
    ar0_tail++;
    command_reads[command]++;
  endtask

  task automatic push_aw(longint address, int len, int command, int slice, int step);
    aw_addr[aw_tail % RING] = address;
    aw_len[aw_tail % RING] = len;
    aw_command[aw_tail % RING] = command;
    aw_slice[aw_tail % RING] = slice;
    aw_step[aw_tail % RING] = step;
    aw_tail++;
    command_writes[command]++;
  endtask

  function automatic int outstanding_bursts();
    return (ar0_tail - ar0_head) + (ar1_tail - ar1_head) + (aw_tail - aw_head);
  endfunction

  // COMPRESSED BLOCK MODES
  function automatic logic [1:0] block_mode(logic [127:0] w, int block);
    longint header = f_addr(w) + 4096;
    logic [7:0] value = memory_byte(header + block / 4);
    return value[(block % 4) * 2 +: 2];
  endfunction

  function automatic bit header_known(logic [127:0] w);
    return memory_bytes_known(f_addr(w) + 4096, 16);
  endfunction

  function automatic bit reserved_mode(logic [127:0] w);
    for (int k = 0; k < blocks; k++) if (block_mode(w, k) == 2'd3) return 1;
    return 0;
  endfunction

  // LOAD EFFECT
  task automatic apply_load(logic [127:0] w, bit undefined);
    int format = f_format(w);
    int bpp = pixel_bytes(format);
    int slot = f_slot(w);
    int plane = f_plane(w);
    for (int y = 0; y < tile; y++) begin
      for (int x = 0; x < tile; x++) begin
        logic [63:0] value;
        bit known;
        if (f_compressed(w)) begin
          decode_pixel(w, x, y, value, known);
        end else begin
          longint address = pixel_address(w, x, y);
          value = memory_bytes(address, bpp);
          known = memory_bytes_known(address, bpp);
        end
        known = known && !undefined;
        case (format)
          2: set_pixel(slot, plane, x, y, unpack565(value[15:0]), known);
          3: begin
            set_pixel(slot, plane, x, y, value[31:0], known);
            set_pixel(slot, plane + 1, x, y, value[63:32], known);
          end
          default: set_pixel(slot, plane, x, y, value[31:0], known);
        endcase
      end
    end
  endtask

  task automatic decode_pixel(logic [127:0] w, int x, int y, output logic [63:0] value, output bit known);
    int block = (y / 4) * 8 + (x / 4);
    int pixel = 4 * (y % 4) + (x % 4);
    longint base = f_addr(w) + 64 * block;
    logic [1:0] mode = block_mode(w, block);
    value = 0;
    case (mode)
      2'd0: begin
        value[31:0] = memory_bytes(base, 4);
        known = memory_bytes_known(base, 4);
      end
      2'd1: begin
        logic [255:0] beat;
        for (int i = 0; i < beat_bytes; i++) beat[8 * i +: 8] = memory_byte(base + i);
        for (int c = 0; c < 4; c++) begin
          logic [2:0] delta = beat[32 + 3 * (4 * pixel + c) +: 3];
          logic [7:0] extended = {{5{delta[2]}}, delta};
          value[8 * c +: 8] = beat[8 * c +: 8] + extended;
        end
        known = memory_bytes_known(base, 28);
      end
      default: begin
        value[31:0] = memory_bytes(base + 4 * pixel, 4);
        known = memory_bytes_known(base + 4 * pixel, 4);
      end
    endcase
  endtask

  // STORE EFFECT
  task automatic apply_store(logic [127:0] w, bit undefined);
    int format = f_format(w);
    int bpp = pixel_bytes(format);
    int slot = f_slot(w);
    int plane = f_plane(w);
    for (int y = 0; y < tile; y++) begin
      for (int x = 0; x < tile; x++) begin
        longint address = pixel_address(w, x, y);
        logic [63:0] value = 0;
        bit known = pixel_known(slot, plane, x, y);
        case (format)
          2: value[15:0] = pack565(get_pixel(slot, plane, x, y));
          3: begin
            value = {get_pixel(slot, plane + 1, x, y), get_pixel(slot, plane, x, y)};
            known = known && pixel_known(slot, plane + 1, x, y);
          end
          default: value[31:0] = get_pixel(slot, plane, x, y);
        endcase
        for (int i = 0; i < bpp; i++) set_memory_byte(address + i, value[8 * i +: 8], known && !undefined);
      end
    end
  endtask

  task automatic forget_store_pixel(int command, int slot, int plane, int x, int y);
    logic [127:0] w = command_word[command];
    int bpp = pixel_bytes(f_format(w));
    longint address = pixel_address(w, x, y);
    int first = 0;
    int count = bpp;
    if (f_format(w) == 3) begin
      count = 4;
      if (plane != f_plane(w)) first = 4;
    end
    for (int i = first; i < first + count; i++) begin
      set_memory_byte(address + i, memory_byte(address + i), 1'b0);
    end
  endtask

  task automatic forget_planes(logic [127:0] w);
    logic [7:0] set = plane_set(w);
    for (int index = 0; index < 8; index++) begin
      if (set[index]) begin
        for (int q = 0; q < words / 8; q++) buffer_known[(index << 8) | q] = 4'h0;
      end
    end
  endtask

  task automatic forget_store(logic [127:0] w);
    int bpp = pixel_bytes(f_format(w));
    for (int y = 0; y < tile; y++) begin
      for (int x = 0; x < tile; x++) begin
        longint address = pixel_address(w, x, y);
        for (int i = 0; i < bpp; i++) set_memory_byte(address + i, memory_byte(address + i), 1'b0);
      end
    end
  endtask

  // ISSUE
  // Every effect is applied when the command is transferred, in command
  // order, which the ordering rules make equal to the unit's own order.
  task automatic issue(logic [127:0] w, output int n);
    int bpp = pixel_bytes(f_format(w));
    int row_beats = bpp;
    int block_beats = bpp / 2;
    bit error = 0;
    n = command_count;
    if (n >= COMMANDS) begin
      tlsu_tb.fail("bench command table is full");
      n = 0;
      return;
    end
    command_count++;
    command_word[n] = w;
    command_reads[n] = 0;
    command_writes[n] = 0;
    command_reads_done[n] = 0;
    command_writes_done[n] = 0;
    command_open[n] = 1;
    command_forgotten[n] = 0;
    command_done_cycle[n] = 0;
    command_planes[n] = plane_set(w);
    command_low[n] = f_addr(w);
    command_high[n] = range_high(w);
    if (illegal(w)) begin
      command_status[n] = 2'd1;
      command_planes[n] = 0;
      command_low[n] = 1;
      command_high[n] = 0;
      return;
    end
    if (f_compressed(w)) begin
      if (!header_known(w)) tlsu_tb.fail($sformatf("bench: header of command %0d is not known", n));
      ar1_addr[ar1_tail % RING] = f_addr(w) + 4096;
      ar1_command[ar1_tail % RING] = n;
      ar1_tail++;
      command_reads[n]++;
      error = bus_error(f_addr(w) + 4096);
      if (reserved_mode(w)) begin
        command_status[n] = 2'd1;
        command_planes[n] = 0;
        return;
      end
      for (int k = 0; k < blocks; k++) begin
        longint address = f_addr(w) + 64 * k;
        push_ar0(address, block_mode(w, k) == 2'd2 ? 1 : 0, n, k % 8, 0);
        if (bus_error(address)) error = 1;
      end
    end else begin
      for (int i = 0; i < (f_morton(w) ? blocks : tile); i++) begin
        longint address;
        int len;
        int slice;
        int step;
        if (f_morton(w)) begin
          int bx = i % 8;
          int by = i / 8;
          address = f_addr(w) + interleave(bx, by, 3) * 16 * bpp;
          len = block_beats - 1;
          slice = bx;
          step = 0;
        end else begin
          address = f_addr(w) + i * f_pitch(w);
          len = row_beats - 1;
          slice = 0;
          step = 8 / bpp;
        end
        if (bus_error(address)) error = 1;
        if (f_op(w)) push_aw(address, len, n, slice, step);
        else push_ar0(address, len, n, slice, step);
      end
    end
    command_status[n] = error ? 2'd2 : 2'd0;
    if (watch >= 0 && command_planes[n][watch >> 8]) begin
      $display("watch %0d: command %0d %h status %0d", tlsu_tb.cycle, n, w, command_status[n]);
    end
    if (f_op(w)) apply_store(w, error);
    else apply_load(w, error);
  endtask

  // COMPLETION AND RESET
  task automatic complete(int n);
    if (watch >= 0 && command_planes[n][watch >> 8]) $display("watch %0d: command %0d completes", tlsu_tb.cycle, n);
    command_open[n] = 0;
    command_done_cycle[n] = tlsu_tb.cycle;
    while (first_open < command_count && !command_open[first_open]) first_open++;
  endtask

  task automatic abandon_all();
    for (int n = first_open; n < command_count; n++) begin
      if (command_open[n]) begin
        if (command_status[n] != 2'd1) begin
          if (f_op(command_word[n])) forget_store(command_word[n]);
          else forget_planes(command_word[n]);
        end
        command_open[n] = 0;
        command_done_cycle[n] = tlsu_tb.cycle;
      end
    end
    first_open = command_count;
    clear_bursts();
  endtask

  task automatic show_open();
    for (int n = first_open >= 4 ? first_open - 4 : 0; n < command_count; n++) begin
      if (command_open[n] || n < first_open) begin
        $display("open command %0d: %h, %0d of %0d reads and %0d of %0d write responses", n, command_word[n],
                 command_reads_done[n], command_reads[n], command_writes_done[n], command_writes[n]);
      end
    end
  endtask

  function automatic int open_commands();
    int count = 0;
    for (int n = first_open; n < command_count; n++) if (command_open[n]) count++;
    return count;
  endfunction

  // A command still counts as in flight in the cycle of its completion
  // transfer, so a blend read in that cycle is not judged.
  function automatic bit in_flight(int n);
    return command_open[n] || command_done_cycle[n] >= tlsu_tb.cycle;
  endfunction

  function automatic bit load_covers(int index);
    for (int n = first_open > 8 ? first_open - 8 : 0; n < command_count; n++) begin
      if (in_flight(n) && !f_op(command_word[n]) && command_planes[n][index]) return 1;
    end
    return 0;
  endfunction

  // BLEND ACCESS
  // A blend write that races a copy leaves undefined data behind, and every
  // later copy in flight that reads that data passes the doubt on.
  task automatic propagate(int first, longint low, longint high, logic [7:0] planes);
    for (int m = first; m < command_count; m++) begin
      if (!in_flight(m) || command_status[m] == 2'd1) continue;
      if (!f_op(command_word[m])) begin
        if (command_low[m] <= high && low <= command_high[m]) begin
          if (!command_forgotten[m]) forget_planes(command_word[m]);
          command_forgotten[m] = 1;
          planes |= command_planes[m];
        end
      end else if ((command_planes[m] & planes) != 0) begin
        if (!command_forgotten[m]) forget_store(command_word[m]);
        command_forgotten[m] = 1;
        if (command_low[m] < low) low = command_low[m];
        if (command_high[m] > high) high = command_high[m];
      end
    end
  endtask

  task automatic blend_write(int word, logic [127:0] data);
    int index = word >> 8;
    int slot = word >> 10;
    int plane = (word >> 8) & 3;
    int qx = word & 15;
    int qy = (word >> 4) & 15;
    int first_store = -1;
    int first_load = -1;
    buffer[word] = data;
    buffer_known[word] = 4'hF;
    for (int n = first_open > 8 ? first_open - 8 : 0; n < command_count; n++) begin
      if (in_flight(n) && command_planes[n][index]) begin
        if (f_op(command_word[n])) begin
          if (first_store < 0) first_store = n;
          for (int lane = 0; lane < 4; lane++) begin
            forget_store_pixel(n, slot, plane, 2 * qx + (lane & 1), 2 * qy + (lane >> 1));
          end
        end else begin
          if (first_load < 0) first_load = n;
          buffer_known[word] = 4'h0;
        end
      end
    end
    if (first_store >= 0) propagate(first_store + 1, command_low[first_store], command_high[first_store], 8'h00);
    if (first_load >= 0) propagate(first_load + 1, 1, 0, 8'(1 << index));
    if (word == watch) $display("watch %0d: blend write %h known %h", tlsu_tb.cycle, data, buffer_known[word]);
  endtask

  task automatic blend_expect(int word, output logic [127:0] data, output logic [3:0] known);
    data = buffer[word];
    known = load_covers(word >> 8) ? 4'h0 : buffer_known[word];
  endtask

  // BURST CHECKS
  task automatic expect_ar(int id, longint address, int len, output int command, output int slice, output int step);
    command = -1;
    slice = 0;
    step = 0;
    if (id == 1) begin
      if (ar1_head == ar1_tail) begin
        tlsu_tb.fail($sformatf("AR id 1 at %h with no header read expected", address));
        return;
      end
      if (ar1_addr[ar1_head % RING] != address || len != 0) begin
        tlsu_tb.fail($sformatf("header AR at %h len %0d, expected %h len 0", address, len, ar1_addr[ar1_head % RING]));
      end
      command = ar1_command[ar1_head % RING];
      ar1_head++;
    end else begin
      if (ar0_head == ar0_tail) begin
        tlsu_tb.fail($sformatf("AR id 0 at %h with no data read expected", address));
        return;
      end
      if (ar0_addr[ar0_head % RING] != address || ar0_len[ar0_head % RING] != len) begin
        tlsu_tb.fail($sformatf("data AR at %h len %0d, expected %h len %0d (command %0d)", address, len,
                               ar0_addr[ar0_head % RING], ar0_len[ar0_head % RING], ar0_command[ar0_head % RING]));
      end
      command = ar0_command[ar0_head % RING];
      slice = ar0_slice[ar0_head % RING];
      step = ar0_step[ar0_head % RING];
      ar0_head++;
    end
    for (int m = first_open; m < command; m++) begin
      if (command_open[m] && f_op(command_word[m]) && command_status[m] != 2'd1 && share_memory(m, command)
          && command_writes_done[m] < command_writes[m]) begin
        tlsu_tb.fail($sformatf("rule 3: load %0d read %h before store %0d had all write responses", command, address, m));
      end
    end
  endtask

  task automatic expect_aw(longint address, int len, output int command, output int slice, output int step);
    command = -1;
    slice = 0;
    step = 0;
    if (aw_head == aw_tail) begin
      tlsu_tb.fail($sformatf("AW at %h with no write expected", address));
      return;
    end
    if (aw_addr[aw_head % RING] != address || aw_len[aw_head % RING] != len) begin
      tlsu_tb.fail($sformatf("AW at %h len %0d, expected %h len %0d (command %0d)", address, len,
                             aw_addr[aw_head % RING], aw_len[aw_head % RING], aw_command[aw_head % RING]));
    end
    command = aw_command[aw_head % RING];
    slice = aw_slice[aw_head % RING];
    step = aw_step[aw_head % RING];
    aw_head++;
    for (int m = first_open; m < command; m++) begin
      if (command_open[m] && !f_op(command_word[m]) && command_status[m] != 2'd1 && share_memory(m, command)
          && command_reads_done[m] < command_reads[m]) begin
        tlsu_tb.fail($sformatf("rule 4: store %0d wrote %h before load %0d had its last read beat", command, address, m));
      end
      // A store is dispatched only once an earlier load of its slot plane has completed, which is after its last beat.
      if (command_open[m] && !f_op(command_word[m]) && command_status[m] != 2'd1
          && (command_planes[m] & command_planes[command]) != 0 && command_reads_done[m] < command_reads[m]) begin
        tlsu_tb.fail($sformatf("rule 2: store %0d sent its address %h before load %0d had its last read beat", command,
                               address, m));
      end
    end
  endtask

  task automatic read_done(int command);
    if (command >= 0) command_reads_done[command]++;
  endtask

  task automatic write_done(int command);
    if (command >= 0) command_writes_done[command]++;
  endtask

  // A store beat can hold no buffer data before every earlier load that
  // shares a slot plane has taken its last read beat (rule 2).
  task automatic check_store_beat(int command);
    for (int m = first_open; m < command; m++) begin
      if (command_open[m] && !f_op(command_word[m]) && (command_planes[m] & command_planes[command]) != 0
          && command_reads_done[m] < command_reads[m]) begin
        tlsu_tb.fail($sformatf("rule 2: store %0d sent a beat before load %0d completed", command, m));
      end
    end
  endtask

endmodule
