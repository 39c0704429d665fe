// Top level of the tile load/store unit: AXI4 master, sequencer, routers and eight slices.
module tlsu_top
  import tlsu_pkg::*;
(
  // AXI4 WRITE
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // AXI4 READ
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // BLEND WRITE
  input  logic         blend_wr_valid,
  output logic         blend_wr_ready,
  input  logic         blend_wr_slot,
  input  logic [1:0]   blend_wr_plane,
  input  logic [7:0]   blend_wr_quad,
  input  logic [127:0] blend_wr_data,

  // BLEND READ
  input  logic         blend_rd_valid,
  input  logic         blend_rd_slot,
  input  logic [1:0]   blend_rd_plane,
  input  logic [7:0]   blend_rd_quad,
  output logic         blend_rd_rvalid,
  output logic [127:0] blend_rd_rdata,

  // COMMAND AND COMPLETION
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_op,
  input  logic         cmd_slot,
  input  logic [1:0]   cmd_plane,
  input  logic [1:0]   cmd_format,
  input  logic         cmd_morton,
  input  logic         cmd_compressed,
  input  logic [39:0]  cmd_addr,
  input  logic [15:0]  cmd_pitch,
  input  logic [15:0]  cmd_tile_id,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [15:0]  cpl_tile_id,
  output logic [1:0]   cpl_status,

  // AXI4-LITE
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         s_axil_aresetn,
  output logic         clk_reg_phase,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en
);

  // RESET PIPELINE
  // Every copy below is rst_n delayed one cycle. Logic one stage behind the pins resets on
  // these, so an access presented in the first cycle after reset is not cleared on its way.
  logic       divider_rst_n;
  logic       sequencer_rst_n;
  logic       load_rst_n;
  logic       store_rst_n;
  logic       blend_rst_n;
  logic       counter_rst_n;
  logic [7:0] slice_rst_n;

  always_ff @(posedge clk) begin
    divider_rst_n   <= rst_n;
    sequencer_rst_n <= rst_n;
    load_rst_n      <= rst_n;
    store_rst_n     <= rst_n;
    blend_rst_n     <= rst_n;
    counter_rst_n   <= rst_n;
    slice_rst_n     <= {8{rst_n}};
  end

  // REGISTER CLOCK
  logic clk_reg;
  logic divider_q;
  logic divider_next;

  // The clear stays outside the wrapper, which holds only the divider register and the test mux.
  assign divider_next = divider_rst_n & ~divider_q;

  tlsu_clock_divider u_clock_divider (
    .clk          (clk),
    .divider_next (divider_next),
    .test_mode    (test_mode),
    .divider_q    (divider_q),
    .clk_reg      (clk_reg)
  );

  // High in each core cycle that ends on a rising edge of clk_reg.
  always_ff @(posedge clk) begin
    clk_reg_phase <= rst_n & ~divider_next;
  end

  // REGISTER FILE
  // Core state reaches the register file only through the snapshot in the status counters.
  // CONFIG and CLEAR need no snapshot: they change only after a clk_reg edge, so the core
  // registers that sample them on that clk edge take the old value, in the hardware and in
  // a zero-delay simulation alike.
  logic [3:0]  arcache;
  logic [3:0]  awcache;
  logic [2:0]  arprot;
  logic [2:0]  awprot;
  logic [3:0]  arqos;
  logic [3:0]  awqos;
  logic        counter_clear;
  logic [2:0]  status;
  logic [2:0]  status_snapshot;
  logic [31:0] load_count_snapshot;
  logic [31:0] store_count_snapshot;
  logic [31:0] error_count_snapshot;
  logic [17:0] last_error_snapshot;

  tlsu_register_file u_register_file (
    .clk_reg        (clk_reg),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .status         (status_snapshot),
    .load_count     (load_count_snapshot),
    .store_count    (store_count_snapshot),
    .error_count    (error_count_snapshot),
    .last_error     (last_error_snapshot),
    .arcache        (arcache),
    .awcache        (awcache),
    .arprot         (arprot),
    .awprot         (awprot),
    .arqos          (arqos),
    .awqos          (awqos),
    .clear          (counter_clear)
  );

  // COMMAND QUEUE AND SEQUENCER
  logic        head_available;
  logic [79:0] head_data;
  logic        head_pop;
  logic        queue_not_empty;
  logic        load_dispatch;
  logic        store_dispatch;
  logic        dispatch_slot;
  logic [1:0]  dispatch_plane;
  logic [1:0]  dispatch_format;
  logic        dispatch_morton;
  logic        dispatch_compressed;
  logic [39:5] dispatch_addr;
  logic [15:5] dispatch_pitch;
  logic        header_prefetch;
  logic [39:6] header_addr;
  logic        header_ready;
  logic        load_beats_done;
  logic        load_done;
  logic [1:0]  load_status;
  logic        store_reads_done;
  logic        store_done;
  logic [1:0]  store_status;
  logic        cpl_op;
  logic        load_busy;
  logic        store_busy;
  logic        head_busy;

  tlsu_command_queue u_command_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       ({cmd_op, cmd_slot, cmd_plane, cmd_format, cmd_morton, cmd_compressed,
                      cmd_addr, cmd_pitch, cmd_tile_id}),
    .head_available (head_available),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .not_empty      (queue_not_empty)
  );

  tlsu_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (sequencer_rst_n),
    .port_rst_n          (rst_n),
    .scan_en             (scan_en),
    .head_available      (head_available),
    .head_data           (head_data),
    .head_pop            (head_pop),
    .load_dispatch       (load_dispatch),
    .store_dispatch      (store_dispatch),
    .dispatch_slot       (dispatch_slot),
    .dispatch_plane      (dispatch_plane),
    .dispatch_format     (dispatch_format),
    .dispatch_morton     (dispatch_morton),
    .dispatch_compressed (dispatch_compressed),
    .dispatch_addr       (dispatch_addr),
    .dispatch_pitch      (dispatch_pitch),
    .header_prefetch     (header_prefetch),
    .header_addr         (header_addr),
    .header_ready        (header_ready),
    .load_beats_done     (load_beats_done),
    .load_done           (load_done),
    .load_status         (load_status),
    .store_reads_done    (store_reads_done),
    .store_done          (store_done),
    .store_status        (store_status),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_tile_id         (cpl_tile_id),
    .cpl_status          (cpl_status),
    .cpl_op              (cpl_op),
    .load_busy           (load_busy),
    .store_busy          (store_busy),
    .head_busy           (head_busy)
  );

  assign status = {queue_not_empty | head_busy, store_busy, load_busy};

  tlsu_status_counters u_status_counters (
    .clk                  (clk),
    .rst_n                (counter_rst_n),
    .scan_en              (scan_en),
    .clear                (counter_clear),
    .register_edge        (clk_reg_phase),
    .cpl_valid            (cpl_valid),
    .cpl_ready            (cpl_ready),
    .cpl_op               (cpl_op),
    .cpl_tile_id          (cpl_tile_id),
    .cpl_status           (cpl_status),
    .status               (status),
    .status_snapshot      (status_snapshot),
    .load_count_snapshot  (load_count_snapshot),
    .store_count_snapshot (store_count_snapshot),
    .error_count_snapshot (error_count_snapshot),
    .last_error_snapshot  (last_error_snapshot)
  );

  // SLICE SIGNALS
  logic [7:0]         ld_valid;
  logic [3:0][255:0]  ld_data;         // one copy per column, slices k and k+4
  logic [3:0][1:0]    ld_format;
  logic [3:0][1:0]    ld_kind;
  logic [3:0][1:0]    ld_block_mode;
  logic [3:0]         ld_slot;
  logic [3:0][1:0]    ld_plane;
  logic [3:0][4:0]    ld_row;
  logic [3:0][1:0]    ld_lane;
  logic [3:0]         ld_part;
  logic [15:0]        ld_credit;
  logic               st_setup_valid;
  logic [1:0]         st_format;
  logic               st_morton;
  logic               st_slot;
  logic [1:0]         st_plane;
  logic [7:0]         st_share;
  logic [7:0]         st_pull;
  logic [7:0]         st_valid;
  logic [2047:0]      st_data;
  logic [7:0]         bl_rd_valid;
  logic [3:0]         bl_rd_bank;      // one copy per column
  logic [3:0][6:0]    bl_rd_addr;
  logic [7:0]         bl_rd_rvalid;
  logic [1023:0]      bl_rd_data;
  logic [7:0]         bl_wr_valid;
  logic [3:0]         bl_wr_bank;
  logic [3:0][6:0]    bl_wr_addr;
  logic [3:0][127:0]  bl_wr_data;
  logic [15:0]        bl_wr_free;
  logic [SLICES*SLICE_CHAINS-1:0] slice_scan_out;

  // LOAD PATH
  logic         ar_request_valid;
  logic         ar_request_ready;
  logic [49:0]  ar_request;
  logic [49:0]  ar_out;
  logic         r_buffer_valid;
  logic         r_buffer_ready;
  logic [260:0] r_buffer;

  tlsu_load_engine u_load_engine (
    .clk                 (clk),
    .rst_n               (load_rst_n),
    .scan_en             (scan_en),
    .dispatch            (load_dispatch),
    .dispatch_slot       (dispatch_slot),
    .dispatch_plane      (dispatch_plane),
    .dispatch_format     (dispatch_format),
    .dispatch_morton     (dispatch_morton),
    .dispatch_compressed (dispatch_compressed),
    .dispatch_addr       (dispatch_addr),
    .dispatch_pitch      (dispatch_pitch),
    .header_prefetch     (header_prefetch),
    .header_addr         (header_addr),
    .header_ready        (header_ready),
    .beats_done_event    (load_beats_done),
    .done_event          (load_done),
    .done_status         (load_status),
    .arcache             (arcache),
    .arprot              (arprot),
    .arqos               (arqos),
    .ar_valid            (ar_request_valid),
    .ar_ready            (ar_request_ready),
    .ar_data             (ar_request),
    .r_valid             (r_buffer_valid),
    .r_ready             (r_buffer_ready),
    .r_id                (r_buffer[260:257]),
    .r_data              (r_buffer[256:1]),
    .r_error             (r_buffer[0]),
    .ld_valid            (ld_valid),
    .ld_data             (ld_data),
    .ld_format           (ld_format),
    .ld_kind             (ld_kind),
    .ld_block_mode       (ld_block_mode),
    .ld_slot             (ld_slot),
    .ld_plane            (ld_plane),
    .ld_row              (ld_row),
    .ld_lane             (ld_lane),
    .ld_part             (ld_part),
    .ld_credit           (ld_credit)
  );

  tlsu_skid_buffer #(.WIDTH(50)) u_ar_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ar_request_valid),
    .in_ready  (ar_request_ready),
    .in_data   (ar_request),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (ar_out)
  );

  // Addresses are beat aligned, bursts are at most eight beats and only ID 0 and 1 are used.
  assign m_axi_arid    = {3'd0, ar_out[49]};
  assign m_axi_araddr  = {ar_out[48:14], 5'd0};
  assign m_axi_arlen   = {5'd0, ar_out[13:11]};
  assign m_axi_arcache = ar_out[10:7];
  assign m_axi_arprot  = ar_out[6:4];
  assign m_axi_arqos   = ar_out[3:0];
  assign m_axi_arsize  = SIZE_BEAT;
  assign m_axi_arburst = BURST_INCR;
  assign m_axi_arlock  = 1'b0;

  // Bursts are counted from their lengths, so rlast is not needed. Of rresp only the error
  // bit is used.
  tlsu_skid_buffer #(.WIDTH(261)) u_r_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rid, m_axi_rdata, m_axi_rresp[1]}),
    .out_valid (r_buffer_valid),
    .out_ready (r_buffer_ready),
    .out_data  (r_buffer)
  );

  // STORE PATH
  logic         aw_request_valid;
  logic         aw_request_ready;
  logic [48:0]  aw_request;
  logic [48:0]  aw_out;
  logic         w_request_valid;
  logic         w_request_ready;
  logic [256:0] w_request;
  logic [255:0] w_out_data;
  logic         b_response_valid;
  logic         b_response_error;

  tlsu_store_engine u_store_engine (
    .clk              (clk),
    .rst_n            (store_rst_n),
    .scan_en          (scan_en),
    .dispatch         (store_dispatch),
    .dispatch_slot    (dispatch_slot),
    .dispatch_plane   (dispatch_plane),
    .dispatch_format  (dispatch_format),
    .dispatch_morton  (dispatch_morton),
    .dispatch_addr    (dispatch_addr),
    .dispatch_pitch   (dispatch_pitch),
    .reads_done_event (store_reads_done),
    .done_event       (store_done),
    .done_status      (store_status),
    .awcache          (awcache),
    .awprot           (awprot),
    .awqos            (awqos),
    .aw_valid         (aw_request_valid),
    .aw_ready         (aw_request_ready),
    .aw_data          (aw_request),
    .w_valid          (w_request_valid),
    .w_ready          (w_request_ready),
    .w_data           (w_request),
    .b_valid          (b_response_valid),
    .b_error          (b_response_error),
    .st_setup_valid   (st_setup_valid),
    .st_format        (st_format),
    .st_morton        (st_morton),
    .st_slot          (st_slot),
    .st_plane         (st_plane),
    .st_share         (st_share),
    .st_pull          (st_pull),
    .st_valid         (st_valid),
    .st_data          (st_data)
  );

  tlsu_skid_buffer #(.WIDTH(49)) u_aw_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (aw_request_valid),
    .in_ready  (aw_request_ready),
    .in_data   (aw_request),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (aw_out)
  );

  assign m_axi_awid    = ID_DATA;
  assign m_axi_awaddr  = {aw_out[48:14], 5'd0};
  assign m_axi_awlen   = {5'd0, aw_out[13:11]};
  assign m_axi_awcache = aw_out[10:7];
  assign m_axi_awprot  = aw_out[6:4];
  assign m_axi_awqos   = aw_out[3:0];
  assign m_axi_awsize  = SIZE_BEAT;
  assign m_axi_awburst = BURST_INCR;
  assign m_axi_awlock  = 1'b0;

  tlsu_skid_buffer #(
    .WIDTH        (257),
    .CONTROL_MASK ({1'b1, 256'd0})
  ) u_w_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (w_request_valid),
    .in_ready  (w_request_ready),
    .in_data   (w_request),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wlast, w_out_data})
  );

  assign m_axi_wstrb = '1;

  // WRITE RESPONSE REGISTER
  // The store engine takes a response in every cycle, so B needs no skid entry and bready
  // only follows the reset. Only one write ID is used, so bid is not needed.
  assign m_axi_bready = store_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_response_valid <= 1'b0;
    end else begin
      b_response_valid <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_response_error <= m_axi_bresp[1];
  end

  // SCAN OUTPUT MUX
  // Chain k leaves on wdata bit k in test mode. The top's own chains are tied off here and
  // connected when the chains are stitched.
  logic [TOP_CHAINS-1:0]  top_scan_out;
  logic [SCAN_CHAINS-1:0] scan_chain_out;

  assign top_scan_out   = '0;
  assign scan_chain_out = {top_scan_out, slice_scan_out};
  assign m_axi_wdata    = test_mode ? {w_out_data[255:SCAN_CHAINS], scan_chain_out} : w_out_data;

  // BLEND ROUTER
  tlsu_blend_router u_blend_router (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (blend_rst_n),
    .scan_en         (scan_en),
    .blend_wr_valid  (blend_wr_valid),
    .blend_wr_ready  (blend_wr_ready),
    .blend_wr_slot   (blend_wr_slot),
    .blend_wr_plane  (blend_wr_plane),
    .blend_wr_quad   (blend_wr_quad),
    .blend_wr_data   (blend_wr_data),
    .blend_rd_valid  (blend_rd_valid),
    .blend_rd_slot   (blend_rd_slot),
    .blend_rd_plane  (blend_rd_plane),
    .blend_rd_quad   (blend_rd_quad),
    .blend_rd_rvalid (blend_rd_rvalid),
    .blend_rd_rdata  (blend_rd_rdata),
    .bl_rd_valid     (bl_rd_valid),
    .bl_rd_bank      (bl_rd_bank),
    .bl_rd_addr      (bl_rd_addr),
    .bl_rd_rvalid    (bl_rd_rvalid),
    .bl_rd_data      (bl_rd_data),
    .bl_wr_valid     (bl_wr_valid),
    .bl_wr_bank      (bl_wr_bank),
    .bl_wr_addr      (bl_wr_addr),
    .bl_wr_data      (bl_wr_data),
    .bl_wr_free      (bl_wr_free)
  );

  // SLICES
  tlsu_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (m_axi_rdata[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .ld_valid       (ld_valid[0]),
    .ld_data        (ld_data[0]),
    .ld_format      (ld_format[0]),
    .ld_kind        (ld_kind[0]),
    .ld_block_mode  (ld_block_mode[0]),
    .ld_slot        (ld_slot[0]),
    .ld_plane       (ld_plane[0]),
    .ld_row         (ld_row[0]),
    .ld_lane        (ld_lane[0]),
    .ld_part        (ld_part[0]),
    .ld_credit      (ld_credit[1:0]),
    .st_setup_valid (st_setup_valid),
    .st_format      (st_format),
    .st_morton      (st_morton),
    .st_slot        (st_slot),
    .st_plane       (st_plane),
    .st_share       (st_share[0]),
    .st_pull        (st_pull[0]),
    .st_valid       (st_valid[0]),
    .st_data        (st_data[255:0]),
    .bl_rd_valid    (bl_rd_valid[0]),
    .bl_rd_bank     (bl_rd_bank[0]),
    .bl_rd_addr     (bl_rd_addr[0]),
    .bl_rd_rvalid   (bl_rd_rvalid[0]),
    .bl_rd_data     (bl_rd_data[127:0]),
    .bl_wr_valid    (bl_wr_valid[0]),
    .bl_wr_bank     (bl_wr_bank[0]),
    .bl_wr_addr     (bl_wr_addr[0]),
    .bl_wr_data     (bl_wr_data[0]),
    .bl_wr_free     (bl_wr_free[1:0])
  );

  tlsu_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (m_axi_rdata[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .ld_valid       (ld_valid[1]),
    .ld_data        (ld_data[1]),
    .ld_format      (ld_format[1]),
    .ld_kind        (ld_kind[1]),
    .ld_block_mode  (ld_block_mode[1]),
    .ld_slot        (ld_slot[1]),
    .ld_plane       (ld_plane[1]),
    .ld_row         (ld_row[1]),
    .ld_lane        (ld_lane[1]),
    .ld_part        (ld_part[1]),
    .ld_credit      (ld_credit[3:2]),
    .st_setup_valid (st_setup_valid),
    .st_format      (st_format),
    .st_morton      (st_morton),
    .st_slot        (st_slot),
    .st_plane       (st_plane),
    .st_share       (st_share[1]),
    .st_pull        (st_pull[1]),
    .st_valid       (st_valid[1]),
    .st_data        (st_data[511:256]),
    .bl_rd_valid    (bl_rd_valid[1]),
    .bl_rd_bank     (bl_rd_bank[1]),
    .bl_rd_addr     (bl_rd_addr[1]),
    .bl_rd_rvalid   (bl_rd_rvalid[1]),
    .bl_rd_data     (bl_rd_data[255:128]),
    .bl_wr_valid    (bl_wr_valid[1]),
    .bl_wr_bank     (bl_wr_bank[1]),
    .bl_wr_addr     (bl_wr_addr[1]),
    .bl_wr_data     (bl_wr_data[1]),
    .bl_wr_free     (bl_wr_free[3:2])
  );

  tlsu_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (m_axi_rdata[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .ld_valid       (ld_valid[2]),
    .ld_data        (ld_data[2]),
    .ld_format      (ld_format[2]),
    .ld_kind        (ld_kind[2]),
    .ld_block_mode  (ld_block_mode[2]),
    .ld_slot        (ld_slot[2]),
    .ld_plane       (ld_plane[2]),
    .ld_row         (ld_row[2]),
    .ld_lane        (ld_lane[2]),
    .ld_part        (ld_part[2]),
    .ld_credit      (ld_credit[5:4]),
    .st_setup_valid (st_setup_valid),
    .st_format      (st_format),
    .st_morton      (st_morton),
    .st_slot        (st_slot),
    .st_plane       (st_plane),
    .st_share       (st_share[2]),
    .st_pull        (st_pull[2]),
    .st_valid       (st_valid[2]),
    .st_data        (st_data[767:512]),
    .bl_rd_valid    (bl_rd_valid[2]),
    .bl_rd_bank     (bl_rd_bank[2]),
    .bl_rd_addr     (bl_rd_addr[2]),
    .bl_rd_rvalid   (bl_rd_rvalid[2]),
    .bl_rd_data     (bl_rd_data[383:256]),
    .bl_wr_valid    (bl_wr_valid[2]),
    .bl_wr_bank     (bl_wr_bank[2]),
    .bl_wr_addr     (bl_wr_addr[2]),
    .bl_wr_data     (bl_wr_data[2]),
    .bl_wr_free     (bl_wr_free[5:4])
  );

  tlsu_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (m_axi_rdata[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .ld_valid       (ld_valid[3]),
    .ld_data        (ld_data[3]),
    .ld_format      (ld_format[3]),
    .ld_kind        (ld_kind[3]),
    .ld_block_mode  (ld_block_mode[3]),
    .ld_slot        (ld_slot[3]),
    .ld_plane       (ld_plane[3]),
    .ld_row         (ld_row[3]),
    .ld_lane        (ld_lane[3]),
    .ld_part        (ld_part[3]),
    .ld_credit      (ld_credit[7:6]),
    .st_setup_valid (st_setup_valid),
    .st_format      (st_format),
    .st_morton      (st_morton),
    .st_slot        (st_slot),
    .st_plane       (st_plane),
    .st_share       (st_share[3]),
    .st_pull        (st_pull[3]),
    .st_valid       (st_valid[3]),
    .st_data        (st_data[1023:768]),
    .bl_rd_valid    (bl_rd_valid[3]),
    .bl_rd_bank     (bl_rd_bank[3]),
    .bl_rd_addr     (bl_rd_addr[3]),
    .bl_rd_rvalid   (bl_rd_rvalid[3]),
    .bl_rd_data     (bl_rd_data[511:384]),
    .bl_wr_valid    (bl_wr_valid[3]),
    .bl_wr_bank     (bl_wr_bank[3]),
    .bl_wr_addr     (bl_wr_addr[3]),
    .bl_wr_data     (bl_wr_data[3]),
    .bl_wr_free     (bl_wr_free[7:6])
  );

  tlsu_slice u_slice_4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (m_axi_rdata[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .ld_valid       (ld_valid[4]),
    .ld_data        (ld_data[0]),
    .ld_format      (ld_format[0]),
    .ld_kind        (ld_kind[0]),
    .ld_block_mode  (ld_block_mode[0]),
    .ld_slot        (ld_slot[0]),
    .ld_plane       (ld_plane[0]),
    .ld_row         (ld_row[0]),
    .ld_lane        (ld_lane[0]),
    .ld_part        (ld_part[0]),
    .ld_credit      (ld_credit[9:8]),
    .st_setup_valid (st_setup_valid),
    .st_format      (st_format),
    .st_morton      (st_morton),
    .st_slot        (st_slot),
    .st_plane       (st_plane),
    .st_share       (st_share[4]),
    .st_pull        (st_pull[4]),
    .st_valid       (st_valid[4]),
    .st_data        (st_data[1279:1024]),
    .bl_rd_valid    (bl_rd_valid[4]),
    .bl_rd_bank     (bl_rd_bank[0]),
    .bl_rd_addr     (bl_rd_addr[0]),
    .bl_rd_rvalid   (bl_rd_rvalid[4]),
    .bl_rd_data     (bl_rd_data[639:512]),
    .bl_wr_valid    (bl_wr_valid[4]),
    .bl_wr_bank     (bl_wr_bank[0]),
    .bl_wr_addr     (bl_wr_addr[0]),
    .bl_wr_data     (bl_wr_data[0]),
    .bl_wr_free     (bl_wr_free[9:8])
  );

  tlsu_slice u_slice_5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (m_axi_rdata[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .ld_valid       (ld_valid[5]),
    .ld_data        (ld_data[1]),
    .ld_format      (ld_format[1]),
    .ld_kind        (ld_kind[1]),
    .ld_block_mode  (ld_block_mode[1]),
    .ld_slot        (ld_slot[1]),
    .ld_plane       (ld_plane[1]),
    .ld_row         (ld_row[1]),
    .ld_lane        (ld_lane[1]),
    .ld_part        (ld_part[1]),
    .ld_credit      (ld_credit[11:10]),
    .st_setup_valid (st_setup_valid),
    .st_format      (st_format),
    .st_morton      (st_morton),
    .st_slot        (st_slot),
    .st_plane       (st_plane),
    .st_share       (st_share[5]),
    .st_pull        (st_pull[5]),
    .st_valid       (st_valid[5]),
    .st_data        (st_data[1535:1280]),
    .bl_rd_valid    (bl_rd_valid[5]),
    .bl_rd_bank     (bl_rd_bank[1]),
    .bl_rd_addr     (bl_rd_addr[1]),
    .bl_rd_rvalid   (bl_rd_rvalid[5]),
    .bl_rd_data     (bl_rd_data[767:640]),
    .bl_wr_valid    (bl_wr_valid[5]),
    .bl_wr_bank     (bl_wr_bank[1]),
    .bl_wr_addr     (bl_wr_addr[1]),
    .bl_wr_data     (bl_wr_data[1]),
    .bl_wr_free     (bl_wr_free[11:10])
  );

  tlsu_slice u_slice_6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (m_axi_rdata[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .ld_valid       (ld_valid[6]),
    .ld_data        (ld_data[2]),
    .ld_format      (ld_format[2]),
    .ld_kind        (ld_kind[2]),
    .ld_block_mode  (ld_block_mode[2]),
    .ld_slot        (ld_slot[2]),
    .ld_plane       (ld_plane[2]),
    .ld_row         (ld_row[2]),
    .ld_lane        (ld_lane[2]),
    .ld_part        (ld_part[2]),
    .ld_credit      (ld_credit[13:12]),
    .st_setup_valid (st_setup_valid),
    .st_format      (st_format),
    .st_morton      (st_morton),
    .st_slot        (st_slot),
    .st_plane       (st_plane),
    .st_share       (st_share[6]),
    .st_pull        (st_pull[6]),
    .st_valid       (st_valid[6]),
    .st_data        (st_data[1791:1536]),
    .bl_rd_valid    (bl_rd_valid[6]),
    .bl_rd_bank     (bl_rd_bank[2]),
    .bl_rd_addr     (bl_rd_addr[2]),
    .bl_rd_rvalid   (bl_rd_rvalid[6]),
    .bl_rd_data     (bl_rd_data[895:768]),
    .bl_wr_valid    (bl_wr_valid[6]),
    .bl_wr_bank     (bl_wr_bank[2]),
    .bl_wr_addr     (bl_wr_addr[2]),
    .bl_wr_data     (bl_wr_data[2]),
    .bl_wr_free     (bl_wr_free[13:12])
  );

  tlsu_slice u_slice_7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (m_axi_rdata[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .ld_valid       (ld_valid[7]),
    .ld_data        (ld_data[3]),
    .ld_format      (ld_format[3]),
    .ld_kind        (ld_kind[3]),
    .ld_block_mode  (ld_block_mode[3]),
    .ld_slot        (ld_slot[3]),
    .ld_plane       (ld_plane[3]),
    .ld_row         (ld_row[3]),
    .ld_lane        (ld_lane[3]),
    .ld_part        (ld_part[3]),
    .ld_credit      (ld_credit[15:14]),
    .st_setup_valid (st_setup_valid),
    .st_format      (st_format),
    .st_morton      (st_morton),
    .st_slot        (st_slot),
    .st_plane       (st_plane),
    .st_share       (st_share[7]),
    .st_pull        (st_pull[7]),
    .st_valid       (st_valid[7]),
    .st_data        (st_data[2047:1792]),
    .bl_rd_valid    (bl_rd_valid[7]),
    .bl_rd_bank     (bl_rd_bank[3]),
    .bl_rd_addr     (bl_rd_addr[3]),
    .bl_rd_rvalid   (bl_rd_rvalid[7]),
    .bl_rd_data     (bl_rd_data[1023:896]),
    .bl_wr_valid    (bl_wr_valid[7]),
    .bl_wr_bank     (bl_wr_bank[3]),
    .bl_wr_addr     (bl_wr_addr[3]),
    .bl_wr_data     (bl_wr_data[3]),
    .bl_wr_free     (bl_wr_free[15:14])
  );

endmodule
