// Store engine: slice setup, write addresses, pulls, write data FIFO and responses.
module tlsu_store_engine
  import tlsu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // DISPATCH
  input  logic            dispatch,
  input  logic            dispatch_slot,
  input  logic [1:0]      dispatch_plane,
  input  logic [1:0]      dispatch_format,
  input  logic            dispatch_morton,
  input  logic [39:5]     dispatch_addr,
  input  logic [15:5]     dispatch_pitch,

  // EVENTS
  output logic            reads_done_event,
  output logic            done_event,
  output logic [1:0]      done_status,

  // WRITE ADDRESS, TOWARD THE AW BUFFER
  input  logic [3:0]      awcache,
  input  logic [2:0]      awprot,
  input  logic [3:0]      awqos,
  output logic            aw_valid,
  input  logic            aw_ready,
  output logic [48:0]     aw_data,    // {addr[39:5], len[2:0], cache, prot, qos}

  // WRITE DATA, TOWARD THE W BUFFER
  output logic            w_valid,
  input  logic            w_ready,
  output logic [256:0]    w_data,     // {last, data}

  // WRITE RESPONSE, FROM THE B REGISTER
  input  logic            b_valid,
  input  logic            b_error,

  // SLICES
  output logic            st_setup_valid,
  output logic [1:0]      st_format,
  output logic            st_morton,
  output logic            st_slot,
  output logic [1:0]      st_plane,
  input  logic [7:0]      st_share,
  output logic [7:0]      st_pull,
  input  logic [7:0]      st_valid,
  input  logic [2047:0]   st_data
);

  localparam int FIFO_DEPTH = 7;

  // Lane layouts of a write beat
  localparam logic [1:0] LAYOUT_WHOLE   = 2'd0;   // one slice fills the beat
  localparam logic [1:0] LAYOUT_HALF    = 2'd1;   // two slices, 128 bits each
  localparam logic [1:0] LAYOUT_QUARTER = 2'd2;   // four slices, 64 bits each

  // TILE SLOTS
  logic [1:0]  slot_valid;
  logic [1:0]  slot_morton;
  logic [1:0]  slot_format [2];
  logic [39:5] slot_addr   [2];
  logic [15:5] slot_pitch  [2];
  logic [1:0]  addresses_done;
  logic [1:0]  reads_done;
  logic [1:0]  bus_error;
  logic        alloc_pointer;
  logic        oldest_pointer;

  // SETUP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_setup_valid <= 1'b0;
    end else begin
      st_setup_valid <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      st_format <= dispatch_format;
      st_morton <= dispatch_morton;
      st_slot   <= dispatch_slot;
      st_plane  <= dispatch_plane;
    end
  end

  // WRITE ADDRESS GENERATION
  logic        aw_pointer;
  logic        aw_active;
  logic [5:0]  aw_major;
  logic        aw_morton;
  logic [1:0]  aw_format;
  logic [39:5] aw_base;
  logic [15:5] aw_pitch;
  logic        aw_start;
  logic        aw_fire;
  logic [7:0]  aw_mask_unused;
  logic [2:0]  aw_cost_unused;
  logic [4:0]  aw_row_unused;
  logic        aw_part_unused;
  logic [2:0]  aw_length;
  logic [12:0] aw_offset;
  logic        aw_last_beat_unused;
  logic        aw_last_burst;
  logic [39:5] aw_address;
  logic [13:5] aw_low_sum;

  logic [39:13] aw_base_high_next;   // upper bits plus one, for an offset that carries

  assign aw_start = ~aw_active & slot_valid[aw_pointer] & ~addresses_done[aw_pointer];

  tlsu_beat_map u_aw_map (
    .kind         (aw_morton ? KIND_MORTON : KIND_LINEAR),
    .format       (aw_format),
    .block_mode   (BLOCK_CONSTANT),
    .major        (aw_major),
    .minor        (3'd0),
    .slice_mask   (aw_mask_unused),
    .cost         (aw_cost_unused),
    .row          (aw_row_unused),
    .part         (aw_part_unused),
    .burst_length (aw_length),
    .burst_offset (aw_offset),
    .last_beat    (aw_last_beat_unused),
    .last_burst   (aw_last_burst)
  );

  // Row-linear tiles step aw_base by the pitch; Morton tiles add a block offset. The
  // offset reaches bit 12 at most, so only a short add is left before the AW buffer.
  assign aw_low_sum = {1'b0, aw_base[12:5]} + {1'b0, aw_offset[12:5]};
  assign aw_address = {aw_low_sum[13] ? aw_base_high_next : aw_base[39:13], aw_low_sum[12:5]};
  assign aw_valid   = aw_active;
  assign aw_fire    = aw_active & aw_ready;
  assign aw_data    = {aw_address, aw_length, awcache, awprot, awqos};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_active  <= 1'b0;
      aw_pointer <= 1'b0;
    end else if (aw_start) begin
      aw_active <= 1'b1;
    end else if (aw_fire && aw_last_burst) begin
      aw_active  <= 1'b0;
      aw_pointer <= ~aw_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_start) begin
      aw_major  <= '0;
      aw_morton <= slot_morton[aw_pointer];
      aw_format <= slot_format[aw_pointer];
      aw_base   <= slot_addr[aw_pointer];
      aw_pitch  <= slot_pitch[aw_pointer];
    end else if (aw_fire) begin
      aw_major <= aw_major + 6'd1;
      if (!aw_morton) begin
        aw_base <= aw_base + {24'd0, aw_pitch};
      end
    end
  end

  // The first burst of a tile has no offset, so this is ready for the second.
  always_ff @(posedge clk) begin
    aw_base_high_next <= aw_base[39:13] + 27'd1;
  end

  // PULLS
  logic       pull_pointer;
  logic       pull_active;
  logic [5:0] pull_major;
  logic [2:0] pull_minor;
  logic       pull_morton;
  logic [1:0] pull_format;
  logic       pull_start;
  logic [7:0] pull_mask;
  logic [2:0] pull_cost_unused;
  logic [4:0] pull_row_unused;
  logic       pull_part_unused;
  logic [2:0] pull_length_unused;
  logic [12:0] pull_offset_unused;
  logic       pull_last_beat;
  logic       pull_last_burst;
  logic [2:0] ready_shares [8];
  logic [7:0] share_back;
  logic [7:0] share_ok;
  logic       room;
  logic       pull;
  logic [1:0] pull_layout;
  logic       tile_reads_end;

  assign pull_start = ~pull_active & slot_valid[pull_pointer] & ~reads_done[pull_pointer];

  tlsu_beat_map u_pull_map (
    .kind         (pull_morton ? KIND_MORTON : KIND_LINEAR),
    .format       (pull_format),
    .block_mode   (BLOCK_CONSTANT),
    .major        (pull_major),
    .minor        (pull_minor),
    .slice_mask   (pull_mask),
    .cost         (pull_cost_unused),
    .row          (pull_row_unused),
    .part         (pull_part_unused),
    .burst_length (pull_length_unused),
    .burst_offset (pull_offset_unused),
    .last_beat    (pull_last_beat),
    .last_burst   (pull_last_burst)
  );

  // A beat is pulled whole: every contributing slice holds a share and the FIFO has a free entry.
  for (genvar s = 0; s < 8; s++) begin : g_share
    assign share_ok[s] = ~pull_mask[s] | (ready_shares[s] != 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        share_back[s]   <= 1'b0;
        ready_shares[s] <= '0;
        st_pull[s]      <= 1'b0;
      end else begin
        share_back[s]   <= st_share[s];
        ready_shares[s] <= ready_shares[s] + {2'b00, share_back[s]} - {2'b00, pull & pull_mask[s]};
        st_pull[s]      <= pull & pull_mask[s];
      end
    end
  end

  assign pull           = pull_active & room & (&share_ok);
  assign pull_layout    = pull_morton                         ? LAYOUT_WHOLE :
                          (pull_format == FORMAT_RGB565)      ? LAYOUT_QUARTER :
                          (pull_format == FORMAT_RGBA16F)     ? LAYOUT_WHOLE : LAYOUT_HALF;
  assign tile_reads_end = pull & pull_last_beat & pull_last_burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_active  <= 1'b0;
      pull_pointer <= 1'b0;
    end else if (pull_start) begin
      pull_active <= 1'b1;
    end else if (tile_reads_end) begin
      pull_active  <= 1'b0;
      pull_pointer <= ~pull_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (pull_start) begin
      pull_major  <= '0;
      pull_minor  <= '0;
      pull_morton <= slot_morton[pull_pointer];
      pull_format <= slot_format[pull_pointer];
    end else if (pull) begin
      if (pull_last_beat) begin
        pull_minor <= '0;
        pull_major <= pull_major + 6'd1;
      end else begin
        pull_minor <= pull_minor + 3'd1;
      end
    end
  end

  // GATHER PIPELINE
  // Slices repeat a row-linear share narrower than a beat in every lane, so each slice is
  // kept to its own 64-bit segments. Slices k and k+4 share a column and the same segments.
  // The lane layout and last flag of a pull travel beside it and meet its data at the slice
  // pins, two cycles after st_pull there.
  logic [1:0]   layout_pipe [3];
  logic [2:0]   last_pipe;
  logic [3:0]   column_valid;
  logic [255:0] column_data [4];
  logic         column_last;
  logic         gather_valid;
  logic [255:0] gather_data;
  logic         gather_last;
  logic [255:0] gathered;
  logic         gather_clk;

  always_ff @(posedge clk) begin
    layout_pipe[0] <= pull_layout;
    layout_pipe[1] <= layout_pipe[0];
    layout_pipe[2] <= layout_pipe[1];
    last_pipe      <= {last_pipe[1:0], pull_last_beat};
    column_last    <= last_pipe[2];
    gather_last    <= column_last;
  end

  for (genvar k = 0; k < 4; k++) begin : g_column
    logic [3:0]   segment_enable;
    logic [255:0] column_mask;
    logic         column_clk;

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        case (layout_pipe[2])
          LAYOUT_HALF:    segment_enable[j] = ((k % 2) == (j / 2));
          LAYOUT_QUARTER: segment_enable[j] = ((k % 4) == j);
          default:        segment_enable[j] = 1'b1;
        endcase
        column_mask[64*j +: 64] = {64{segment_enable[j]}};
      end
    end

    logic valid_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= st_valid[k] | st_valid[k+4];
      end
    end

    assign column_valid[k] = valid_q;

    tlsu_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (st_valid[k] | st_valid[k+4]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    logic [255:0] data_q;

    always_ff @(posedge column_clk) begin
      data_q <= (st_data[256*k +: 256] | st_data[256*(k+4) +: 256]) & column_mask;
    end

    assign column_data[k] = data_q;
  end

  // A column register holds its last share until its column is pulled again, so idle
  // columns are masked out here.
  always_comb begin
    gathered = '0;
    for (int k = 0; k < 4; k++) begin
      gathered = gathered | ({256{column_valid[k]}} & column_data[k]);
    end
  end

  // column_any is |column_valid in a register of its own, which keeps the gather control
  // off the wide masks.
  logic column_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_any   <= 1'b0;
      gather_valid <= 1'b0;
    end else begin
      column_any   <= |st_valid;
      gather_valid <= column_any;
    end
  end

  tlsu_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (column_any),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_data <= gathered;
  end

  // WRITE DATA FIFO
  // An entry is reserved at the pull, so the FIFO never holds more beats than it has room for.
  // Entry 0 is always the head and entries move down on a pop, so the W register reads a
  // fixed entry. filled is a thermometer of the occupied entries.
  logic [256:0]          fifo_entry [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] filled;
  logic [FIFO_DEPTH-1:0] filled_shifted;
  logic [FIFO_DEPTH-1:0] land;
  logic [2:0]            reserved_count;
  logic [2:0]            reserved_count_next;
  logic                  w_pop;

  assign w_valid = filled[0];
  assign w_data  = fifo_entry[0];
  assign w_pop   = filled[0] & w_ready;

  assign filled_shifted = w_pop ? {1'b0, filled[FIFO_DEPTH-1:1]} : filled;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic         entry_enable;
    logic         entry_clk;
    logic [256:0] entry_next;

    // A beat lands on the lowest entry that is free once the pop has moved the others down.
    if (i == 0) begin : g_head
      assign land[i] = gather_valid & ~filled_shifted[i];
    end else begin : g_body
      assign land[i] = gather_valid & ~filled_shifted[i] & filled_shifted[i-1];
    end

    if (i == FIFO_DEPTH - 1) begin : g_tail
      assign entry_enable = land[i];
      assign entry_next   = {gather_last, gather_data};
    end else begin : g_move
      assign entry_enable = land[i] | (w_pop & filled[i+1]);
      assign entry_next   = land[i] ? {gather_last, gather_data} : fifo_entry[i+1];
    end

    tlsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [256:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_next;
    end

    assign fifo_entry[i] = entry_q;
  end

  assign reserved_count_next = reserved_count + {2'd0, pull} - {2'd0, w_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled         <= '0;
      reserved_count <= '0;
      room           <= 1'b1;
    end else begin
      filled         <= filled_shifted | land;
      reserved_count <= reserved_count_next;
      room           <= (reserved_count_next != 3'(FIFO_DEPTH));
    end
  end

  // WRITE RESPONSES
  logic [5:0] response_count;
  logic       response_last;
  logic       tile_done;
  logic       done_error;

  assign response_last = slot_morton[oldest_pointer] ? (response_count == 6'd63) :
                                                       (response_count[4:0] == 5'd31);
  assign tile_done     = b_valid & response_last;
  assign done_status   = done_error ? STATUS_BUS : STATUS_OKAY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= '0;
      oldest_pointer <= 1'b0;
      done_event     <= 1'b0;
      done_error     <= 1'b0;
    end else begin
      if (b_valid) begin
        response_count <= response_last ? 6'd0 : response_count + 6'd1;
      end
      if (tile_done) begin
        oldest_pointer <= ~oldest_pointer;
      end
      done_event <= tile_done;
      done_error <= bus_error[oldest_pointer] | b_error;
    end
  end

  // SLOT FLAGS
  for (genvar t = 0; t < 2; t++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[t] <= 1'b0;
      end else if (dispatch && alloc_pointer == t) begin
        slot_valid[t] <= 1'b1;
      end else if (tile_done && oldest_pointer == t) begin
        slot_valid[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (dispatch && alloc_pointer == t) begin
        addresses_done[t] <= 1'b0;
        reads_done[t]     <= 1'b0;
        bus_error[t]      <= 1'b0;
        slot_morton[t]    <= dispatch_morton;
        slot_format[t]    <= dispatch_format;
        slot_addr[t]      <= dispatch_addr;
        slot_pitch[t]     <= dispatch_pitch;
      end else begin
        if (aw_pointer == t && aw_fire && aw_last_burst) begin
          addresses_done[t] <= 1'b1;
        end
        if (pull_pointer == t && tile_reads_end) begin
          reads_done[t] <= 1'b1;
        end
        if (oldest_pointer == t && b_valid && b_error) begin
          bus_error[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer    <= 1'b0;
      reads_done_event <= 1'b0;
    end else begin
      if (dispatch) begin
        alloc_pointer <= ~alloc_pointer;
      end
      reads_done_event <= tile_reads_end;
    end
  end

endmodule
