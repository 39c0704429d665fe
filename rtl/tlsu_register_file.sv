// AXI4-Lite register file on the register clock.
module tlsu_register_file
  import tlsu_pkg::*;
(
  input  logic        clk_reg,
  input  logic        s_axil_aresetn,

  // AXI4-LITE
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // CORE-DOMAIN STATE
  input  logic [2:0]  status,
  input  logic [31:0] load_count,
  input  logic [31:0] store_count,
  input  logic [31:0] error_count,
  input  logic [17:0] last_error,

  // CONTROLS
  output logic [3:0]  arcache,
  output logic [3:0]  awcache,
  output logic [2:0]  arprot,
  output logic [2:0]  awprot,
  output logic [3:0]  arqos,
  output logic [3:0]  awqos,
  output logic        clear
);

  localparam logic [31:0] ID_VALUE = 32'h544C_5301;

  localparam logic [2:0] WORD_ID          = 3'd0;
  localparam logic [2:0] WORD_CONFIG      = 3'd1;
  localparam logic [2:0] WORD_STATUS      = 3'd2;
  localparam logic [2:0] WORD_LOAD_COUNT  = 3'd3;
  localparam logic [2:0] WORD_STORE_COUNT = 3'd4;
  localparam logic [2:0] WORD_ERROR_COUNT = 3'd5;
  localparam logic [2:0] WORD_LAST_ERROR  = 3'd6;
  localparam logic [2:0] WORD_CLEAR       = 3'd7;

  // PIN REGISTERS
  // Every input except the response readies is registered at the pins, and the logic
  // behind sees each handshake one register cycle late. A ready is therefore high for
  // one cycle at most and then waits for the outcome, so a transfer always finds room.
  // The reset is registered here too, for the holding registers and CONFIG. Only the
  // ready and valid outputs take the reset pin, so they are low in the cycle after the
  // first edge that samples it low.
  logic        aresetn_q;
  logic        awvalid_q;
  logic        awready_q;
  logic [11:2] awaddr_q;
  logic        wvalid_q;
  logic        wready_q;
  logic [21:0] wdata_q;    // CONFIG fields, without the reserved bits 15 and 11
  logic [2:0]  wstrb_q;
  logic        arvalid_q;
  logic        arready_q;
  logic [11:2] araddr_q;

  always_ff @(posedge clk_reg) begin
    aresetn_q <= s_axil_aresetn;
    awvalid_q <= s_axil_awvalid;
    awready_q <= s_axil_awready;
    awaddr_q  <= s_axil_awaddr[11:2];
    wvalid_q  <= s_axil_wvalid;
    wready_q  <= s_axil_wready;
    wdata_q   <= {s_axil_wdata[23:16], s_axil_wdata[14:12], s_axil_wdata[10:0]};
    wstrb_q   <= s_axil_wstrb[2:0];
    arvalid_q <= s_axil_arvalid;
    arready_q <= s_axil_arready;
    araddr_q  <= s_axil_araddr[11:2];
  end

  // WRITE ADDRESS AND DATA HOLDING
  // Address and data are taken independently and the write happens once both are held.
  logic        aw_held;
  logic [11:2] aw_addr;
  logic        w_held;
  logic [21:0] w_data;     // packed as wdata_q
  logic [2:0]  w_strb;
  logic        aw_fire;
  logic        w_fire;
  logic        write;
  logic        aw_held_next;
  logic        w_held_next;
  logic        write_mapped;
  logic        bresp_error;
  logic        rresp_error;

  assign aw_fire      = awvalid_q & awready_q;
  assign w_fire       = wvalid_q & wready_q;
  assign write        = aw_held & w_held & ~s_axil_bvalid;
  assign aw_held_next = aw_fire | (aw_held & ~write);
  assign w_held_next  = w_fire | (w_held & ~write);
  assign write_mapped = (aw_addr[11:5] == 7'd0);

  always_ff @(posedge clk_reg) begin
    if (!aresetn_q) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      bresp_error <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      if (write) begin
        bresp_error <= ~write_mapped;
      end
    end
  end

  assign s_axil_bresp = bresp_error ? RESP_SLVERR : RESP_OKAY;

  // bready reaches bvalid directly, because a registered bready would leave bvalid high
  // for a cycle after its transfer.
  always_ff @(posedge clk_reg) begin
    if (!s_axil_aresetn) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      s_axil_awready <= ~aw_held_next & ~s_axil_awready;
      s_axil_wready  <= ~w_held_next & ~s_axil_wready;
      s_axil_bvalid  <= write | (s_axil_bvalid & ~s_axil_bready);
    end
  end

  always_ff @(posedge clk_reg) begin
    if (aw_fire) begin
      aw_addr <= awaddr_q;
    end
    if (w_fire) begin
      w_data <= wdata_q;
      w_strb <= wstrb_q;
    end
  end

  // CONFIG AND CLEAR
  logic config_write;

  assign config_write = write & write_mapped & (aw_addr[4:2] == WORD_CONFIG);

  always_ff @(posedge clk_reg) begin
    if (!aresetn_q) begin
      arcache <= 4'h3;
      awcache <= 4'h3;
      arprot  <= '0;
      awprot  <= '0;
      arqos   <= '0;
      awqos   <= '0;
      clear   <= 1'b0;
    end else begin
      if (config_write && w_strb[0]) begin
        arcache <= w_data[3:0];
        awcache <= w_data[7:4];
      end
      if (config_write && w_strb[1]) begin
        arprot <= w_data[10:8];
        awprot <= w_data[13:11];
      end
      if (config_write && w_strb[2]) begin
        arqos <= w_data[17:14];
        awqos <= w_data[21:18];
      end
      clear <= write & write_mapped & (aw_addr[4:2] == WORD_CLEAR) & w_strb[0] & w_data[0];
    end
  end

  // READ
  logic        ar_held;
  logic [11:2] ar_addr;
  logic        ar_fire;
  logic        read;
  logic        ar_held_next;
  logic        read_mapped;
  logic [31:0] read_value;

  assign ar_fire      = arvalid_q & arready_q;
  assign read         = ar_held & ~s_axil_rvalid;
  assign ar_held_next = ar_fire | (ar_held & ~read);
  assign read_mapped  = (ar_addr[11:5] == 7'd0);

  always_comb begin
    case (ar_addr[4:2])
      WORD_ID:          read_value = ID_VALUE;
      WORD_CONFIG:      read_value = {8'd0, awqos, arqos, 1'b0, awprot, 1'b0, arprot, awcache, arcache};
      WORD_STATUS:      read_value = {29'd0, status};
      WORD_LOAD_COUNT:  read_value = load_count;
      WORD_STORE_COUNT: read_value = store_count;
      WORD_ERROR_COUNT: read_value = error_count;
      WORD_LAST_ERROR:  read_value = {14'd0, last_error};
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!aresetn_q) begin
      ar_held     <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      if (read) begin
        rresp_error <= ~read_mapped;
      end
    end
  end

  assign s_axil_rresp = rresp_error ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge clk_reg) begin
    if (!s_axil_aresetn) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= ~ar_held_next & ~s_axil_arready;
      s_axil_rvalid  <= read | (s_axil_rvalid & ~s_axil_rready);
    end
  end

  always_ff @(posedge clk_reg) begin
    if (ar_fire) begin
      ar_addr <= araddr_q;
    end
    if (read) begin
      s_axil_rdata <= read_mapped ? read_value : 32'd0;
    end
  end

endmodule
