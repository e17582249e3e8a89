// Configuration ring, register bank, main-domain copy and thermal sensor controller.
module fbc_cfg (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sdi,
  input  logic        ring_ld,
  output logic        ring_sdo,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        main_idle,
  output logic        cfg_ready,
  output logic        cfg_hold,
  output logic        cfg_apply,
  output logic        cfg_dec_en,
  output logic        cfg_enc_en,
  output logic [33:0] cfg_slot_base,
  output logic [33:0] cfg_slot_stride,
  output logic [33:0] cfg_lt_base,
  output logic [33:0] cfg_lt_stride,
  output logic        ts_clk,
  output logic        ts_cs_n,
  input  logic        ts_dout
);

  localparam logic [15:0] ID = 16'hFBC1;

  // REGISTER ADDRESSES
  // The node's address range fixes the upper bits, so only the register index is decoded.
  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_CTRL = 5'h01;
  localparam logic [4:0] ADDR_SLOT_BASE_0 = 5'h04;
  localparam logic [4:0] ADDR_SLOT_BASE_1 = 5'h05;
  localparam logic [4:0] ADDR_SLOT_BASE_2 = 5'h06;
  localparam logic [4:0] ADDR_SLOT_STRIDE_0 = 5'h08;
  localparam logic [4:0] ADDR_SLOT_STRIDE_1 = 5'h09;
  localparam logic [4:0] ADDR_SLOT_STRIDE_2 = 5'h0A;
  localparam logic [4:0] ADDR_LT_BASE_0 = 5'h0C;
  localparam logic [4:0] ADDR_LT_BASE_1 = 5'h0D;
  localparam logic [4:0] ADDR_LT_BASE_2 = 5'h0E;
  localparam logic [4:0] ADDR_LT_STRIDE_0 = 5'h10;
  localparam logic [4:0] ADDR_LT_STRIDE_1 = 5'h11;
  localparam logic [4:0] ADDR_LT_STRIDE_2 = 5'h12;
  localparam logic [4:0] ADDR_TS_CTRL = 5'h00;   // 0x20
  localparam logic [4:0] ADDR_TS_RESULT = 5'h01; // 0x21

  logic        ring_reset_n;
  logic        sdi_q;
  logic        ld_q;
  logic        chain;        // register node to sensor node

  logic        cfg_write;
  logic [4:0]  cfg_index;
  logic [15:0] cfg_wdata;
  logic [15:0] cfg_rdata;
  logic        bank_write;
  logic        bank_clk;
  logic [1:0]  ctrl;
  logic [33:0] slot_base;
  logic [33:0] slot_stride;
  logic [33:0] lt_base;
  logic [33:0] lt_stride;

  logic        ts_write;
  logic [4:0]  ts_index;
  logic [15:0] ts_wdata;
  logic [15:0] ts_rdata;
  logic        ts_busy;
  logic        ts_valid;
  logic [11:0] ts_result;

  // RING RESET AND INPUTS
  fbc_rst_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  // Both pin inputs take the same register stage, so shifts and loads keep their order.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      sdi_q <= 1'b0;
      ld_q <= 1'b0;
    end else begin
      sdi_q <= ring_sdi;
      ld_q <= ring_ld;
    end
  end

  // RING NODES
  // The register node is first from ring_sdi, so a transaction shifts the sensor node's
  // frame first and the sensor node's contents leave ring_sdo first.
  fbc_ring_node #(
    .MATCH      (7'h20),
    .MASK       (7'h60),
    .INDEX_BITS (5)
  ) u_ts_node (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .sdi   (chain),
    .ld    (ld_q),
    .sdo   (ring_sdo),
    .write (ts_write),
    .index (ts_index),
    .wdata (ts_wdata),
    .rdata (ts_rdata)
  );

  fbc_ring_node #(
    .MATCH      (7'h00),
    .MASK       (7'h60),
    .INDEX_BITS (5)
  ) u_cfg_node (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .sdi   (sdi_q),
    .ld    (ld_q),
    .sdo   (chain),
    .write (cfg_write),
    .index (cfg_index),
    .wdata (cfg_wdata),
    .rdata (cfg_rdata)
  );

  // REGISTER BANK
  always_comb begin
    case (cfg_index)
      ADDR_CTRL,
      ADDR_SLOT_BASE_0, ADDR_SLOT_BASE_1, ADDR_SLOT_BASE_2,
      ADDR_SLOT_STRIDE_0, ADDR_SLOT_STRIDE_1, ADDR_SLOT_STRIDE_2,
      ADDR_LT_BASE_0, ADDR_LT_BASE_1, ADDR_LT_BASE_2,
      ADDR_LT_STRIDE_0, ADDR_LT_STRIDE_1, ADDR_LT_STRIDE_2: bank_write = cfg_write;
      default:                                               bank_write = 1'b0;
    endcase
  end

  fbc_clk_gate u_bank_gate (
    .clk     (ring_clk),
    .en      (bank_write || !ring_reset_n),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!ring_reset_n) begin
      ctrl <= '0;
      slot_base <= '0;
      slot_stride <= '0;
      lt_base <= '0;
      lt_stride <= '0;
    end else begin
      case (cfg_index)
        ADDR_CTRL:             ctrl <= cfg_wdata[1:0];
        ADDR_SLOT_BASE_0:      slot_base[15:0] <= cfg_wdata;
        ADDR_SLOT_BASE_1:      slot_base[31:16] <= cfg_wdata;
        ADDR_SLOT_BASE_2:      slot_base[33:32] <= cfg_wdata[1:0];
        ADDR_SLOT_STRIDE_0:    slot_stride[15:0] <= cfg_wdata;
        ADDR_SLOT_STRIDE_1:    slot_stride[31:16] <= cfg_wdata;
        ADDR_SLOT_STRIDE_2:    slot_stride[33:32] <= cfg_wdata[1:0];
        ADDR_LT_BASE_0:        lt_base[15:0] <= cfg_wdata;
        ADDR_LT_BASE_1:        lt_base[31:16] <= cfg_wdata;
        ADDR_LT_BASE_2:        lt_base[33:32] <= cfg_wdata[1:0];
        ADDR_LT_STRIDE_0:      lt_stride[15:0] <= cfg_wdata;
        ADDR_LT_STRIDE_1:      lt_stride[31:16] <= cfg_wdata;
        ADDR_LT_STRIDE_2:      lt_stride[33:32] <= cfg_wdata[1:0];
        default: ;
      endcase
    end
  end

  always_comb begin
    case (cfg_index)
      ADDR_ID:               cfg_rdata = ID;
      ADDR_CTRL:             cfg_rdata = {14'd0, ctrl};
      ADDR_SLOT_BASE_0:      cfg_rdata = slot_base[15:0];
      ADDR_SLOT_BASE_1:      cfg_rdata = slot_base[31:16];
      ADDR_SLOT_BASE_2:      cfg_rdata = {14'd0, slot_base[33:32]};
      ADDR_SLOT_STRIDE_0:    cfg_rdata = slot_stride[15:0];
      ADDR_SLOT_STRIDE_1:    cfg_rdata = slot_stride[31:16];
      ADDR_SLOT_STRIDE_2:    cfg_rdata = {14'd0, slot_stride[33:32]};
      ADDR_LT_BASE_0:        cfg_rdata = lt_base[15:0];
      ADDR_LT_BASE_1:        cfg_rdata = lt_base[31:16];
      ADDR_LT_BASE_2:        cfg_rdata = {14'd0, lt_base[33:32]};
      ADDR_LT_STRIDE_0:      cfg_rdata = lt_stride[15:0];
      ADDR_LT_STRIDE_1:      cfg_rdata = lt_stride[31:16];
      ADDR_LT_STRIDE_2:      cfg_rdata = {14'd0, lt_stride[33:32]};
      default:               cfg_rdata = '0;
    endcase
  end

  // COPY TO THE MAIN DOMAIN
  fbc_cfg_xfer #(
    .WIDTH   (138),
    .CONTROL (2)
  ) u_xfer (
    .scan_en    (scan_en),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .ring_write (bank_write),
    .ring_data  ({lt_stride, lt_base, slot_stride, slot_base, ctrl}),
    .clk        (clk),
    .rst_n      (rst_n),
    .main_idle  (main_idle),
    .cfg_ready  (cfg_ready),
    .cfg_hold   (cfg_hold),
    .cfg_apply  (cfg_apply),
    .main_data  ({cfg_lt_stride, cfg_lt_base, cfg_slot_stride, cfg_slot_base, cfg_enc_en, cfg_dec_en})
  );

  // THERMAL SENSOR
  assign ts_clk = ring_clk;

  fbc_ts_ctrl u_ts_ctrl (
    .ring_clk (ring_clk),
    .rst_n    (ring_reset_n),
    .start    (ts_write && ts_index == ADDR_TS_CTRL && ts_wdata[0]),
    .ts_dout  (ts_dout),
    .ts_cs_n  (ts_cs_n),
    .busy     (ts_busy),
    .valid    (ts_valid),
    .result   (ts_result)
  );

  always_comb begin
    case (ts_index)
      ADDR_TS_CTRL:   ts_rdata = {15'd0, ts_busy};
      ADDR_TS_RESULT: ts_rdata = {ts_valid, 3'd0, ts_result};
      default:        ts_rdata = '0;
    endcase
  end

endmodule
