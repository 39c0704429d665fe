// Store staging: reads the stripe row by row and assembles the beat shares in pull order.
module tlsu_store_stage
  import tlsu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,          // registered reset
  input  logic               scan_en,

  // tile setup
  input  logic               setup_valid,
  input  logic [1:0]         setup_format,
  input  logic               setup_morton,
  input  logic               setup_slot,
  input  logic [1:0]         setup_plane,

  // bank reads
  output logic [1:0]         request,
  output logic [1:0][6:0]    request_addr,
  output logic [1:0]         request_macro,
  input  logic [1:0]         grant,
  input  logic [1:0]         return_valid,
  input  logic [1:0][63:0]   return_data,

  // shares
  output logic               share,          // one more share is ready
  input  logic               pull,
  output logic [255:0]       share_data      // oldest share, in its beat lanes
);

  localparam int ROWS = STAGE_ROWS;

  // share kinds, one-hot
  localparam int SHARE_LINEAR_16 = 0;
  localparam int SHARE_LINEAR_32 = 1;
  localparam int SHARE_LINEAR_64 = 2;
  localparam int SHARE_MORTON_16 = 3;
  localparam int SHARE_MORTON_32 = 4;
  localparam int SHARE_MORTON_64 = 5;

  function automatic logic [ROWS-1:0] rotate(input logic [ROWS-1:0] onehot, input int steps);
    logic [2*ROWS-1:0] doubled;
    doubled = {onehot, onehot} << steps;
    rotate  = doubled[2*ROWS-1:ROWS];
  endfunction

  // SETUP QUEUE
  // The order and format are decoded as the setup is queued, to keep it off the pull and allocation paths.
  logic [1:0] tile_valid;
  logic [5:0] tile_kind   [2];   // one-hot, indexed by SHARE_
  logic [4:0] tile_last   [2];   // index of the last share
  logic       tile_slot   [2];
  logic [1:0] tile_plane  [2];
  logic       head_tile;
  logic       alloc_tile;
  logic       push_tile;

  logic       setup_16;
  logic       setup_64;
  logic [5:0] setup_kind;
  logic [4:0] setup_last;

  assign setup_16 = (setup_format == FORMAT_RGB565);
  assign setup_64 = (setup_format == FORMAT_RGBA16F);

  assign setup_kind[SHARE_LINEAR_16] = !setup_morton && setup_16;
  assign setup_kind[SHARE_LINEAR_32] = !setup_morton && !setup_16 && !setup_64;
  assign setup_kind[SHARE_LINEAR_64] = !setup_morton && setup_64;
  assign setup_kind[SHARE_MORTON_16] = setup_morton && setup_16;
  assign setup_kind[SHARE_MORTON_32] = setup_morton && !setup_16 && !setup_64;
  assign setup_kind[SHARE_MORTON_64] = setup_morton && setup_64;

  // A tile has 32 shares, but for Morton 16-bit (8) and Morton 32-bit (16).
  assign setup_last = setup_kind[SHARE_MORTON_16] ? 5'd7 : (setup_kind[SHARE_MORTON_32] ? 5'd15 : 5'd31);

  assign push_tile = tile_valid[head_tile] ? !head_tile : head_tile;

  always_ff @(posedge clk) begin
    if (setup_valid) begin
      tile_kind[push_tile]   <= setup_kind;
      tile_last[push_tile]   <= setup_last;
      tile_slot[push_tile]   <= setup_slot;
      tile_plane[push_tile]  <= setup_plane;
    end
  end

  // ENTRY STATE
  logic [ROWS-1:0]       valid;
  logic [ROWS-1:0][1:0]  need;           // bank read still to issue
  logic [ROWS-1:0][1:0]  full;           // bank half written
  logic [ROWS-1:0]       announced;
  logic [ROWS-1:0]       group_end;      // last entry of a share group
  logic [ROWS-1:0]       group_double;   // the group gives two shares
  logic [ROWS-1:0]       pack;
  logic [6:0]            addr  [ROWS];
  logic [ROWS-1:0]       macro;
  logic [63:0]           half  [ROWS][2];

  // ALLOCATION
  // Rows go in order y = 0 to 31, each in both planes for 64-bit pixels.
  logic [ROWS-1:0] tail;
  logic [4:0]      alloc_row;
  logic            alloc_second;
  logic [5:0]      alloc_kind;
  logic            alloc_two_planes;
  logic            alloc_go;
  logic            alloc_last;
  logic            alloc_group_end;

  assign alloc_kind       = tile_kind[alloc_tile];
  assign alloc_two_planes = alloc_kind[SHARE_LINEAR_64] || alloc_kind[SHARE_MORTON_64];
  assign alloc_go         = tile_valid[alloc_tile] && !(|(tail & valid));
  assign alloc_last       = (alloc_row == 5'd31) && (alloc_second || !alloc_two_planes);

  always_comb begin
    alloc_group_end = alloc_kind[SHARE_LINEAR_16] || alloc_kind[SHARE_LINEAR_32];
    alloc_group_end = alloc_group_end || (alloc_kind[SHARE_LINEAR_64] && alloc_second);
    alloc_group_end = alloc_group_end || (alloc_kind[SHARE_MORTON_16] && (alloc_row[1:0] == 2'd3));
    alloc_group_end = alloc_group_end || (alloc_kind[SHARE_MORTON_32] && alloc_row[0]);
    alloc_group_end = alloc_group_end || (alloc_kind[SHARE_MORTON_64] && alloc_row[0] && alloc_second);
  end

  // BANK READS
  // Each bank's pointer walks the entries in order and hands the next read to a candidate register,
  // so the bank arbiter and the macro pins see registers only.
  logic [ROWS-1:0] read_pointer    [2];
  logic [ROWS-1:0] candidate_entry [2];
  logic [1:0]      candidate_pack;
  logic [1:0]      take;

  for (genvar b = 0; b < 2; b++) begin : g_candidate
    logic       waiting;
    logic [6:0] entry_addr;
    logic       entry_macro;
    logic       entry_pack;

    always_comb begin
      waiting     = 1'b0;
      entry_addr  = '0;
      entry_macro = 1'b0;
      entry_pack  = 1'b0;
      for (int e = 0; e < ROWS; e++) begin
        waiting     = waiting     | (read_pointer[b][e] & valid[e] & need[e][b]);
        entry_addr  = entry_addr  | ({7{read_pointer[b][e]}} & addr[e]);
        entry_macro = entry_macro | (read_pointer[b][e] & macro[e]);
        entry_pack  = entry_pack  | (read_pointer[b][e] & pack[e]);
      end
    end

    assign take[b] = waiting && (!request[b] || grant[b]);

    logic       candidate_valid;
    logic [6:0] candidate_addr;
    logic       candidate_macro;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid    <= 1'b0;
        candidate_entry[b] <= '0;
      end else begin
        candidate_valid <= take[b] || (candidate_valid && !grant[b]);
        if (take[b]) begin
          candidate_entry[b] <= read_pointer[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take[b]) begin
        candidate_addr    <= entry_addr;
        candidate_macro   <= entry_macro;
        candidate_pack[b] <= entry_pack;
      end
    end

    assign request[b]       = candidate_valid;
    assign request_addr[b]  = candidate_addr;
    assign request_macro[b] = candidate_macro;
  end

  // READ RETURN
  // The macro data arrives the cycle after the grant, is held, then packed into its entry half.
  logic [ROWS-1:0] grant_entry [2];
  logic [1:0]      grant_pack;
  logic [ROWS-1:0] hold_entry  [2];
  logic [1:0]      hold_valid;
  logic [1:0]      hold_pack;
  logic [63:0]     hold_data   [2];
  logic [63:0]     write_data  [2];

  for (genvar b = 0; b < 2; b++) begin : g_return
    logic hold_clk;
    logic [15:0] packed_pixel [2];

    tlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    logic [63:0] hold_data_q;

    always_ff @(posedge hold_clk) begin
      hold_data_q <= return_data[b];
    end

    assign hold_data[b] = hold_data_q;

    for (genvar x = 0; x < 2; x++) begin : g_pack
      tlsu_pack_565 u_pack (
        .pixel        (hold_data[b][32 * x +: 32]),
        .packed_pixel (packed_pixel[x])
      );
    end

    assign write_data[b] = hold_pack[b] ? {16'h0000, packed_pixel[1], 16'h0000, packed_pixel[0]} : hold_data[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      grant_entry[b] <= candidate_entry[b];
      grant_pack[b]  <= candidate_pack[b];
      hold_entry[b]  <= grant_entry[b];
      hold_pack[b]   <= grant_pack[b];
    end
  end

  // ENTRY DATA
  for (genvar e = 0; e < ROWS; e++) begin : g_entry
    logic alloc_clk;

    tlsu_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_go && tail[e]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    logic [6:0] addr_q;
    logic       macro_q;
    logic       pack_q;
    logic       group_end_q;
    logic       group_double_q;

    always_ff @(posedge alloc_clk) begin
      addr_q         <= {tile_slot[alloc_tile], tile_plane[alloc_tile] + 2'(alloc_second), alloc_row[4:1]};
      macro_q        <= alloc_row[0];
      pack_q         <= alloc_kind[SHARE_LINEAR_16] || alloc_kind[SHARE_MORTON_16];
      group_end_q    <= alloc_group_end;
      group_double_q <= alloc_kind[SHARE_MORTON_64];
    end

    assign addr[e]         = addr_q;
    assign macro[e]        = macro_q;
    assign pack[e]         = pack_q;
    assign group_end[e]    = group_end_q;
    assign group_double[e] = group_double_q;

    for (genvar b = 0; b < 2; b++) begin : g_half
      logic half_clk;

      tlsu_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (hold_valid[b] && hold_entry[b][e]),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      logic [63:0] half_q;

      always_ff @(posedge half_clk) begin
        half_q <= write_data[b];
      end

      assign half[e][b] = half_q;
    end
  end

  // ANNOUNCE
  logic [ROWS-1:0] announce_pointer;
  logic            announce_go;
  logic            announce_end;
  logic            announce_double;
  logic            announce_share;
  logic            share_owed;     // announced share still to be signalled

  logic [ROWS-1:0] complete;

  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      complete[e] = valid[e] && !announced[e] && (&full[e]);
    end
  end

  assign announce_go     = |(announce_pointer & complete);
  assign announce_end    = |(announce_pointer & group_end);
  assign announce_double = |(announce_pointer & group_double);
  assign announce_share  = announce_go && announce_end;

  // A Morton 64-bit group gives two shares and one pulse leaves a cycle, so a share can be owed to the
  // next cycle. Two are never owed, because a group's three earlier entries are announced without a share.
  assign share           = announce_share || share_owed;

  // PULL
  logic [5:0]   pull_kind;
  logic         pull_linear_16;
  logic         pull_linear_32;
  logic         pull_linear_64;
  logic         pull_morton_16;
  logic         pull_morton_32;
  logic         pull_morton_64;
  logic         pull_column;        // Morton 64-bit: second quad of the row pair
  logic [4:0]   pull_count;         // shares pulled from the tile
  logic [4:0]   pull_last;
  logic [2:0]   pull_group;
  logic         pull_free;
  logic         pull_tile_end;
  logic [ROWS-1:0] head;

  assign pull_kind      = tile_kind[head_tile];
  assign pull_linear_16 = pull_kind[SHARE_LINEAR_16];
  assign pull_linear_32 = pull_kind[SHARE_LINEAR_32];
  assign pull_linear_64 = pull_kind[SHARE_LINEAR_64];
  assign pull_morton_16 = pull_kind[SHARE_MORTON_16];
  assign pull_morton_32 = pull_kind[SHARE_MORTON_32];
  assign pull_morton_64 = pull_kind[SHARE_MORTON_64];

  always_comb begin
    if (pull_morton_16 || pull_morton_64) begin
      pull_group = 3'd4;
    end else if (pull_linear_64 || pull_morton_32) begin
      pull_group = 3'd2;
    end else begin
      pull_group = 3'd1;
    end
  end

  assign pull_last     = tile_last[head_tile];
  assign pull_free     = pull && (!pull_morton_64 || pull_column);
  assign pull_tile_end = (pull_count == pull_last);

  // SHARE ASSEMBLY
  logic [127:0] group_entry [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [ROWS-1:0] select;
      select = rotate(head, k);
      group_entry[k] = '0;
      for (int e = 0; e < ROWS; e++) begin
        group_entry[k] = group_entry[k] | ({128{select[e]}} & {half[e][1], half[e][0]});
      end
    end
  end

  logic [63:0]  linear_16_share;
  logic [255:0] linear_64_share;
  logic [255:0] morton_16_share;
  logic [255:0] morton_32_share;
  logic [255:0] morton_64_share;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      linear_16_share[16 * x +: 16] = group_entry[0][32 * x +: 16];
      linear_64_share[64 * x +: 64] = {group_entry[1][32 * x +: 32], group_entry[0][32 * x +: 32]};
    end
    for (int m = 0; m < 16; m++) begin
      morton_16_share[16 * m +: 16] = group_entry[(m / 8) * 2 + (m / 2) % 2][32 * (((m / 4) % 2) * 2 + m % 2) +: 16];
    end
    for (int j = 0; j < 8; j++) begin
      morton_32_share[32 * j +: 32] = group_entry[(j / 2) % 2][32 * ((j / 4) * 2 + j % 2) +: 32];
    end
    for (int j = 0; j < 4; j++) begin
      morton_64_share[64 * j +: 64] = pull_column ? {group_entry[(j / 2) * 2 + 1][32 * (2 + j % 2) +: 32], group_entry[(j / 2) * 2][32 * (2 + j % 2) +: 32]}
                                                  : {group_entry[(j / 2) * 2 + 1][32 * (j % 2) +: 32], group_entry[(j / 2) * 2][32 * (j % 2) +: 32]};
    end
  end

  // Row-linear shares narrower than a beat are repeated in every lane of their width.
  assign share_data = ({256{pull_linear_16}} & {4{linear_16_share}})
                    | ({256{pull_linear_32}} & {2{group_entry[0]}})
                    | ({256{pull_linear_64}} & linear_64_share)
                    | ({256{pull_morton_16}} & morton_16_share)
                    | ({256{pull_morton_32}} & morton_32_share)
                    | ({256{pull_morton_64}} & morton_64_share);

  // STATE UPDATE
  logic [ROWS-1:0] free_mask;

  always_comb begin
    free_mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (k < int'(pull_group)) begin
        free_mask = free_mask | rotate(head, k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid       <= '0;
      head_tile        <= 1'b0;
      alloc_tile       <= 1'b0;
      alloc_row        <= '0;
      alloc_second     <= 1'b0;
      tail             <= ROWS'(1);
      valid            <= '0;
      need             <= '0;
      full             <= '0;
      announced        <= '0;
      read_pointer[0]  <= ROWS'(1);
      read_pointer[1]  <= ROWS'(1);
      announce_pointer <= ROWS'(1);
      share_owed       <= 1'b0;
      head             <= ROWS'(1);
      pull_count       <= '0;
      pull_column      <= 1'b0;
    end else begin
      // setup queue
      if (setup_valid) begin
        tile_valid[push_tile] <= 1'b1;
      end
      if (pull_free && pull_tile_end) begin
        tile_valid[head_tile] <= 1'b0;
        head_tile             <= !head_tile;
      end

      // allocation
      if (alloc_go) begin
        if (alloc_two_planes && !alloc_second) begin
          alloc_second <= 1'b1;
        end else begin
          alloc_second <= 1'b0;
          alloc_row    <= alloc_row + 1'b1;
        end
        if (alloc_last) begin
          alloc_tile <= !alloc_tile;
        end
        tail <= rotate(tail, 1);
      end

      // entries
      for (int e = 0; e < ROWS; e++) begin
        for (int b = 0; b < 2; b++) begin
          if (take[b] && read_pointer[b][e]) begin
            need[e][b] <= 1'b0;
          end
          if (hold_valid[b] && hold_entry[b][e]) begin
            full[e][b] <= 1'b1;
          end
        end
        if (announce_go && announce_pointer[e]) begin
          announced[e] <= 1'b1;
        end
        if (pull_free && free_mask[e]) begin
          valid[e] <= 1'b0;
        end
        if (alloc_go && tail[e]) begin
          valid[e]     <= 1'b1;
          need[e]      <= 2'b11;
          full[e]      <= 2'b00;
          announced[e] <= 1'b0;
        end
      end

      // pointers
      for (int b = 0; b < 2; b++) begin
        if (take[b]) begin
          read_pointer[b] <= rotate(read_pointer[b], 1);
        end
      end
      if (announce_go) begin
        announce_pointer <= rotate(announce_pointer, 1);
      end
      share_owed <= announce_share && (announce_double || share_owed);

      // pull
      if (pull && pull_morton_64) begin
        pull_column <= !pull_column;
      end
      if (pull) begin
        pull_count <= pull_tile_end ? 5'd0 : (pull_count + 1'b1);
      end
      if (pull_free) begin
        head <= rotate(head, int'(pull_group));
      end
    end
  end

endmodule
