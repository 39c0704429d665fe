// One tile buffer slice: a four-pixel column stripe in two banks, with its load and store staging.
module tlsu_slice
  import tlsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    ld_valid,
  input  logic [255:0]            ld_data,
  input  logic [1:0]              ld_format,
  input  logic [1:0]              ld_kind,
  input  logic [1:0]              ld_block_mode,
  input  logic                    ld_slot,
  input  logic [1:0]              ld_plane,
  input  logic [4:0]              ld_row,
  input  logic [1:0]              ld_lane,
  input  logic                    ld_part,
  output logic [1:0]              ld_credit,

  input  logic                    st_setup_valid,
  input  logic [1:0]              st_format,
  input  logic                    st_morton,
  input  logic                    st_slot,
  input  logic [1:0]              st_plane,
  output logic                    st_share,
  input  logic                    st_pull,
  output logic                    st_valid,
  output logic [255:0]            st_data,

  input  logic                    bl_rd_valid,
  input  logic                    bl_rd_bank,
  input  logic [6:0]              bl_rd_addr,
  output logic                    bl_rd_rvalid,
  output logic [127:0]            bl_rd_data,

  input  logic                    bl_wr_valid,
  input  logic                    bl_wr_bank,
  input  logic [6:0]              bl_wr_addr,
  input  logic [127:0]            bl_wr_data,
  output logic [1:0]              bl_wr_free
);

  // Chains are stitched into the netlist, so the RTL leaves them open.
  assign scan_out = '0;

  // RESET PIPELINE
  // Input registers take the reset pin, every deeper stage this copy of it.
  logic stage_rst_n;

  always_ff @(posedge clk) begin
    stage_rst_n <= rst_n;
  end

  // INPUT REGISTERS
  logic         load_valid;
  logic [255:0] load_data;
  logic [1:0]   load_format;
  logic [1:0]   load_kind;
  logic [1:0]   load_block_mode;
  logic         load_slot;
  logic [1:0]   load_plane;
  logic [4:0]   load_row;
  logic [1:0]   load_lane;
  logic         load_part;

  logic         setup_valid;
  logic [1:0]   setup_format;
  logic         setup_morton;
  logic         setup_slot;
  logic [1:0]   setup_plane;
  logic         pull;

  logic [1:0]   read_valid;   // per bank
  logic [6:0]   read_addr;

  logic [1:0]   write_valid;  // per bank
  logic [6:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    load_valid   <= rst_n && ld_valid;
    setup_valid  <= rst_n && st_setup_valid;
    pull         <= rst_n && st_pull;
    read_valid   <= {2{rst_n && bl_rd_valid}} & {bl_rd_bank, !bl_rd_bank};
    write_valid  <= {2{rst_n && bl_wr_valid}} & {bl_wr_bank, !bl_wr_bank};
    setup_format <= st_format;
    setup_morton <= st_morton;
    setup_slot   <= st_slot;
    setup_plane  <= st_plane;
    read_addr    <= bl_rd_addr;
  end

  logic load_clk;
  logic write_clk;

  tlsu_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data       <= ld_data;
    load_format     <= ld_format;
    load_kind       <= ld_kind;
    load_block_mode <= ld_block_mode;
    load_slot       <= ld_slot;
    load_plane      <= ld_plane;
    load_row        <= ld_row;
    load_lane       <= ld_lane;
    load_part       <= ld_part;
  end

  tlsu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (bl_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= bl_wr_addr;
    write_data <= bl_wr_data;
  end

  // LOAD DECODE
  logic [3:0]        fill_valid;
  logic [3:0][127:0] fill_data;
  logic [3:0][6:0]   fill_addr;
  logic [3:0]        fill_macro;
  logic              fill_quad;
  logic              fill_part;

  tlsu_load_decode u_load_decode (
    .beat_valid  (load_valid),
    .beat_data   (load_data),
    .format      (load_format),
    .kind        (load_kind),
    .block_mode  (load_block_mode),
    .slot        (load_slot),
    .plane       (load_plane),
    .row         (load_row),
    .lane        (load_lane),
    .part        (load_part),
    .entry_valid (fill_valid),
    .entry_data  (fill_data),
    .entry_addr  (fill_addr),
    .entry_macro (fill_macro),
    .entry_quad  (fill_quad),
    .entry_part  (fill_part)
  );

  // LOAD STAGING
  logic [1:0]        load_request;
  logic [1:0][6:0]   load_request_addr;
  logic [1:0][1:0]   load_request_macros;
  logic [1:0][127:0] load_request_data;
  logic [1:0]        load_grant;
  logic [1:0]        load_credit;

  tlsu_load_stage u_load_stage (
    .clk            (clk),
    .rst_n          (stage_rst_n),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_addr      (fill_addr),
    .fill_macro     (fill_macro),
    .fill_quad      (fill_quad),
    .fill_part      (fill_part),
    .request        (load_request),
    .request_addr   (load_request_addr),
    .request_macros (load_request_macros),
    .request_data   (load_request_data),
    .grant          (load_grant),
    .credit         (load_credit)
  );

  // STORE STAGING
  logic [1:0]       store_request;
  logic [1:0][6:0]  store_request_addr;
  logic [1:0]       store_request_macro;
  logic [1:0]       store_grant;
  logic [1:0]       store_return;
  logic [1:0][63:0] store_return_data;
  logic             share;
  logic [255:0]     share_data;

  tlsu_store_stage u_store_stage (
    .clk           (clk),
    .rst_n         (stage_rst_n),
    .scan_en       (scan_en),
    .setup_valid   (setup_valid),
    .setup_format  (setup_format),
    .setup_morton  (setup_morton),
    .setup_slot    (setup_slot),
    .setup_plane   (setup_plane),
    .request       (store_request),
    .request_addr  (store_request_addr),
    .request_macro (store_request_macro),
    .grant         (store_grant),
    .return_valid  (store_return),
    .return_data   (store_return_data),
    .share         (share),
    .pull          (pull),
    .share_data    (share_data)
  );

  // BANKS
  logic [1:0]         read_return;
  logic [1:0][127:0]  read_return_data;
  logic [1:0]         write_drain;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tlsu_bank u_bank (
      .clk           (clk),
      .rst_n         (stage_rst_n),
      .scan_en       (scan_en),
      .read_valid    (read_valid[b]),
      .read_addr     (read_addr),
      .read_return   (read_return[b]),
      .read_data     (read_return_data[b]),
      .write_valid   (write_valid[b]),
      .write_addr    (write_addr),
      .write_data    (write_data),
      .write_drain   (write_drain[b]),
      .load_request  (load_request[b]),
      .load_addr     (load_request_addr[b]),
      .load_macros   (load_request_macros[b]),
      .load_data     (load_request_data[b]),
      .load_grant    (load_grant[b]),
      .store_request (store_request[b]),
      .store_addr    (store_request_addr[b]),
      .store_macro   (store_request_macro[b]),
      .store_grant   (store_grant[b]),
      .store_return  (store_return[b]),
      .store_data    (store_return_data[b])
    );
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      ld_credit    <= '0;
      st_share     <= 1'b0;
      st_valid     <= 1'b0;
      bl_rd_rvalid <= 1'b0;
      bl_wr_free   <= '0;
    end else begin
      ld_credit    <= load_credit;
      st_share     <= share;
      st_valid     <= pull;
      bl_rd_rvalid <= |read_return;
      bl_wr_free   <= write_drain;
    end
  end

  always_ff @(posedge clk) begin
    st_data    <= {256{pull}} & share_data;
    bl_rd_data <= read_return_data[0] | read_return_data[1];
  end

endmodule
