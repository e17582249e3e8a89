// Stand-in for fbc_top whose control outputs are all reset, for the unknown-output check.
module fbc_top
  import fbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mc_req_valid,
  output logic mc_req_ready,
  input  logic [3:0] mc_req_slot,
  input  logic [16:0] mc_req_tile,
  input  logic [5:0] mc_req_tag,
  output logic mc_ret_valid,
  output logic [5:0] mc_ret_tag,
  output logic [3:0] mc_ret_beat,
  output logic mc_ret_err,
  output logic [319:0] mc_ret_data,
  input  logic rec_valid,
  output logic rec_ready,
  input  logic [3:0] rec_slot,
  input  logic [16:0] rec_tile,
  input  logic [79:0] rec_data,
  output logic rec_done_valid,
  output logic [3:0] rec_done_slot,
  output logic [16:0] rec_done_tile,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [2:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [2:0] axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [2:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [2:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_sdi,
  input  logic ring_ld,
  output logic ring_sdo,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic [1:0] reset_sync;
  logic [1:0] ring_reset_sync;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_sync <= '0;
    else reset_sync <= {reset_sync[0], 1'b1};
  end
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_reset_sync <= '0;
    else ring_reset_sync <= {ring_reset_sync[0], 1'b1};
  end
  wire live = reset_sync[1];
  wire ring_live = ring_reset_sync[1];

  // RING
  logic [47:0] chain;
  logic [1:0] enables;
  always_ff @(posedge ring_clk) begin
    if (!ring_live) begin
      chain <= '0;
      enables <= '0;
    end else if (ring_ld) begin
      if (chain[23:16] == 8'h01) enables <= chain[1:0];
    end else begin
      chain <= {chain[46:0], ring_sdi};
    end
  end
  assign ring_sdo = chain[47] & ring_live;

  // CONFIGURATION COPY
  logic [1:0] enables_meta;
  logic [1:0] enables_main;
  always_ff @(posedge clk) begin
    enables_meta <= enables;
    enables_main <= enables_meta;
  end

  // PORT REGISTERS
  logic request_ready_q;
  logic encode_ready_q;
  logic read_ready_q;
  logic write_ready_q;
  logic return_valid_q;
  logic return_error_q;
  logic done_valid_q;
  logic read_valid_q;
  logic write_address_valid_q;
  logic write_valid_q;
  logic write_last_q;
  always_ff @(posedge clk) begin
    if (!live) begin
      request_ready_q <= 1'b0;
      encode_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      write_ready_q <= 1'b0;
      return_valid_q <= 1'b0;
      return_error_q <= 1'b0;
      done_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      write_address_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
      write_last_q <= 1'b0;
    end else begin
      request_ready_q <= enables_main[0] === 1'b1;
      encode_ready_q <= enables_main[1] === 1'b1;
      read_ready_q <= 1'b1;
      write_ready_q <= 1'b1;
      return_valid_q <= 1'b0;
      return_error_q <= 1'b0;
      done_valid_q <= axi_bvalid;
      read_valid_q <= mc_req_valid & request_ready_q;
      write_address_valid_q <= rec_valid & encode_ready_q;
      write_valid_q <= rec_valid & encode_ready_q;
      write_last_q <= 1'b0;
    end
  end

  assign mc_req_ready = request_ready_q & live;
  assign rec_ready = encode_ready_q & live;
  assign axi_rready = read_ready_q & live;
  assign axi_bready = write_ready_q & live;
  assign mc_ret_valid = return_valid_q & live;
  assign mc_ret_err = return_error_q;
  assign rec_done_valid = done_valid_q & live;
  assign axi_arvalid = read_valid_q & live;
  assign axi_awvalid = write_address_valid_q & live;
  assign axi_wvalid = write_valid_q & live;
  assign axi_wlast = write_last_q;

  // DATA
  always_ff @(posedge clk) begin
    mc_ret_tag <= mc_req_tag;
    mc_ret_beat <= '0;
    mc_ret_data <= {240'd0, rec_data};
    rec_done_slot <= rec_slot;
    rec_done_tile <= rec_tile;
    axi_arid <= '0;
    axi_araddr <= {19'd0, mc_req_tile, mc_req_slot};
    axi_arlen <= '0;
    axi_arsize <= 3'd6;
    axi_arburst <= 2'd1;
    axi_awid <= 3'd5;
    axi_awaddr <= {19'd0, rec_tile, rec_slot};
    axi_awlen <= '0;
    axi_awsize <= 3'd6;
    axi_awburst <= 2'd1;
    axi_wdata <= axi_rdata;
    axi_wstrb <= '1;
  end
  assign scan_out = '0;

endmodule
