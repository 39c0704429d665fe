// Burst and beat layout of a tile: target slices, costs and address offsets.
module tlsu_beat_map
  import tlsu_pkg::*;
(
  input  logic [1:0]  kind,          // KIND_LINEAR, KIND_MORTON or KIND_COMPRESSED
  input  logic [1:0]  format,
  input  logic [1:0]  block_mode,    // compressed tiles only
  input  logic [5:0]  major,         // row (linear) or block index by*8+bx
  input  logic [2:0]  minor,         // beat inside the burst
  output logic [7:0]  slice_mask,
  output logic [2:0]  cost,          // staging entries per target slice
  output logic [4:0]  row,
  output logic        part,
  output logic [2:0]  burst_length,  // beats minus one
  output logic [12:0] burst_offset,  // from the tile base, Morton and compressed
  output logic        last_beat,
  output logic        last_burst
);

  logic       narrow;   // 16-bit pixels
  logic       wide;     // 64-bit pixels
  logic       raw;
  logic [5:0] morton;

  assign narrow = (format == FORMAT_RGB565);
  assign wide   = (format == FORMAT_RGBA16F);
  assign raw    = (block_mode == BLOCK_RAW);
  assign morton = {major[5], major[2], major[4], major[1], major[3], major[0]};

  always_comb begin
    slice_mask   = 8'b1 << major[2:0];
    cost         = 3'd2;
    row          = {major[5:3], 2'b00};
    part         = 1'b0;
    burst_length = 3'd0;
    burst_offset = 13'd0;
    last_burst   = (major == 6'd63);

    case (kind)
      // ROW-LINEAR
      KIND_LINEAR: begin
        row        = major[4:0];
        last_burst = (major[4:0] == 5'd31);
        if (narrow) begin
          slice_mask   = 8'h0F << {minor[0], 2'b00};
          cost         = 3'd1;
          burst_length = 3'd1;
        end else if (wide) begin
          slice_mask   = 8'h01 << minor;
          cost         = 3'd2;
          burst_length = 3'd7;
        end else begin
          slice_mask   = 8'h03 << {minor[1:0], 1'b0};
          cost         = 3'd1;
          burst_length = 3'd3;
        end
      end

      // MORTON
      KIND_MORTON: begin
        if (narrow) begin
          cost         = 3'd4;
          burst_length = 3'd0;
          burst_offset = {2'b00, morton, 5'd0};
        end else if (wide) begin
          row          = {major[5:3], minor[1], 1'b0};
          part         = minor[0];
          burst_length = 3'd3;
          burst_offset = {morton, 7'd0};
        end else begin
          row          = {major[5:3], minor[0], 1'b0};
          burst_length = 3'd1;
          burst_offset = {1'b0, morton, 6'd0};
        end
      end

      // COMPRESSED BLOCKS
      default: begin
        burst_offset = {1'b0, major, 6'd0};
        if (raw) begin
          row          = {major[5:3], minor[0], 1'b0};
          part         = minor[0];
          burst_length = 3'd1;
        end else begin
          cost = 3'd4;
        end
      end
    endcase

    last_beat = (minor == burst_length);
  end

endmodule
