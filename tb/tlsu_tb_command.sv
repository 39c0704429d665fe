// Command driver and completion checker.
module tlsu_tb_command (
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_op,
  output logic        cmd_slot,
  output logic [1:0]  cmd_plane,
  output logic [1:0]  cmd_format,
  output logic        cmd_morton,
  output logic        cmd_compressed,
  output logic [39:0] cmd_addr,
  output logic [15:0] cmd_pitch,
  output logic [15:0] cmd_tile_id,
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [15:0] cpl_tile_id,
  input  logic [1:0]  cpl_status
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE = 1024;
  localparam int STREAMS = 8;
  localparam int LOG = 64;

  // SETTINGS
  int cpl_stall = 0;              // percent of cycles with cpl_ready low
  bit hold_cpl = 0;               // keep cpl_ready low

  // COMMANDS TO SEND
  // Bits [127:120] of a queued word name a stream for the throughput figures.
  logic [127:0] send [0:QUEUE-1];
  int send_head;
  int send_tail;
  int gap;

  // COMPLETIONS EXPECTED, BY DIRECTION
  int expected [0:1][0:QUEUE-1];
  int expected_stream [0:1][0:QUEUE-1];
  int expected_head [0:1];
  int expected_tail [0:1];

  // FIGURES
  int     stream_count [0:STREAMS-1];
  longint stream_cycle [0:STREAMS-1][0:LOG-1];
  int     sent;
  int     completed;
  int     status_count [0:3];
  int     okay_count [0:1];        // as LOAD_COUNT and STORE_COUNT count them
  int     error_count;
  logic [17:0] last_error;
  logic [127:0] current;

  logic        cpl_wait;
  logic [17:0] cpl_payload;

  initial begin
    cmd_valid = 0;
    cpl_ready = 0;
    {cmd_op, cmd_slot, cmd_plane, cmd_format, cmd_morton, cmd_compressed, cmd_addr, cmd_pitch, cmd_tile_id} = '0;
    send_head = 0;
    send_tail = 0;
    gap = 0;
    sent = 0;
    completed = 0;
    cpl_wait = 0;
    clear_expected();
    for (int s = 0; s < STREAMS; s++) stream_count[s] = 0;
    for (int s = 0; s < 4; s++) status_count[s] = 0;
    clear_counts();
  end

  task automatic clear_counts();
    okay_count[0] = 0;
    okay_count[1] = 0;
    error_count = 0;
    last_error = 0;
  endtask

  task automatic clear_expected();
    for (int d = 0; d < 2; d++) begin
      expected_head[d] = 0;
      expected_tail[d] = 0;
    end
  endtask

  task automatic push(logic [127:0] word);
    send[send_tail % QUEUE] = word;
    send_tail++;
  endtask

  task automatic drop_unsent();
    send_head = send_tail;
  endtask

  function automatic int outstanding();
    return (send_tail - send_head) + (cmd_valid ? 1 : 0) + (expected_tail[0] - expected_head[0])
           + (expected_tail[1] - expected_head[1]);
  endfunction

  function automatic int in_flight(int direction);
    return expected_tail[direction] - expected_head[direction];
  endfunction

  function automatic int unsent();
    return (send_tail - send_head) + (cmd_valid ? 1 : 0);
  endfunction

  // Mean interval between completions of one stream, after its first two.
  function automatic real stream_interval(int s);
    int n = stream_count[s] > LOG ? LOG : stream_count[s];
    if (n < 4) return 0.0;
    return real'(stream_cycle[s][n - 1] - stream_cycle[s][1]) / real'(n - 2);
  endfunction

  task automatic take_completion(logic [15:0] tile, logic [1:0] status);
    int direction = -1;
    int index;
    bit match [0:1];
    for (int d = 0; d < 2; d++) begin
      match[d] = 0;
      if (expected_head[d] != expected_tail[d]) begin
        index = expected[d][expected_head[d] % QUEUE];
        match[d] = tlsu_tb.u_model.f_tile(tlsu_tb.u_model.command_word[index]) == int'(tile);
      end
    end
    if (match[0] && match[1]) begin
      index = expected[1][expected_head[1] % QUEUE];
      direction = tlsu_tb.u_model.command_status[index] == status ? 1 : 0;
    end else if (match[0]) begin
      direction = 0;
    end else if (match[1]) begin
      direction = 1;
    end
    if (direction < 0) begin
      tlsu_tb.fail($sformatf("completion of tile %h (status %0d) is not the oldest open load or store", tile, status));
      return;
    end
    index = expected[direction][expected_head[direction] % QUEUE];
    if (tlsu_tb.u_model.command_status[index] != status) begin
      tlsu_tb.fail($sformatf("tile %h (command %0d, %s) completed with status %0d, expected %0d", tile, index,
                             direction ? "store" : "load", status, tlsu_tb.u_model.command_status[index]));
    end
    if (tlsu_tb.case_status_valid[index % 4096] && tlsu_tb.case_status[index % 4096] != status) begin
      tlsu_tb.fail($sformatf("tile %h completed with status %0d, the case expects %0d", tile, status,
                             tlsu_tb.case_status[index % 4096]));
    end
    begin
      int s = expected_stream[direction][expected_head[direction] % QUEUE];
      if (stream_count[s] < LOG) stream_cycle[s][stream_count[s]] = tlsu_tb.cycle;
      stream_count[s]++;
    end
    expected_head[direction]++;
    completed++;
    status_count[status]++;
    if (status == 2'd0) okay_count[direction]++;
    if (status == 2'd1 || status == 2'd2) begin
      error_count++;
      last_error = {status, tile};
    end
    tlsu_tb.u_model.complete(index);
  endtask

  // Handshakes are judged with the sampled rst_n. Outputs for the coming
  // cycle follow the reset planned for it, so that a request can be
  // presented in the first cycle after a reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_wait = 0;
    end else begin
      // completion
      if (cpl_wait && (!cpl_valid || cpl_payload != {cpl_tile_id, cpl_status})) begin
        tlsu_tb.fail("completion changed while waiting for cpl_ready");
      end
      if (cpl_valid && cpl_ready) take_completion(cpl_tile_id, cpl_status);
      cpl_wait = cpl_valid && !cpl_ready;
      cpl_payload = {cpl_tile_id, cpl_status};

      // command
      if (cmd_valid && cmd_ready) begin
        automatic int index;
        automatic int direction = int'(current[0]);
        tlsu_tb.u_model.issue({8'h00, current[119:0]}, index);
        expected[direction][expected_tail[direction] % QUEUE] = index;
        expected_stream[direction][expected_tail[direction] % QUEUE] = int'(current[127:120]) % STREAMS;
        expected_tail[direction]++;
        if (tlsu_tb.case_mode) begin
          tlsu_tb.case_status[index % 4096] = current[97:96];
          tlsu_tb.case_status_valid[index % 4096] = 1;
          if (tlsu_tb.u_model.command_status[index] != current[97:96]) begin
            tlsu_tb.fail($sformatf("bench model expects status %0d for command %0d, the case file %0d",
                                   tlsu_tb.u_model.command_status[index], index, current[97:96]));
          end
        end
        sent++;
        gap = 0;
      end
    end

    if (!tlsu_tb.rst_n_plan) begin
      cmd_valid <= 0;
      cpl_ready <= 0;
      gap = 0;
    end else begin
      cpl_ready <= !hold_cpl && !(($urandom % 100) < cpl_stall);
      if (!(rst_n && cmd_valid && !cmd_ready)) begin
        if (send_head != send_tail && gap >= int'(send[send_head % QUEUE][95:80])) begin
          automatic logic [127:0] word = send[send_head % QUEUE];
          send_head++;
          current <= word;
          cmd_valid <= 1;
          cmd_op <= word[0];
          cmd_slot <= word[1];
          cmd_plane <= word[3:2];
          cmd_format <= word[5:4];
          cmd_morton <= word[6];
          cmd_compressed <= word[7];
          cmd_addr <= word[47:8];
          cmd_pitch <= word[63:48];
          cmd_tile_id <= word[79:64];
        end else begin
          cmd_valid <= 0;
          gap++;
        end
      end
    end
  end

endmodule
