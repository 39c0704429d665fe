// Store staging inside the behaviour that the bank and the top give it, for the mutant proofs.
module tlsu_store_stage_env
  import tlsu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             setup_offer,
  input  logic [1:0]       setup_format,
  input  logic             setup_morton,
  input  logic             setup_slot,
  input  logic [1:0]       setup_plane,

  output logic [1:0]       request,
  output logic [1:0][6:0]  request_addr,
  output logic [1:0]       request_macro,
  input  logic [1:0]       grant_offer,
  input  logic [1:0][63:0] return_data,

  output logic             share,
  input  logic             pull_offer,
  output logic             pull,
  output logic             setup_valid,
  output logic [255:0]     share_data
);

  // RESET OF THE MINIMUM LENGTH
  // Every low pulse of the reset is stretched to eight cycles, the shortest that the specification allows.
  logic [2:0] reset_count;
  logic       stage_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= 3'd7;
    end else if (reset_count != 3'd0) begin
      reset_count <= reset_count - 3'd1;
    end
  end

  assign stage_rst_n = rst_n && (reset_count == 3'd0);

  // BANK HANDSHAKE
  // The arbiter grants only a request, and the data returns in the next cycle.
  logic [1:0] grant;
  logic [1:0] return_valid;

  assign grant = grant_offer & request;

  always_ff @(posedge clk) begin
    return_valid <= grant;
  end

  // PULLS
  // A pull needs a share that was announced in an earlier cycle and not yet pulled.
  logic [3:0] owed;

  assign pull = pull_offer && (owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + 4'(share) - 4'(pull);
    end
  end

  // TILES
  // The top opens a tile only while fewer than two are open, and closes it with the last of its 32 shares
  // (8 for Morton 16-bit, 16 for Morton 32-bit).
  logic [1:0] open_tiles;
  logic [4:0] open_last [2];
  logic       open_head;
  logic [4:0] pulled;
  logic [4:0] setup_last;
  logic       close;

  assign setup_valid = setup_offer && (open_tiles != 2'd2);
  assign setup_last  = !setup_morton ? 5'd31 :
                       (setup_format == FORMAT_RGB565) ? 5'd7 :
                       (setup_format == FORMAT_RGBA16F) ? 5'd31 : 5'd15;
  assign close       = pull && (pulled == open_last[open_head]);

  always_ff @(posedge clk) begin
    if (setup_valid) begin
      open_last[open_head ^ (open_tiles != 2'd0)] <= setup_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      open_tiles <= '0;
      open_head  <= 1'b0;
      pulled     <= '0;
    end else begin
      open_tiles <= open_tiles + 2'(setup_valid) - 2'(close);
      if (close) begin
        open_head <= !open_head;
      end
      if (pull) begin
        pulled <= close ? 5'd0 : pulled + 5'd1;
      end
    end
  end

  tlsu_store_stage u_store_stage (
    .clk           (clk),
    .rst_n         (stage_rst_n),
    .scan_en       (1'b0),
    .setup_valid   (setup_valid),
    .setup_format  (setup_format),
    .setup_morton  (setup_morton),
    .setup_slot    (setup_slot),
    .setup_plane   (setup_plane),
    .request       (request),
    .request_addr  (request_addr),
    .request_macro (request_macro),
    .grant         (grant),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .share         (share),
    .pull          (pull),
    .share_data    (share_data)
  );

endmodule
