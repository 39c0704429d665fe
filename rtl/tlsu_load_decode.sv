// Turns one load beat share into up to four staging entries of 32-bit pixels.
module tlsu_load_decode
  import tlsu_pkg::*;
(
  input  logic                  beat_valid,
  input  logic [255:0]          beat_data,
  input  logic [1:0]            format,
  input  logic [1:0]            kind,
  input  logic [1:0]            block_mode,
  input  logic                  slot,
  input  logic [1:0]            plane,
  input  logic [4:0]            row,
  input  logic [1:0]            lane,
  input  logic                  part,
  output logic [3:0]            entry_valid,  // entries 0 to n-1 are produced
  output logic [3:0][127:0]     entry_data,
  output logic [3:0][6:0]       entry_addr,   // {slot, plane, row[4:1]}
  output logic [3:0]            entry_macro,  // row[0]
  output logic                  entry_quad,   // whole bank words of bank part
  output logic                  entry_part
);

  // KIND DECODE
  logic is_linear;
  logic is_morton;
  logic is_compressed;
  logic is_16;
  logic is_64;
  logic is_32;

  assign is_linear     = (kind == KIND_LINEAR);
  assign is_morton     = (kind == KIND_MORTON);
  assign is_compressed = (kind == KIND_COMPRESSED);
  assign is_16         = (format == FORMAT_RGB565);
  assign is_64         = (format == FORMAT_RGBA16F);
  assign is_32         = !is_16 && !is_64;

  logic sel_constant;
  logic sel_delta;
  logic sel_raw;
  logic sel_linear_16;
  logic sel_linear_32;
  logic sel_linear_64;
  logic sel_morton_16;
  logic sel_morton_32;
  logic sel_morton_64;

  assign sel_constant  = is_compressed && (block_mode == BLOCK_CONSTANT);
  assign sel_delta     = is_compressed && (block_mode == BLOCK_DELTA);
  assign sel_raw       = is_compressed && (block_mode == BLOCK_RAW);
  assign sel_linear_16 = is_linear && is_16;
  assign sel_linear_32 = is_linear && is_32;
  assign sel_linear_64 = is_linear && is_64;
  assign sel_morton_16 = is_morton && is_16;
  assign sel_morton_32 = is_morton && is_32;
  assign sel_morton_64 = is_morton && is_64;

  // RGB565 TO RGBA8
  function automatic logic [31:0] unpack_565(input logic [15:0] pixel);
    unpack_565 = {8'hFF, pixel[4:0], pixel[4:2], pixel[10:5], pixel[10:9], pixel[15:11], pixel[15:13]};
  endfunction

  // CONSTANT BLOCK
  logic [127:0] constant_row;

  assign constant_row = {4{beat_data[31:0]}};

  // BASE PLUS DELTA BLOCK
  // Pixel p = 4 * row + column holds a 3-bit signed delta per byte lane c at bit 32 + 3 * (4p + c).
  logic [3:0][127:0] delta_rows;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      for (int c = 0; c < 4; c++) begin
        logic [2:0] delta;
        delta = beat_data[32 + 3 * (4 * p + c) +: 3];
        delta_rows[p / 4][32 * (p % 4) + 8 * c +: 8] = beat_data[8 * c +: 8] + {{5{delta[2]}}, delta};
      end
    end
  end

  // MORTON 16-BIT BLOCK
  // Pixel m = {y1, x1, y0, x0} of the block is at bit 16m.
  logic [3:0][127:0] morton_16_rows;

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        morton_16_rows[y][32 * x +: 32] = unpack_565(beat_data[16 * ((y / 2) * 8 + (x / 2) * 4 + (y % 2) * 2 + (x % 2)) +: 16]);
      end
    end
  end

  // MORTON 32-BIT HALF BLOCK
  // Pixel j = {x1, y0, x0} of the two rows is at bit 32j.
  logic [1:0][127:0] morton_32_rows;

  always_comb begin
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 4; x++) begin
        morton_32_rows[y][32 * x +: 32] = beat_data[32 * ((x / 2) * 4 + y * 2 + (x % 2)) +: 32];
      end
    end
  end

  // 64-BIT PIXELS SPLIT INTO TWO PLANES
  // Four 64-bit pixels in bit order give a linear row or a Morton quad word alike.
  logic [127:0] low_plane;
  logic [127:0] high_plane;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      low_plane[32 * i +: 32]  = beat_data[64 * i +: 32];
      high_plane[32 * i +: 32] = beat_data[64 * i + 32 +: 32];
    end
  end

  // ROW-LINEAR LANES
  logic [63:0]  linear_quarter;
  logic [127:0] linear_16_row;
  logic [127:0] linear_32_row;

  assign linear_quarter = beat_data[64 * lane +: 64];
  assign linear_32_row  = lane[0] ? beat_data[255:128] : beat_data[127:0];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      linear_16_row[32 * x +: 32] = unpack_565(linear_quarter[16 * x +: 16]);
    end
  end

  // ENTRY DATA
  always_comb begin
    entry_data[0] = ({128{sel_constant}}  & constant_row)
                  | ({128{sel_delta}}     & delta_rows[0])
                  | ({128{sel_raw}}       & beat_data[127:0])
                  | ({128{sel_morton_16}} & morton_16_rows[0])
                  | ({128{sel_morton_32}} & morton_32_rows[0])
                  | ({128{sel_linear_16}} & linear_16_row)
                  | ({128{sel_linear_32}} & linear_32_row)
                  | ({128{sel_linear_64 || sel_morton_64}} & low_plane);
    entry_data[1] = ({128{sel_constant}}  & constant_row)
                  | ({128{sel_delta}}     & delta_rows[1])
                  | ({128{sel_raw}}       & beat_data[255:128])
                  | ({128{sel_morton_16}} & morton_16_rows[1])
                  | ({128{sel_morton_32}} & morton_32_rows[1])
                  | ({128{sel_linear_64 || sel_morton_64}} & high_plane);
    entry_data[2] = ({128{sel_constant}}  & constant_row)
                  | ({128{sel_delta}}     & delta_rows[2])
                  | ({128{sel_morton_16}} & morton_16_rows[2]);
    entry_data[3] = ({128{sel_constant}}  & constant_row)
                  | ({128{sel_delta}}     & delta_rows[3])
                  | ({128{sel_morton_16}} & morton_16_rows[3]);
  end

  // ENTRY COUNT
  logic four_entries;
  logic two_entries;

  assign four_entries = sel_constant || sel_delta || sel_morton_16;
  assign two_entries  = four_entries || sel_raw || sel_morton_32 || sel_linear_64 || sel_morton_64;

  assign entry_valid[0] = beat_valid;
  assign entry_valid[1] = beat_valid && two_entries;
  assign entry_valid[2] = beat_valid && four_entries;
  assign entry_valid[3] = beat_valid && four_entries;

  // ENTRY ADDRESSES
  // Two-plane beats give the same row in planes p and p + 1, the others consecutive rows of one plane.
  logic two_planes;

  assign two_planes = is_64 && !is_compressed;
  assign entry_quad = sel_morton_64;
  assign entry_part = part;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [4:0] entry_row;
      logic [1:0] entry_plane;
      entry_row      = two_planes ? row : (row | 5'(k));
      entry_plane    = two_planes ? (plane + 2'(k)) : plane;
      entry_addr[k]  = {slot, entry_plane, entry_row[4:1]};
      entry_macro[k] = entry_row[0];
    end
  end

endmodule
