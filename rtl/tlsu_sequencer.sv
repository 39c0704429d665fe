// Tile sequencer: legality, ordering, in-order dispatch and completions.
module tlsu_sequencer
  import tlsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,        // reset pin, for the completion buffer
  input  logic        scan_en,

  // QUEUE HEAD
  input  logic        head_available,
  input  logic [79:0] head_data,
  output logic        head_pop,

  // DISPATCH
  output logic        load_dispatch,
  output logic        store_dispatch,
  output logic        dispatch_slot,
  output logic [1:0]  dispatch_plane,
  output logic [1:0]  dispatch_format,
  output logic        dispatch_morton,
  output logic        dispatch_compressed,
  output logic [39:5] dispatch_addr,     // beat aligned once legal
  output logic [15:5] dispatch_pitch,

  // HEADER PREFETCH
  output logic        header_prefetch,
  output logic [39:6] header_addr,       // header slot of a compressed load, A + 4096
  input  logic        header_ready,      // the head's header is back

  // ENGINE EVENTS
  input  logic        load_beats_done,   // last read beat of the oldest unflagged load
  input  logic        load_done,
  input  logic [1:0]  load_status,
  input  logic        store_reads_done,  // last pull of the oldest unflagged store
  input  logic        store_done,
  input  logic [1:0]  store_status,

  // COMPLETION PORT
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [15:0] cpl_tile_id,
  output logic [1:0]  cpl_status,
  output logic        cpl_op,

  // STATUS
  output logic        load_busy,
  output logic        store_busy,
  output logic        head_busy
);

  // HEAD REGISTER
  logic        head_valid;
  logic [2:0]  head_age;       // saturates once decode and compares have settled
  logic        head_op;
  logic        head_slot;
  logic [1:0]  head_plane;
  logic [1:0]  head_format;
  logic        head_morton;
  logic        head_compressed;
  logic [39:0] head_addr;
  logic [15:0] head_pitch;
  logic [15:0] head_tile_id;
  logic        head_retire;
  logic        head_prefetched;
  logic        prefetch_go;
  logic        compressed_load;

  assign head_pop = rst_n & head_available & ~head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      head_age        <= '0;
      head_prefetched <= 1'b0;
    end else if (head_pop) begin
      head_valid      <= 1'b1;
      head_age        <= '0;
      head_prefetched <= 1'b0;
    end else begin
      if (prefetch_go) begin
        head_prefetched <= 1'b1;
      end
      if (head_retire) begin
        head_valid <= 1'b0;
      end
      if (head_age != 3'd5) begin
        head_age <= head_age + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      {head_op, head_slot, head_plane, head_format, head_morton, head_compressed,
       head_addr, head_pitch, head_tile_id} <= head_data;
    end
  end

  // DECODE STAGE
  logic        narrow;
  logic        wide;
  logic        row_misaligned;
  logic        morton_misaligned;
  logic        compressed_misaligned;
  logic        misaligned;
  logic        bad_compressed;
  logic [7:0]  planes_touched;
  logic [20:0] row_bytes;
  logic [20:0] span;
  logic        illegal_q;
  logic [7:0]  planes_q;
  logic [20:5] span_q;         // legal spans are whole beats
  logic [21:5] end_low_q;      // low bits of the end address, with their carry
  logic [40:5] end_q;          // first beat after the tile in memory

  assign narrow = (head_format == FORMAT_RGB565);
  assign wide   = (head_format == FORMAT_RGBA16F);

  assign row_misaligned = narrow ? (|head_addr[5:0] | |head_pitch[5:0]) :
                          wide   ? (|head_addr[7:0] | |head_pitch[7:0]) :
                                   (|head_addr[6:0] | |head_pitch[6:0]);
  assign morton_misaligned = narrow ? |head_addr[4:0] :
                             wide   ? |head_addr[6:0] :
                                      |head_addr[5:0];
  assign compressed_misaligned = |head_addr[5:0];

  always_comb begin
    if (head_compressed) begin
      misaligned = compressed_misaligned;
    end else if (head_morton) begin
      misaligned = morton_misaligned;
    end else begin
      misaligned = row_misaligned;
    end
  end

  assign bad_compressed = head_compressed & ((head_op == OP_STORE) | head_format[1]);

  always_comb begin
    planes_touched = 8'b0;
    planes_touched[{head_slot, head_plane}] = 1'b1;
    if (wide) begin
      planes_touched[{head_slot, head_plane + 2'd1}] = 1'b1;
    end
  end

  // Memory span: 31 rows of pitch plus one row, or the whole tile, or blocks and header.
  assign row_bytes = narrow ? 21'd64 : wide ? 21'd256 : 21'd128;

  always_comb begin
    if (head_compressed) begin
      span = 21'd4160;
    end else if (head_morton) begin
      span = narrow ? 21'd2048 : wide ? 21'd8192 : 21'd4096;
    end else begin
      span = {head_pitch, 5'd0} - {5'd0, head_pitch} + row_bytes;
    end
  end

  always_ff @(posedge clk) begin
    illegal_q <= misaligned | bad_compressed | (wide & (head_plane == 2'd3));
    planes_q  <= planes_touched;
    span_q    <= span[20:5];
    end_low_q <= {1'b0, head_addr[20:5]} + {1'b0, span_q};
    end_q     <= {{1'b0, head_addr[39:21]} + {19'd0, end_low_q[21]}, end_low_q[20:5]};
  end

  // TILES IN FLIGHT
  // One table per direction (0 load, 1 store), two entries each, allocated in ring order.
  logic [1:0]  table_valid    [2];
  logic [1:0]  table_flag     [2];   // load: last read beat in; store: last word read
  logic [7:0]  table_planes   [2][2];
  logic [39:5] table_start    [2][2];
  logic [40:5] table_end      [2][2];
  logic [15:0] table_tile_id  [2][2];
  logic        alloc_pointer  [2];
  logic        flag_pointer   [2];
  logic        oldest_pointer [2];
  logic [1:0]  inflight       [2];

  for (genvar d = 0; d < 2; d++) begin : g_inflight
    assign inflight[d] = {1'b0, table_valid[d][0]} + {1'b0, table_valid[d][1]};
  end

  // OTHER DIRECTION'S ENTRIES
  // Only the head dispatches, and it writes its table entry in the cycle it retires, so the
  // entries of the other direction are fixed from the pop of the next head until it retires.
  // They are copied while the head is empty, which keeps the direction select out of the
  // compares and the queue count out of the copy enable. The copy made at the pop stays.
  logic [7:0]  other_planes [2];
  logic [39:5] other_start  [2];
  logic [40:5] other_end    [2];

  always_ff @(posedge clk) begin
    if (!head_valid) begin
      for (int i = 0; i < 2; i++) begin
        other_planes[i] <= table_planes[~head_data[79]][i];
        other_start[i]  <= table_start[~head_data[79]][i];
        other_end[i]    <= table_end[~head_data[79]][i];
      end
    end
  end

  // COMPARE STAGES
  // Legal tiles start and end on 32-byte boundaries, so bits 4:0 are left out. Each compare
  // is split into three parts of 12 bits, joined a cycle later.
  logic [1:0] share_q;
  logic [1:0] overlap_q;
  logic [2:0] start_less  [2];   // per part: head start below the entry's end
  logic [2:1] start_equal [2];
  logic [2:0] end_less    [2];   // per part: entry start below the head's end
  logic [2:1] end_equal   [2];
  logic [1:0] share_early;
  logic [40:5] head_start;
  logic [40:5] entry_start [2];

  assign head_start     = {1'b0, head_addr[39:5]};
  assign entry_start[0] = {1'b0, other_start[0]};
  assign entry_start[1] = {1'b0, other_start[1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < 3; p++) begin
        start_less[i][p] <= (head_start[5 + 12*p +: 12] < other_end[i][5 + 12*p +: 12]);
        end_less[i][p]   <= (entry_start[i][5 + 12*p +: 12] < end_q[5 + 12*p +: 12]);
      end
      for (int p = 1; p < 3; p++) begin
        start_equal[i][p] <= (head_start[5 + 12*p +: 12] == other_end[i][5 + 12*p +: 12]);
        end_equal[i][p]   <= (entry_start[i][5 + 12*p +: 12] == end_q[5 + 12*p +: 12]);
      end
      share_early[i] <= |(planes_q & other_planes[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      share_q[i]   <= share_early[i];
      overlap_q[i] <= (start_less[i][2] | (start_equal[i][2] & (start_less[i][1] |
                       (start_equal[i][1] & start_less[i][0])))) &
                      (end_less[i][2] | (end_equal[i][2] & (end_less[i][1] |
                       (end_equal[i][1] & end_less[i][0]))));
    end
  end

  // DECISION
  logic       settled;
  logic       stall;
  logic [2:0] fifo_count [2];
  logic       room;
  logic       dispatch_go;
  logic       illegal_go;
  logic [1:0] stall_load_head;
  logic [1:0] stall_store_head;

  assign settled = head_valid & (head_age == 3'd5);

  for (genvar i = 0; i < 2; i++) begin : g_stall
    assign stall_load_head[i]  = table_valid[1][i] & ((share_q[i] & ~table_flag[1][i]) | overlap_q[i]);
    assign stall_store_head[i] = table_valid[0][i] & (share_q[i] | (overlap_q[i] & ~table_flag[0][i]));
  end

  assign stall = head_op ? |stall_store_head : |stall_load_head;

  // A tile in flight always owns a completion entry, so the queues never overflow.
  assign room = (inflight[head_op] != 2'd2) &
                ({1'b0, inflight[head_op]} + fifo_count[head_op] < 3'd4);

  // A compressed load at the head reads its header as soon as no ordering rule holds it,
  // even while its engine is full, so that the header is back before the tile ahead of it
  // finishes streaming. It is dispatched once the header is back.
  assign compressed_load = (head_op == OP_LOAD) & head_compressed;
  assign prefetch_go     = settled & ~illegal_q & ~stall & compressed_load & ~head_prefetched;
  assign dispatch_go     = settled & ~illegal_q & room & ~stall & (~compressed_load | header_ready);
  assign illegal_go  = settled & illegal_q & (inflight[head_op] == 2'd0) & (fifo_count[head_op] != 3'd4);
  assign head_retire = dispatch_go | illegal_go;

  // DISPATCH REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_dispatch  <= 1'b0;
      store_dispatch <= 1'b0;
    end else begin
      load_dispatch  <= dispatch_go & (head_op == OP_LOAD);
      store_dispatch <= dispatch_go & (head_op == OP_STORE);
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_go) begin
      dispatch_slot       <= head_slot;
      dispatch_plane      <= head_plane;
      dispatch_format     <= head_format;
      dispatch_morton     <= head_morton;
      dispatch_compressed <= head_compressed;
      dispatch_addr       <= head_addr[39:5];
      dispatch_pitch      <= head_pitch[15:5];
    end
  end

  // HEADER PREFETCH REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_prefetch <= 1'b0;
    end else begin
      header_prefetch <= prefetch_go;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_go) begin
      header_addr <= {head_addr[39:12] + 28'd1, head_addr[11:6]};
    end
  end

  // TABLE UPDATE
  logic       engine_flag [2];
  logic       engine_done [2];
  logic [1:0] engine_status [2];

  assign engine_flag[0]   = load_beats_done;
  assign engine_flag[1]   = store_reads_done;
  assign engine_done[0]   = load_done;
  assign engine_done[1]   = store_done;
  assign engine_status[0] = load_status;
  assign engine_status[1] = store_status;

  for (genvar d = 0; d < 2; d++) begin : g_table
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_valid[d]    <= '0;
        table_flag[d]     <= '0;
        alloc_pointer[d]  <= 1'b0;
        flag_pointer[d]   <= 1'b0;
        oldest_pointer[d] <= 1'b0;
      end else begin
        if (dispatch_go && head_op == d) begin
          table_valid[d][alloc_pointer[d]] <= 1'b1;
          table_flag[d][alloc_pointer[d]]  <= 1'b0;
          alloc_pointer[d]                 <= ~alloc_pointer[d];
        end
        if (engine_flag[d]) begin
          table_flag[d][flag_pointer[d]] <= 1'b1;
          flag_pointer[d]                <= ~flag_pointer[d];
        end
        if (engine_done[d]) begin
          table_valid[d][oldest_pointer[d]] <= 1'b0;
          oldest_pointer[d]                 <= ~oldest_pointer[d];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (dispatch_go && head_op == d) begin
        table_planes[d][alloc_pointer[d]]  <= planes_q;
        table_start[d][alloc_pointer[d]]   <= head_addr[39:5];
        table_end[d][alloc_pointer[d]]     <= end_q;
        table_tile_id[d][alloc_pointer[d]] <= head_tile_id;
      end
    end
  end

  // COMPLETION QUEUES
  // One per direction keeps each direction in command order.
  logic [17:0] fifo_entry [2][4];
  logic [1:0]  fifo_write_pointer [2];
  logic [1:0]  fifo_read_pointer  [2];
  logic        fifo_push [2];
  logic [17:0] fifo_push_data [2];
  logic        fifo_pop [2];
  logic        take_load;
  logic        take_store;
  logic        output_load;
  logic        prefer_store;

  for (genvar d = 0; d < 2; d++) begin : g_fifo
    assign fifo_push[d]      = engine_done[d] | (illegal_go & (head_op == d));
    assign fifo_push_data[d] = engine_done[d] ? {table_tile_id[d][oldest_pointer[d]], engine_status[d]} :
                                                {head_tile_id, STATUS_ILLEGAL};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_write_pointer[d] <= '0;
        fifo_read_pointer[d]  <= '0;
        fifo_count[d]         <= '0;
      end else begin
        if (fifo_push[d]) begin
          fifo_write_pointer[d] <= fifo_write_pointer[d] + 2'd1;
        end
        if (fifo_pop[d]) begin
          fifo_read_pointer[d] <= fifo_read_pointer[d] + 2'd1;
        end
        fifo_count[d] <= fifo_count[d] + {2'b00, fifo_push[d]} - {2'b00, fifo_pop[d]};
      end
    end

    always_ff @(posedge clk) begin
      if (fifo_push[d]) begin
        fifo_entry[d][fifo_write_pointer[d]] <= fifo_push_data[d];
      end
    end
  end

  // MERGE INTO THE COMPLETION BUFFER
  // Alternate between directions when both wait. The buffer keeps cpl_ready away from the queues.
  logic        merge_ready;
  logic [18:0] merge_data;

  assign output_load = merge_ready;
  assign take_store  = output_load & (fifo_count[1] != 3'd0) & (prefer_store | (fifo_count[0] == 3'd0));
  assign take_load   = output_load & (fifo_count[0] != 3'd0) & ~take_store;
  assign fifo_pop[0] = take_load;
  assign fifo_pop[1] = take_store;
  assign merge_data  = take_store ? {OP_STORE, fifo_entry[1][fifo_read_pointer[1]]} :
                                    {OP_LOAD, fifo_entry[0][fifo_read_pointer[0]]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_store <= 1'b0;
    end else begin
      if (take_load) begin
        prefer_store <= 1'b1;
      end
      if (take_store) begin
        prefer_store <= 1'b0;
      end
    end
  end

  tlsu_skid_buffer #(
    .WIDTH        (19),
    .CONTROL_MASK (19'b11)
  ) u_completion_buffer (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (take_load | take_store),
    .in_ready  (merge_ready),
    .in_data   (merge_data),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  ({cpl_op, cpl_tile_id, cpl_status})
  );

  // STATUS
  assign load_busy  = (inflight[0] != 2'd0);
  assign store_busy = (inflight[1] != 2'd0);
  assign head_busy  = head_valid;

endmodule
