// Load engine: read addresses, header prefetch, beat distribution and slice credits.
module tlsu_load_engine
  import tlsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // DISPATCH
  input  logic              dispatch,
  input  logic              dispatch_slot,
  input  logic [1:0]        dispatch_plane,
  input  logic [1:0]        dispatch_format,
  input  logic              dispatch_morton,
  input  logic              dispatch_compressed,
  input  logic [39:5]       dispatch_addr,
  input  logic [15:5]       dispatch_pitch,

  // HEADER PREFETCH
  input  logic              header_prefetch,
  input  logic [39:6]       header_addr,
  output logic              header_ready,

  // EVENTS
  output logic              beats_done_event,
  output logic              done_event,
  output logic [1:0]        done_status,

  // READ ADDRESS, TOWARD THE AR BUFFER
  input  logic [3:0]        arcache,
  input  logic [2:0]        arprot,
  input  logic [3:0]        arqos,
  output logic              ar_valid,
  input  logic              ar_ready,
  output logic [49:0]       ar_data,    // {id[0], addr[39:5], len[2:0], cache, prot, qos}

  // READ DATA, FROM THE R BUFFER
  input  logic              r_valid,
  output logic              r_ready,
  input  logic [3:0]        r_id,
  input  logic [255:0]      r_data,
  input  logic              r_error,

  // SLICES, ONE COPY PER COLUMN (SLICES K AND K+4)
  output logic [7:0]        ld_valid,
  output logic [3:0][255:0] ld_data,
  output logic [3:0][1:0]   ld_format,
  output logic [3:0][1:0]   ld_kind,
  output logic [3:0][1:0]   ld_block_mode,
  output logic [3:0]        ld_slot,
  output logic [3:0][1:0]   ld_plane,
  output logic [3:0][4:0]   ld_row,
  output logic [3:0][1:0]   ld_lane,
  output logic [3:0]        ld_part,
  input  logic [15:0]       ld_credit   // two bits per slice
);

  // TILE SLOTS
  logic [1:0]   slot_valid;
  logic [1:0]   slot_kind     [2];
  logic [1:0]   slot_format   [2];
  logic         slot_buffer   [2];
  logic [1:0]   slot_plane    [2];
  logic [39:5]  slot_addr     [2];
  logic [15:5]  slot_pitch    [2];
  logic [127:0] header        [2];
  logic [1:0]   reserved;
  logic [1:0]   bus_error;
  logic [1:0]   addresses_done;
  logic [1:0]   beats_done;
  logic         alloc_pointer;
  logic         oldest_pointer;

  // READ ADDRESS STATE
  logic         ar_pointer;
  logic         ar_active;
  logic [5:0]   ar_major;
  logic [1:0]   ar_kind;
  logic [1:0]   ar_format;
  logic         ar_raw;         // the block is raw
  logic [39:5]  ar_base;
  logic [39:13] ar_base_high_next;   // upper bits plus one, for an offset that carries
  logic [15:5]  ar_pitch;

  // READ DATA STATE
  logic         r_pointer;
  logic         r_active;
  logic [5:0]   r_major;
  logic [2:0]   r_minor;
  logic [1:0]   r_kind;
  logic [1:0]   r_format;
  logic         r_buffer_slot;
  logic [1:0]   r_plane;
  logic [1:0]   r_mode;

  // CREDITS
  logic [2:0]   credit       [8];

  // HEADER REQUEST
  // The sequencer asks for a compressed tile's header before the tile is dispatched, and
  // holds the address until the header is back. The request goes ahead of data reads.
  logic        header_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_request <= 1'b0;
    end else if (header_prefetch) begin
      header_request <= 1'b1;
    end else if (ar_ready) begin
      header_request <= 1'b0;
    end
  end

  // READ ADDRESS GENERATION
  logic        ar_start;
  logic        ar_skip;
  logic        ar_data_valid;
  logic        ar_data_fire;
  logic [7:0]  ar_mask_unused;
  logic [2:0]  ar_cost_unused;
  logic [4:0]  ar_row_unused;
  logic        ar_part_unused;
  logic [2:0]  ar_length;
  logic [12:0] ar_offset;
  logic        ar_last_beat_unused;
  logic        ar_last_burst;
  logic [39:5] ar_address;
  logic [13:5] ar_low_sum;
  logic [5:0]  ar_major_next;

  assign ar_start = ~ar_active & slot_valid[ar_pointer] & ~addresses_done[ar_pointer];
  assign ar_skip  = ar_start & (slot_kind[ar_pointer] == KIND_COMPRESSED) & reserved[ar_pointer];

  tlsu_beat_map u_ar_map (
    .kind         (ar_kind),
    .format       (ar_format),
    .block_mode   (ar_raw ? BLOCK_RAW : BLOCK_CONSTANT),
    .major        (ar_major),
    .minor        (3'd0),
    .slice_mask   (ar_mask_unused),
    .cost         (ar_cost_unused),
    .row          (ar_row_unused),
    .part         (ar_part_unused),
    .burst_length (ar_length),
    .burst_offset (ar_offset),
    .last_beat    (ar_last_beat_unused),
    .last_burst   (ar_last_burst)
  );

  // Row-linear tiles step ar_base by the pitch; the other orders add a block offset.
  // The offset reaches bit 12 at most, so only a short add is left before the AR buffer.
  assign ar_low_sum    = {1'b0, ar_base[12:5]} + {1'b0, ar_offset[12:5]};
  assign ar_address    = {ar_low_sum[13] ? ar_base_high_next : ar_base[39:13], ar_low_sum[12:5]};
  assign ar_data_valid = ar_active & ~header_request;
  assign ar_valid      = header_request | ar_data_valid;
  assign ar_data_fire  = ar_data_valid & ar_ready;
  assign ar_major_next = ar_major + 6'd1;

  always_comb begin
    if (header_request) begin
      ar_data = {ID_HEADER[0], header_addr, 1'b0, 3'd0, arcache, arprot, arqos};
    end else begin
      ar_data = {ID_DATA[0], ar_address, ar_length, arcache, arprot, arqos};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_active  <= 1'b0;
      ar_pointer <= 1'b0;
    end else if (ar_start) begin
      ar_active <= ~ar_skip;
      if (ar_skip) begin
        ar_pointer <= ~ar_pointer;
      end
    end else if (ar_data_fire && ar_last_burst) begin
      ar_active  <= 1'b0;
      ar_pointer <= ~ar_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_start) begin
      ar_major  <= '0;
      ar_kind   <= slot_kind[ar_pointer];
      ar_format <= slot_format[ar_pointer];
      ar_raw    <= (header[ar_pointer][1:0] == BLOCK_RAW);
      ar_base   <= slot_addr[ar_pointer];
      ar_pitch  <= slot_pitch[ar_pointer];
    end else if (ar_data_fire) begin
      ar_major <= ar_major_next;
      ar_raw   <= (header[ar_pointer][{ar_major_next, 1'b0} +: 2] == BLOCK_RAW);
      if (ar_kind == KIND_LINEAR) begin
        ar_base <= ar_base + {24'd0, ar_pitch};
      end
    end
  end

  // The first burst of a tile has no offset, so this is ready for the second.
  always_ff @(posedge clk) begin
    ar_base_high_next <= ar_base[39:13] + 27'd1;
  end

  // READ DATA WALK
  logic        r_start;
  logic        r_skip;
  logic        header_beat;
  logic        data_beat;
  logic        header_reserved;
  logic [7:0]  r_mask;
  logic [2:0]  r_cost;
  logic [4:0]  r_row;
  logic        r_part;
  logic [2:0]  r_length_unused;
  logic [12:0] r_offset_unused;
  logic        r_last_beat;
  logic        r_last_burst;
  logic [7:0]  credit_ok;
  logic        pop;
  logic        tile_beats_end;
  logic [5:0]  r_major_next;

  assign r_start = ~r_active & slot_valid[r_pointer] & ~beats_done[r_pointer];
  assign r_skip  = r_start & (slot_kind[r_pointer] == KIND_COMPRESSED) & reserved[r_pointer];

  tlsu_beat_map u_r_map (
    .kind         (r_kind),
    .format       (r_format),
    .block_mode   (r_mode),
    .major        (r_major),
    .minor        (r_minor),
    .slice_mask   (r_mask),
    .cost         (r_cost),
    .row          (r_row),
    .part         (r_part),
    .burst_length (r_length_unused),
    .burst_offset (r_offset_unused),
    .last_beat    (r_last_beat),
    .last_burst   (r_last_burst)
  );

  // A data beat leaves the buffer only when every slice it feeds holds the entries for it.
  for (genvar s = 0; s < 8; s++) begin : g_credit_ok
    assign credit_ok[s] = ~r_mask[s] | (credit[s] >= r_cost);
  end

  assign header_beat    = r_valid & (r_id == ID_HEADER);
  assign data_beat      = r_valid & (r_id != ID_HEADER);
  assign pop            = data_beat & r_active & (&credit_ok);
  assign r_ready        = header_beat | pop;
  assign tile_beats_end = pop & r_last_beat & r_last_burst;
  assign r_major_next   = r_major + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_active  <= 1'b0;
      r_pointer <= 1'b0;
    end else if (r_start) begin
      r_active <= ~r_skip;
      if (r_skip) begin
        r_pointer <= ~r_pointer;
      end
    end else if (tile_beats_end) begin
      r_active  <= 1'b0;
      r_pointer <= ~r_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (r_start) begin
      r_major       <= '0;
      r_minor       <= '0;
      r_kind        <= slot_kind[r_pointer];
      r_format      <= slot_format[r_pointer];
      r_buffer_slot <= slot_buffer[r_pointer];
      r_plane       <= slot_plane[r_pointer];
      r_mode        <= header[r_pointer][1:0];
    end else if (pop) begin
      if (r_last_beat) begin
        r_minor <= '0;
        r_major <= r_major_next;
        r_mode  <= header[r_pointer][{r_major_next, 1'b0} +: 2];
      end else begin
        r_minor <= r_minor + 3'd1;
      end
    end
  end

  // HEADER CAPTURE
  // Only the command at the head of the queue has a header read open, and the sequencer
  // dispatches it once its header is back, so every header beat lands in the spare
  // register and moves to the tile's own register at the dispatch.
  logic         spare_valid;
  logic         spare_reserved;
  logic         spare_error;
  logic [127:0] spare_modes;
  logic         spare_clk;
  logic         header_take;

  assign header_take  = dispatch & dispatch_compressed;
  assign header_ready = spare_valid;

  always_comb begin
    header_reserved = 1'b0;
    for (int k = 0; k < 64; k++) begin
      header_reserved = header_reserved | (r_data[2*k] & r_data[2*k+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (header_beat) begin
      spare_valid <= 1'b1;
    end else if (header_take) begin
      spare_valid <= 1'b0;
    end
  end

  tlsu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (header_beat),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_modes    <= r_data[127:0];
    spare_reserved <= header_reserved;
    spare_error    <= r_error;
  end

  for (genvar t = 0; t < 2; t++) begin : g_header
    logic header_clk;

    tlsu_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_take & (alloc_pointer == t)),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    logic [127:0] modes_q;

    always_ff @(posedge header_clk) begin
      modes_q <= spare_modes;
    end

    assign header[t] = modes_q;
  end

  // SLOT FLAGS
  logic tile_done;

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
        reserved[t]         <= dispatch_compressed & spare_reserved;
        bus_error[t]        <= dispatch_compressed & spare_error;
        addresses_done[t]   <= 1'b0;
        beats_done[t]       <= 1'b0;
        slot_kind[t]        <= dispatch_compressed ? KIND_COMPRESSED :
                               dispatch_morton     ? KIND_MORTON : KIND_LINEAR;
        slot_format[t]      <= dispatch_format;
        slot_buffer[t]      <= dispatch_slot;
        slot_plane[t]       <= dispatch_plane;
        slot_addr[t]        <= dispatch_addr;
        slot_pitch[t]       <= dispatch_pitch;
      end else begin
        if (pop && r_pointer == t && r_error) begin
          bus_error[t] <= 1'b1;
        end
        if (ar_pointer == t && (ar_skip || (ar_data_fire && ar_last_burst))) begin
          addresses_done[t] <= 1'b1;
        end
        if (r_pointer == t && (r_skip || tile_beats_end)) begin
          beats_done[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= 1'b0;
    end else if (dispatch) begin
      alloc_pointer <= ~alloc_pointer;
    end
  end

  // DISTRIBUTION REGISTER
  logic [7:0]   beat_valid;
  logic [255:0] beat_data;
  logic [1:0]   beat_format;
  logic [1:0]   beat_kind;
  logic [1:0]   beat_block_mode;
  logic         beat_slot;
  logic [1:0]   beat_plane;
  logic [4:0]   beat_row;
  logic         beat_part;
  logic [2:0]   beat_cost;
  logic         beat_tile;
  logic         beat_clk;

  tlsu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= r_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= pop ? r_mask : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      beat_format     <= r_format;
      beat_kind       <= r_kind;
      beat_block_mode <= r_mode;
      beat_slot       <= r_buffer_slot;
      beat_plane      <= r_plane;
      beat_row        <= r_row;
      beat_part       <= r_part;
      beat_cost       <= r_cost;
      beat_tile       <= r_pointer;
    end
  end

  // COLUMN COPIES
  // Each copy stands below its column and drives the near slice k and the far slice k+4.
  for (genvar k = 0; k < 4; k++) begin : g_column
    logic column_load;
    logic column_clk;

    logic [1:0] valid_q;   // near slice k, far slice k+4

    assign column_load = beat_valid[k] | beat_valid[k+4];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= {beat_valid[k+4], beat_valid[k]};
      end
    end

    assign ld_valid[k]   = valid_q[0];
    assign ld_valid[k+4] = valid_q[1];

    tlsu_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_load),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    logic [255:0] data_q;
    logic [1:0]   format_q;
    logic [1:0]   kind_q;
    logic [1:0]   block_mode_q;
    logic         slot_q;
    logic [1:0]   plane_q;
    logic [4:0]   row_q;
    logic         part_q;

    always_ff @(posedge column_clk) begin
      data_q       <= beat_data;
      format_q     <= beat_format;
      kind_q       <= beat_kind;
      block_mode_q <= beat_block_mode;
      slot_q       <= beat_slot;
      plane_q      <= beat_plane;
      row_q        <= beat_row;
      part_q       <= beat_part;
    end

    // The lane is fixed by the column, but for RGB565 in columns 2 and 3.
    if ((k % 4) != (k % 2)) begin : g_narrow
      logic narrow_q;

      always_ff @(posedge column_clk) begin
        narrow_q <= (beat_format == FORMAT_RGB565);
      end

      assign ld_lane[k] = narrow_q ? 2'(k % 4) : 2'(k % 2);
    end else begin : g_fixed
      assign ld_lane[k] = 2'(k % 2);
    end

    assign ld_data[k]       = data_q;
    assign ld_format[k]     = format_q;
    assign ld_kind[k]       = kind_q;
    assign ld_block_mode[k] = block_mode_q;
    assign ld_slot[k]       = slot_q;
    assign ld_plane[k]      = plane_q;
    assign ld_row[k]        = row_q;
    assign ld_part[k]       = part_q;
  end

  // CREDITS AND COMPLETION
  // Credits are spent at the pop. The counts of entries not yet freed take the spend a
  // cycle later from the distribution register, and a tile cannot complete while its last
  // spend is there. Each slice keeps the oldest tile's count apart from the newer one's, so
  // no pointer selects them, and the newer count moves over when the oldest tile completes.
  // Slices free entries in order, so a free first drains the oldest tile's count.
  logic [7:0] pending_zero;
  logic       spend_oldest;
  logic       spend_newest;

  assign spend_oldest = (|beat_valid) & (beat_tile == oldest_pointer);
  assign spend_newest = (|beat_valid) & (beat_tile != oldest_pointer);

  for (genvar s = 0; s < 8; s++) begin : g_credit
    logic [2:0] credit_q;
    logic [1:0] credit_back;
    logic [2:0] pending_oldest;   // entries not yet freed by this slice, oldest tile
    logic [2:0] pending_newest;   // the same for the newer tile
    logic [2:0] spent;
    logic [2:0] free;
    logic [2:0] take_oldest;
    logic [2:0] take_newest;
    logic [2:0] oldest_next;
    logic [2:0] newest_next;

    assign spent = (pop & r_mask[s]) ? r_cost : 3'd0;
    assign free  = {1'b0, credit_back};

    assign take_oldest = (pending_oldest >= free) ? free : pending_oldest;
    assign take_newest = free - take_oldest;
    assign oldest_next = pending_oldest - take_oldest +
                         ((spend_oldest & beat_valid[s]) ? beat_cost : 3'd0);
    assign newest_next = pending_newest - take_newest +
                         ((spend_newest & beat_valid[s]) ? beat_cost : 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_back    <= '0;
        credit_q       <= 3'(STAGE_ROWS);
        pending_oldest <= '0;
        pending_newest <= '0;
      end else begin
        credit_back    <= ld_credit[2*s +: 2];
        credit_q       <= credit_q - spent + free;
        pending_oldest <= tile_done ? newest_next : oldest_next;
        pending_newest <= tile_done ? 3'd0 : newest_next;
      end
    end

    assign credit[s]       = credit_q;
    assign pending_zero[s] = (pending_oldest == 3'd0);
  end

  assign tile_done = slot_valid[oldest_pointer] & beats_done[oldest_pointer] &
                     addresses_done[oldest_pointer] & (&pending_zero) & ~spend_oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_pointer   <= 1'b0;
      done_event       <= 1'b0;
      done_status      <= STATUS_OKAY;
      beats_done_event <= 1'b0;
    end else begin
      if (tile_done) begin
        oldest_pointer <= ~oldest_pointer;
      end
      done_event       <= tile_done;
      done_status      <= bus_error[oldest_pointer] ? STATUS_BUS :
                          reserved[oldest_pointer]  ? STATUS_ILLEGAL : STATUS_OKAY;
      beats_done_event <= r_skip | tile_beats_end;
    end
  end

endmodule
