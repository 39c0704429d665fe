// Load engine with the dispatch rule of the sequencer, for the mutant proofs.
module tlsu_load_engine_env
  import tlsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // DISPATCH
  input  logic              dispatch_offer,
  output logic              dispatch,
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
  input  logic [1:0]        r_resp,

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

  // DISPATCH RULE
  // A load is dispatched only while fewer than two are open, and one closes no earlier than the cycle
  // after its completion event, so the sequencer, which frees its entry a cycle later still, gives no more.
  logic [1:0] open_loads;

  assign dispatch = dispatch_offer && (open_loads != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_loads <= '0;
    end else begin
      open_loads <= open_loads + 2'(dispatch) - 2'(done_event);
    end
  end

  tlsu_load_engine u_load_engine (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .dispatch             (dispatch),
    .dispatch_slot        (dispatch_slot),
    .dispatch_plane       (dispatch_plane),
    .dispatch_format      (dispatch_format),
    .dispatch_morton      (dispatch_morton),
    .dispatch_compressed  (dispatch_compressed),
    .dispatch_addr        (dispatch_addr),
    .dispatch_pitch       (dispatch_pitch),
    .header_prefetch      (header_prefetch),
    .header_addr          (header_addr),
    .header_ready         (header_ready),
    .beats_done_event     (beats_done_event),
    .done_event           (done_event),
    .done_status          (done_status),
    .arcache              (arcache),
    .arprot               (arprot),
    .arqos                (arqos),
    .ar_valid             (ar_valid),
    .ar_ready             (ar_ready),
    .ar_data              (ar_data),
    .r_valid              (r_valid),
    .r_ready              (r_ready),
    .r_id                 (r_id),
    .r_data               (r_data),
    .r_resp               (r_resp),
    .ld_valid             (ld_valid),
    .ld_data              (ld_data),
    .ld_format            (ld_format),
    .ld_kind              (ld_kind),
    .ld_block_mode        (ld_block_mode),
    .ld_slot              (ld_slot),
    .ld_plane             (ld_plane),
    .ld_row               (ld_row),
    .ld_lane              (ld_lane),
    .ld_part              (ld_part),
    .ld_credit            (ld_credit)
  );

endmodule
