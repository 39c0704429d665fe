// One bank of two macros with its arbiter and blend write queue.
module tlsu_bank
  import tlsu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,            // registered reset
  input  logic          scan_en,

  // blend read, from the slice input register
  input  logic          read_valid,
  input  logic [6:0]    read_addr,
  output logic          read_return,      // cycle after the SRAM access
  output logic [127:0]  read_data,        // zero without a return

  // blend write, from the slice input register
  input  logic          write_valid,
  input  logic [6:0]    write_addr,
  input  logic [127:0]  write_data,
  output logic          write_drain,

  // load write
  input  logic          load_request,
  input  logic [6:0]    load_addr,
  input  logic [1:0]    load_macros,
  input  logic [127:0]  load_data,
  output logic          load_grant,

  // store read
  input  logic          store_request,
  input  logic [6:0]    store_addr,
  input  logic          store_macro,
  output logic          store_grant,
  output logic          store_return,     // cycle after the SRAM access
  output logic [63:0]   store_data
);

  // BLEND WRITE QUEUE
  logic                          queue_not_empty;
  logic [6:0]                    queue_addr;
  logic [127:0]                  queue_data;
  logic [BLEND_QUEUE_DEPTH-1:0]  lookup_hit;
  logic [BLEND_QUEUE_DEPTH-1:0]  forward_select;
  logic [127:0]                  forward_data;
  logic                          grant_queue;

  tlsu_blend_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (write_valid),
    .push_addr      (write_addr),
    .push_data      (write_data),
    .not_empty      (queue_not_empty),
    .head_addr      (queue_addr),
    .head_data      (queue_data),
    .pop            (grant_queue),
    .lookup_addr    (read_addr),
    .lookup_hit     (lookup_hit),
    .forward_select (forward_select),
    .forward_data   (forward_data)
  );

  // ARBITER
  // Blend read, then the queued blend write, then a copy access; load and store alternate.
  logic copy_free;
  logic pick_store;
  logic last_load;

  assign copy_free   = !read_valid && !queue_not_empty;
  assign pick_store  = store_request && (!load_request || last_load);
  assign grant_queue = !read_valid && queue_not_empty;
  assign load_grant  = copy_free && load_request && !pick_store;
  assign store_grant = copy_free && pick_store;
  assign write_drain = grant_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_load <= 1'b0;
    end else if (load_grant || store_grant) begin
      last_load <= load_grant;
    end
  end

  // MACRO PINS
  // Write data follows the queue whenever it holds an entry, because only a queued write can then be granted.
  logic [1:0]   macro_enable;
  logic [1:0]   macro_write;
  logic [6:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_enable[m] = read_valid || grant_queue || (load_grant && load_macros[m]) || (store_grant && (store_macro == 1'(m)));
      macro_write[m]  = grant_queue || (load_grant && load_macros[m]);
    end
  end

  assign macro_addr  = read_valid ? read_addr : (queue_not_empty ? queue_addr : (pick_store ? store_addr : load_addr));
  assign macro_wdata = queue_not_empty ? queue_data : load_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    tlsu_sram u_sram (
      .clk   (clk),
      .ce    (macro_enable[m]),
      .we    (macro_write[m]),
      .addr  (macro_addr),
      .wdata (macro_wdata[64 * m +: 64]),
      .rdata (macro_rdata[64 * m +: 64])
    );
  end

  // READ RETURN
  logic read_access;
  logic store_access;
  logic store_half;

  // No reset here: the read valid and the store request are already low during a reset.
  always_ff @(posedge clk) begin
    read_access    <= read_valid;
    store_access   <= store_grant;
    store_half     <= store_macro;
    forward_select <= read_valid ? lookup_hit : '0;
  end

  logic use_macros;

  assign use_macros   = read_access && !(|forward_select);
  assign read_return  = read_access;
  assign read_data    = ({128{use_macros}} & macro_rdata) | forward_data;
  assign store_return = store_access;
  assign store_data   = store_half ? macro_rdata[127:64] : macro_rdata[63:0];

endmodule
