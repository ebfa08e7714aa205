module monrovia_tile #(
  parameter int ROB_DEPTH = 14
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic [2:0]   tile_id,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [11:0]  req_addr,
  input  logic         req_write,
  input  logic [127:0] req_wdata,
  output logic         rsp_valid,
  output logic [127:0] rsp_rdata,

  input  logic [2:0]   cfg_hash,
  input  logic         cfg_accept,
  output logic         tile_busy,
  output logic         evt_read,
  output logic         evt_write,
  output logic [2:0]   evt_conflict,

  output logic         s1_out_valid,
  output logic [154:0] s1_out_flit,
  input  logic         s1_in_stop,
  input  logic         s1_in_valid,
  input  logic [154:0] s1_in_flit,
  output logic         s1_out_stop,

  output logic         s2_out_valid,
  output logic [154:0] s2_out_flit,
  input  logic         s2_in_stop,
  input  logic         s2_in_valid,
  input  logic [154:0] s2_in_flit,
  output logic         s2_out_stop,

  output logic         s3_out_valid,
  output logic [154:0] s3_out_flit,
  input  logic         s3_in_stop,
  input  logic         s3_in_valid,
  input  logic [154:0] s3_in_flit,
  output logic         s3_out_stop,

  output logic         r1_out_valid,
  output logic [144:0] r1_out_flit,
  input  logic         r1_in_stop,
  input  logic         r1_in_valid,
  input  logic [144:0] r1_in_flit,
  output logic         r1_out_stop,

  output logic         r2_out_valid,
  output logic [144:0] r2_out_flit,
  input  logic         r2_in_stop,
  input  logic         r2_in_valid,
  input  logic [144:0] r2_in_flit,
  output logic         r2_out_stop,

  output logic         r3_out_valid,
  output logic [144:0] r3_out_flit,
  input  logic         r3_in_stop,
  input  logic         r3_in_valid,
  input  logic [144:0] r3_in_flit,
  output logic         r3_out_stop,

  output logic         bank0_ce,
  output logic         bank0_we,
  output logic [7:0]   bank0_addr,
  output logic [127:0] bank0_wdata,
  input  logic [127:0] bank0_rdata,

  output logic         bank1_ce,
  output logic         bank1_we,
  output logic [7:0]   bank1_addr,
  output logic [127:0] bank1_wdata,
  input  logic [127:0] bank1_rdata
);

  import spx_pkg::*;

  localparam int HEADER_W = RSP_W - DATA_W;

  logic [TAG_W-1:0] rob_tag;
  logic             rob_room_next;
  logic             rob_allocate;
  logic             rob_busy;
  logic             front_busy;

  logic             fe_straight_valid;
  logic [REQ_W-1:0] fe_flit;

  logic             req1_straight_stop;
  logic             req1_straight_valid;
  logic [REQ_W-1:0] req1_flit;
  logic             req1_parked;
  logic             req1_busy;

  logic             req2_straight_stop;
  logic             req2_straight_valid;
  logic [REQ_W-1:0] req2_flit;
  logic             req2_parked;
  logic             req2_busy;

  logic             req3_straight_stop;
  logic             req3_c3_clear;
  logic             req3_c3_set;
  logic [REQ_W-1:0] req3_flit;
  logic             req3_moves;
  logic             req3_parked;
  logic             req3_busy;

  logic             bank0_pending;
  logic             bank1_pending;
  logic [HEADER_W-1:0] bank0_header;
  logic [HEADER_W-1:0] bank1_header;
  logic             bank0_busy;
  logic             bank1_busy;

  logic             read_load;
  logic [HEADER_W-1:0] read_header;
  logic             read_cross;
  logic             read_straight_valid;
  logic [RSP_W-1:0] read_flit;
  logic             read_clk;

  logic             rsp1_straight_stop;
  logic             rsp1_straight_valid;
  logic [RSP_W-1:0] rsp1_flit;
  logic             rsp1_busy;

  logic             rsp2_straight_stop;
  logic             rsp2_straight_valid;
  logic [RSP_W-1:0] rsp2_flit;
  logic             rsp2_busy;

  logic             rsp3_straight_stop;
  logic             rsp3_straight_valid;
  logic             rsp3_cross_valid;
  logic [RSP_W-1:0] rsp3_flit;
  logic             rsp3_busy;

  logic             s3_stop_seen;
  logic             r1_stop_seen;

  logic             unused_fields;
  logic [7:0]       unused_node_outputs;
  logic             any_arrival;

  assign scan_out = 4'b0;

  // The reset is registered at its pin, so the top's wire from the bank row has a whole
  // cycle less only this flop's setup, and the fanout inside the tile gets a cycle of its own.
  logic             tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // The stops of the two links to partner i^4 are registered at their pins; the partner's node
  // counts the extra flit that this lets through (CROSS_STOP_REGISTER).
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      s3_stop_seen <= 1'b0;
      r1_stop_seen <= 1'b0;
    end else begin
      s3_stop_seen <= s3_in_stop;
      r1_stop_seen <= r1_in_stop;
    end
  end

  // front end and reorder buffer
  spx_front_end front_end (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .route_bit(tile_id[0]),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .cfg_hash(cfg_hash),
    .cfg_accept(cfg_accept),
    .rob_tag(rob_tag),
    .rob_room_next(rob_room_next),
    .rob_allocate(rob_allocate),
    .head_straight_valid(fe_straight_valid),
    .head_cross_valid(s1_out_valid),
    .head_flit(fe_flit),
    .head_straight_stop(req1_straight_stop),
    .head_cross_stop(s1_in_stop),
    .evt_read(evt_read),
    .evt_write(evt_write),
    .busy(front_busy)
  );

  assign s1_out_flit = fe_flit;

  spx_reorder_buffer #(
    .DEPTH(ROB_DEPTH)
  ) reorder_buffer (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .allocate(rob_allocate),
    .allocate_tag(rob_tag),
    .room_next(rob_room_next),
    .return_valid(rsp3_straight_valid),
    .return_tag(rsp3_flit[RSP_TAG_LSB +: TAG_W]),
    .return_data(rsp3_flit[DATA_W-1:0]),
    .rsp_valid(rsp_valid),
    .rsp_rdata(rsp_rdata),
    .busy(rob_busy)
  );

  // request stage 1, partner i^1
  spx_node #(
    .WIDTH(REQ_W),
    .DEPTH(REQ_QUEUE_DEPTH),
    .INFLIGHT(REQ_QUEUE_INFLIGHT),
    .AGE_LSB(REQ_AGE_LSB),
    .REPLACE_POS(REQ_BANK_LSB),
    .ROUTE_POS(REQ_BANK_LSB + 1)
  ) request_stage1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .route_bit(tile_id[1]),
    .straight_valid(fe_straight_valid),
    .straight_flit(fe_flit),
    .straight_stop(req1_straight_stop),
    .cross_valid(s1_in_valid),
    .cross_flit(s1_in_flit),
    .cross_stop(s1_out_stop),
    .out_straight_valid(req1_straight_valid),
    .out_cross_valid(s2_out_valid),
    .out_flit(req1_flit),
    .out_straight_stop(req2_straight_stop),
    .out_cross_stop(s2_in_stop),
    .out_moves(unused_node_outputs[0]),
    .parked(req1_parked),
    .busy(req1_busy)
  );

  assign s2_out_flit = req1_flit;

  // request stage 2, partner i^2
  spx_node #(
    .WIDTH(REQ_W),
    .DEPTH(REQ_QUEUE_DEPTH),
    .INFLIGHT(REQ_QUEUE_INFLIGHT),
    .AGE_LSB(REQ_AGE_LSB),
    .REPLACE_POS(REQ_BANK_LSB + 1),
    .ROUTE_POS(REQ_BANK_LSB + 2)
  ) request_stage2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .route_bit(tile_id[2]),
    .straight_valid(req1_straight_valid),
    .straight_flit(req1_flit),
    .straight_stop(req2_straight_stop),
    .cross_valid(s2_in_valid),
    .cross_flit(s2_in_flit),
    .cross_stop(s2_out_stop),
    .out_straight_valid(req2_straight_valid),
    .out_cross_valid(s3_out_valid),
    .out_flit(req2_flit),
    .out_straight_stop(req3_straight_stop),
    .out_cross_stop(s3_stop_seen),
    .out_moves(unused_node_outputs[1]),
    .parked(req2_parked),
    .busy(req2_busy)
  );

  assign s3_out_flit = req2_flit;

  // request stage 3, partner i^4; a read waits for room in the return stage-1 queue it will reach.
  // The stage-3 link has a link register at these cross pins, and its stop reaches the partner's
  // stage-2 output through the partner's s3_stop_seen register; the straight input has a link
  // register of its own, so that both inputs arrive with the same delay.
  spx_node #(
    .WIDTH(REQ_W),
    .DEPTH(REQ3_STRAIGHT_QUEUE_DEPTH),
    .INFLIGHT(REQ_QUEUE_INFLIGHT),
    .STRAIGHT_REGISTER(1'b1),
    .CROSS_DEPTH(REQ3_CROSS_QUEUE_DEPTH),
    .CROSS_INFLIGHT(REQ_QUEUE_INFLIGHT),
    .CROSS_STOP_REGISTER(1'b1),
    .CROSS_REGISTER(1'b1),
    .AGE_LSB(REQ_AGE_LSB),
    .REPLACE_POS(REQ_BANK_LSB + 2),
    .ROUTE_POS(REQ_BANK_LSB + 2),
    .FREE_POS(REQ_WRITE)
  ) request_stage3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .route_bit(1'b0),
    .straight_valid(req2_straight_valid),
    .straight_flit(req2_flit),
    .straight_stop(req3_straight_stop),
    .cross_valid(s3_in_valid),
    .cross_flit(s3_in_flit),
    .cross_stop(s3_out_stop),
    .out_straight_valid(req3_c3_clear),
    .out_cross_valid(req3_c3_set),
    .out_flit(req3_flit),
    .out_straight_stop(rsp1_straight_stop),
    .out_cross_stop(r1_stop_seen),
    .out_moves(req3_moves),
    .parked(req3_parked),
    .busy(req3_busy)
  );

  // bank controllers
  spx_bank_ctrl #(
    .BANK_SELECT(1'b0)
  ) bank_ctrl0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .tile_id(tile_id),
    .move(req3_moves),
    .flit(req3_flit),
    .bank_ce(bank0_ce),
    .bank_we(bank0_we),
    .bank_addr(bank0_addr),
    .bank_wdata(bank0_wdata),
    .read_pending(bank0_pending),
    .read_header(bank0_header),
    .busy(bank0_busy)
  );

  spx_bank_ctrl #(
    .BANK_SELECT(1'b1)
  ) bank_ctrl1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .tile_id(tile_id),
    .move(req3_moves),
    .flit(req3_flit),
    .bank_ce(bank1_ce),
    .bank_we(bank1_we),
    .bank_addr(bank1_addr),
    .bank_wdata(bank1_wdata),
    .read_pending(bank1_pending),
    .read_header(bank1_header),
    .busy(bank1_busy)
  );

  // read-data register, loaded only after a read edge
  assign read_load = bank0_pending || bank1_pending;
  assign read_header = bank1_pending ? bank1_header : bank0_header;
  assign read_cross = read_header[PORT_W-1] != tile_id[2];

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      read_straight_valid <= 1'b0;
      r1_out_valid <= 1'b0;
    end else begin
      read_straight_valid <= read_load && !read_cross;
      r1_out_valid <= read_load && read_cross;
    end
  end

  spx_clock_gate read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_flit <= {read_header, bank1_pending ? bank1_rdata : bank0_rdata};
  end

  assign r1_out_flit = read_flit;

  // return stage 1, partner i^4; three flits may already be on their way when its stop rises.
  // The return stage-1 link has a link register at these cross pins, and its stop reaches the
  // partner's stage-3 output through the partner's r1_stop_seen register: five flits in flight.
  // The straight input has a link register of its own: four flits in flight there.
  spx_node #(
    .WIDTH(RSP_W),
    .DEPTH(RSP1_STRAIGHT_QUEUE_DEPTH),
    .INFLIGHT(RSP1_QUEUE_INFLIGHT),
    .STRAIGHT_REGISTER(1'b1),
    .CROSS_DEPTH(RSP1_CROSS_QUEUE_DEPTH),
    .CROSS_INFLIGHT(RSP1_QUEUE_INFLIGHT),
    .CROSS_STOP_REGISTER(1'b1),
    .CROSS_REGISTER(1'b1),
    .AGE_LSB(RSP_AGE_LSB),
    .ROUTE_POS(RSP_PORT_LSB + 1)
  ) return_stage1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .route_bit(tile_id[1]),
    .straight_valid(read_straight_valid),
    .straight_flit(read_flit),
    .straight_stop(rsp1_straight_stop),
    .cross_valid(r1_in_valid),
    .cross_flit(r1_in_flit),
    .cross_stop(r1_out_stop),
    .out_straight_valid(rsp1_straight_valid),
    .out_cross_valid(r2_out_valid),
    .out_flit(rsp1_flit),
    .out_straight_stop(rsp2_straight_stop),
    .out_cross_stop(r2_in_stop),
    .out_moves(unused_node_outputs[2]),
    .parked(unused_node_outputs[3]),
    .busy(rsp1_busy)
  );

  assign r2_out_flit = rsp1_flit;

  // return stage 2, partner i^2
  spx_node #(
    .WIDTH(RSP_W),
    .DEPTH(RSP_QUEUE_DEPTH),
    .INFLIGHT(RSP_QUEUE_INFLIGHT),
    .AGE_LSB(RSP_AGE_LSB),
    .ROUTE_POS(RSP_PORT_LSB)
  ) return_stage2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .route_bit(tile_id[0]),
    .straight_valid(rsp1_straight_valid),
    .straight_flit(rsp1_flit),
    .straight_stop(rsp2_straight_stop),
    .cross_valid(r2_in_valid),
    .cross_flit(r2_in_flit),
    .cross_stop(r2_out_stop),
    .out_straight_valid(rsp2_straight_valid),
    .out_cross_valid(r3_out_valid),
    .out_flit(rsp2_flit),
    .out_straight_stop(rsp3_straight_stop),
    .out_cross_stop(r3_in_stop),
    .out_moves(unused_node_outputs[4]),
    .parked(unused_node_outputs[5]),
    .busy(rsp2_busy)
  );

  assign r3_out_flit = rsp2_flit;

  // return stage 3, partner i^1, always drains into the reorder buffer
  spx_node #(
    .WIDTH(RSP_W),
    .DEPTH(RSP_QUEUE_DEPTH),
    .INFLIGHT(RSP_QUEUE_INFLIGHT),
    .AGE_LSB(RSP_AGE_LSB)
  ) return_stage3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .route_bit(1'b0),
    .straight_valid(rsp2_straight_valid),
    .straight_flit(rsp2_flit),
    .straight_stop(rsp3_straight_stop),
    .cross_valid(r3_in_valid),
    .cross_flit(r3_in_flit),
    .cross_stop(r3_out_stop),
    .out_straight_valid(rsp3_straight_valid),
    .out_cross_valid(rsp3_cross_valid),
    .out_flit(rsp3_flit),
    .out_straight_stop(1'b0),
    .out_cross_stop(1'b0),
    .out_moves(unused_node_outputs[6]),
    .parked(unused_node_outputs[7]),
    .busy(rsp3_busy)
  );

  assign unused_fields = rsp3_cross_valid || req3_c3_clear || req3_c3_set || (|rsp3_flit[RSP_W-1:RSP_TAG_LSB + TAG_W]) || (|rsp3_flit[RSP_TAG_LSB-1:DATA_W]);

  // events and activity
  // a flit over the stage-3 or return stage-1 link is counted by the link register it enters
  assign any_arrival = (req_valid && req_ready) || s1_in_valid || s2_in_valid || r2_in_valid || r3_in_valid;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      evt_conflict <= '0;
      tile_busy <= 1'b0;
    end else begin
      evt_conflict <= {req3_parked, req2_parked, req1_parked};
      tile_busy <= front_busy || req1_busy || req2_busy || req3_busy || bank0_busy || bank1_busy
        || r1_out_valid || read_straight_valid || rsp1_busy || rsp2_busy || rsp3_busy || rob_busy || any_arrival;
    end
  end

endmodule
